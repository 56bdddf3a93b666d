// ----------------------------------------------------------------------------
// rdoq_slot.v  Context, table pair and rates of one slot
// ----------------------------------------------------------------------------
module rdoq_slot (
    input  wire         clk,
    input  wire         pipe_clk,
    input  wire         advance,

    // Context stage
    input  wire         scan_context,
    input  wire [2:0]   page_context,    // {plane, size context}
    input  wire [185:0] window,
    input  wire [2:0]   newer_level,
    input  wire [2:0]   older_level,
    input  wire [24:0]  geometry,

    // Rate stage
    input  wire         scan_rate,
    input  wire [2:0]   page_rate,
    input  wire [15:0]  choice_code,
    input  wire [41:0]  literal_costs,
    output wire [55:0]  rates,

    // Table access
    input  wire         tbl_access,
    input  wire         tbl_we,
    input  wire         tbl_range,
    input  wire [7:0]   tbl_addr,
    input  wire [63:0]  tbl_wdata,
    output wire [63:0]  base_rdata,
    output wire [63:0]  range_rdata
);

    // Context
    wire [4:0] base_context;
    wire [3:0] range_context;

    rdoq_slot_context u_context (
        .window        (window),
        .newer_level   (newer_level),
        .older_level   (older_level),
        .geometry      (geometry),
        .base_context  (base_context),
        .range_context (range_context)
    );

    // Address hold
    // The macros keep no valid output across a cycle without a read, so a
    // stalled pipeline reads the rate stage's words again from these.
    reg  [4:0] base_held;
    reg  [3:0] range_held;

    always @(posedge pipe_clk) begin
        base_held  <= base_context;
        range_held <= range_context;
    end

    wire       read;
    wire [7:0] base_addr;
    wire [6:0] range_addr;
    wire       base_ce;
    wire       range_ce;

    assign read       = advance ? scan_context : scan_rate;
    assign base_addr  = tbl_access ? tbl_addr
                      : advance  ? {page_context, base_context}
                      :            {page_rate, base_held};
    assign range_addr = tbl_access ? tbl_addr[6:0]
                      : advance  ? {page_context, range_context}
                      :            {page_rate, range_held};
    assign base_ce    = tbl_access ? ~tbl_range : read;
    assign range_ce   = tbl_access ? tbl_range : read;

    rdoq_sram_256x64 u_base_table (
        .clk   (clk),
        .ce    (base_ce),
        .we    (tbl_access & tbl_we),
        .addr  (base_addr),
        .wdata (tbl_wdata),
        .rdata (base_rdata)
    );

    rdoq_sram_128x64 u_range_table (
        .clk   (clk),
        .ce    (range_ce),
        .we    (tbl_access & tbl_we),
        .addr  (range_addr),
        .wdata (tbl_wdata),
        .rdata (range_rdata)
    );

    // Rates
    rdoq_slot_rate u_rate (
        .base_word     (base_rdata),
        .range_word    (range_rdata),
        .choice_code   (choice_code),
        .literal_costs (literal_costs),
        .rates         (rates)
    );

endmodule
