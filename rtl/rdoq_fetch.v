// ----------------------------------------------------------------------------
// rdoq_fetch.v  Coefficient word hold and lane select
// ----------------------------------------------------------------------------
module rdoq_fetch (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         fresh,           // read data belongs to this stage's token
    input  wire [1:0]   lane,
    input  wire [127:0] rd_data,
    output wire [17:0]  abs_coef,
    output wire [13:0]  initial_level,
    output wire [13:0]  magnitude
);

    // Word hold
    // The buffer's read data is valid only in the cycle after the read, so
    // the word is kept here for the group's later positions and for a token
    // that stalls in this stage.
    wire         hold_clk;
    reg  [127:0] held;
    wire [127:0] word;

    rdoq_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (fresh),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held <= rd_data;
    end

    assign word = fresh ? rd_data : held;

    // Lane
    reg  [31:0] lane_bits;
    wire [17:0] coef;

    always @* begin
        case (lane)
            2'd0:    lane_bits = word[31:0];
            2'd1:    lane_bits = word[63:32];
            2'd2:    lane_bits = word[95:64];
            default: lane_bits = word[127:96];
        endcase
    end

    assign coef          = lane_bits[17:0];
    assign initial_level = lane_bits[31:18];
    assign abs_coef      = coef[17] ? (18'd0 - coef) : coef;
    assign magnitude     = initial_level[13] ? (14'd0 - initial_level) : initial_level;

endmodule
