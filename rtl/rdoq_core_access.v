// ----------------------------------------------------------------------------
// rdoq_core_access.v  Core side of register file accesses
// ----------------------------------------------------------------------------
module rdoq_core_access (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,

    // From the fabric domain, held static while they cross
    input  wire           fab_hold,
    input  wire           fab_request,
    input  wire           fab_write,
    input  wire [1:0]     fab_kind,
    input  wire           fab_high,
    input  wire [7:0]     fab_index,
    input  wire [63:0]    fab_wdata,
    input  wire [19:0]    fab_threshold,
    input  wire [15:0]    fab_bit_cost,
    input  wire [3:0]     fab_dist_shift,

    // To the fabric domain
    output reg            acknowledge,
    output reg  [31:0]    response,
    output reg            idle,
    output reg  [31:0]    fallback_count,

    // Core state
    output wire           hold,
    input  wire           input_empty,
    input  wire           trellis_idle,
    input  wire           ring_empty,
    input  wire           output_busy,
    input  wire           fallback_event,

    // Trellis tables and end-of-block array
    output wire           tbl_access,
    output wire           tbl_we,
    output wire           tbl_range,
    output wire [7:0]     tbl_addr,
    output wire [63:0]    tbl_wdata,
    input  wire [63:0]    tbl_rdata,
    output wire           eob_we,
    output wire [6:0]     eob_addr,
    output wire [15:0]    eob_wdata,
    input  wire [15:0]    eob_rdata,

    output reg  [19:0]    cfg_threshold,
    output reg  [15:0]    cfg_bit_cost,
    output reg  [3:0]     cfg_dist_shift
);

    localparam KIND_BASE     = 2'd0;
    localparam KIND_RANGE    = 2'd1;
    localparam KIND_EOB      = 2'd2;
    localparam KIND_FALLBACK = 2'd3;

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_EXECUTE = 2'd1;
    localparam STATE_READ    = 2'd2;
    localparam STATE_DONE    = 2'd3;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire          request_sync;

    rdoq_sync #(.WIDTH(1)) u_hold_sync (
        .clk (clk),
        .in  (fab_hold),
        .out (hold)
    );

    rdoq_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .in  (fab_request),
        .out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Request edge
    // ------------------------------------------------------------------------
    // The previous request flop resets to 1, so a request still high from
    // before a core reset is not taken as a new one.
    reg           request_previous;
    reg  [1:0]    state;
    reg           access_write;
    reg  [1:0]    access_kind;
    reg           access_high;
    reg  [7:0]    access_index;
    reg  [63:0]   access_data;
    wire          start;
    wire          table_kind;
    wire          finish;
    wire          read_result;
    reg  [31:0]   result;

    assign start      = request_sync & ~request_previous & (state == STATE_IDLE);
    assign table_kind = (access_kind == KIND_BASE) | (access_kind == KIND_RANGE);

    // Table reads take one more cycle for the macro
    assign finish      = (state == STATE_READ) | ((state == STATE_EXECUTE) & ~(table_kind & ~access_write));
    assign read_result = finish & ~access_write;

    always @* begin
        case (access_kind)
            KIND_EOB:      result = {16'd0, eob_rdata};
            KIND_FALLBACK: result = fallback_count;
            default:       result = access_high ? tbl_rdata[63:32] : tbl_rdata[31:0];
        endcase
    end

    // ------------------------------------------------------------------------
    // Handshake and state
    // ------------------------------------------------------------------------
    // The acknowledge rises only while the request is still high, so a
    // request withdrawn by a fabric reset leaves no acknowledge behind.
    always @(posedge clk) begin
        if (rst) begin
            request_previous <= 1'b1;
            state            <= STATE_IDLE;
            acknowledge      <= 1'b0;
        end else begin
            request_previous <= request_sync;

            case (state)
                STATE_IDLE: begin
                    if (start)
                        state <= STATE_EXECUTE;
                end
                STATE_EXECUTE: begin
                    if (table_kind & ~access_write)
                        state <= STATE_READ;
                    else if (request_sync)
                        state <= STATE_DONE;
                    else
                        state <= STATE_IDLE;
                end
                STATE_READ: begin
                    if (request_sync)
                        state <= STATE_DONE;
                    else
                        state <= STATE_IDLE;
                end
                default: begin
                    if (~request_sync)
                        state <= STATE_IDLE;
                end
            endcase

            acknowledge <= request_sync & (finish | (state == STATE_DONE));
        end
    end

    // ------------------------------------------------------------------------
    // Access registers
    // ------------------------------------------------------------------------
    wire          access_clk;
    wire          response_clk;

    rdoq_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    rdoq_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (read_result),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge access_clk) begin
        access_write <= fab_write;
        access_kind  <= fab_kind;
        access_high  <= fab_high;
        access_index <= fab_index;
        access_data  <= fab_wdata;
    end

    always @(posedge response_clk) begin
        response <= result;
    end

    // Tables and the end-of-block array are used only while idle
    assign tbl_access = (state == STATE_EXECUTE) & table_kind & idle;
    assign tbl_we     = access_write;
    assign tbl_range  = (access_kind == KIND_RANGE);
    assign tbl_addr   = access_index;
    assign tbl_wdata  = access_data;
    assign eob_we     = (state == STATE_EXECUTE) & (access_kind == KIND_EOB) & access_write & idle;
    assign eob_addr   = access_index[6:0];
    assign eob_wdata  = access_data[47:32];

    // ------------------------------------------------------------------------
    // Idle, configuration and fallback counter
    // ------------------------------------------------------------------------
    // HOLD is taken one cycle late here, after coef_ready has seen it, so a
    // header accepted in the cycle HOLD arrives is counted as in flight.
    reg           hold_seen;
    reg           hold_previous;
    wire          hold_fall;

    assign hold_fall = hold_previous & ~hold & idle;

    always @(posedge clk) begin
        hold_seen <= hold;
    end

    always @(posedge clk) begin
        if (rst) begin
            hold_previous  <= 1'b1;
            idle           <= 1'b0;
            fallback_count <= 32'd0;
        end else begin
            hold_previous  <= hold;
            idle           <= hold_seen & input_empty & trellis_idle & ring_empty & ~output_busy;
            fallback_count <= fallback_count + {31'd0, fallback_event};
        end
    end

    // The register file changes only while the core is held idle, so the
    // values are static when HOLD falls.
    always @(posedge clk) begin
        if (hold_fall) begin
            cfg_threshold  <= fab_threshold;
            cfg_bit_cost   <= fab_bit_cost;
            cfg_dist_shift <= fab_dist_shift;
        end
    end

endmodule
