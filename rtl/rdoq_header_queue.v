// ----------------------------------------------------------------------------
// rdoq_header_queue.v  Next block header and its start position
// ----------------------------------------------------------------------------
module rdoq_header_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        hdr_valid,
    input  wire [1:0]  hdr_wcode,
    input  wire [1:0]  hdr_hcode,
    input  wire [1:0]  hdr_class,
    input  wire        hdr_plane,
    input  wire [10:0] hdr_e,
    input  wire [15:0] hdr_dc_step,
    input  wire [15:0] hdr_ac_step,
    input  wire        ring_room,
    input  wire [8:0]  ring_wptr,
    output wire        hdr_take,
    output wire [8:0]  alloc_words,

    input  wire        consume,
    output reg         ready,
    output reg  [1:0]  wcode,
    output reg  [1:0]  hcode,
    output reg  [1:0]  tx_class,
    output reg         plane,
    output reg  [1:0]  size_context,
    output reg  [8:0]  groups,
    output reg  [15:0] dc_step,
    output reg  [15:0] ac_step,
    output reg  [8:0]  base,
    output reg  [9:0]  start_position,
    output reg  [1:0]  start_mode,
    output reg  [9:0]  start_index,
    output reg  [4:0]  start_row,
    output reg  [4:0]  start_column,
    output reg  [5:0]  start_diagonal
);

    // Take
    // At most one take every second cycle, so that the registered ring
    // pointer and free count have moved before the next header is judged.
    reg  took;
    wire header_clk;

    wire [8:0] block_groups;

    assign block_groups = hdr_e[10:2] + {8'd0, hdr_e[1:0] != 2'd0};
    assign alloc_words  = block_groups + 9'd1;
    assign hdr_take     = hdr_valid & ~ready & ~took & ~rst & ring_room;

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            took  <= 1'b0;
        end else begin
            took <= hdr_take;
            if (hdr_take) begin
                ready <= 1'b1;
            end else if (consume) begin
                ready <= 1'b0;
            end
        end
    end

    rdoq_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (hdr_take),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    // Shape
    wire [1:0] short_code;
    wire [1:0] size_code;
    wire [9:0] last;
    wire [5:0] width;
    wire [5:0] height;
    wire [5:0] short_side;

    assign short_code = (hdr_wcode < hdr_hcode) ? hdr_wcode : hdr_hcode;
    assign size_code  = {1'b0, hdr_wcode[1]} + {1'b0, hdr_hcode[1]} + {1'b0, hdr_wcode[0] | hdr_hcode[0]};
    assign last       = hdr_e[9:0] - 10'd1;
    assign width      = 6'd4 << hdr_wcode;
    assign height     = 6'd4 << hdr_hcode;
    assign short_side = 6'd4 << short_code;

    // One-dimensional classes: row and column straight from the position
    reg [4:0] line_row;
    reg [4:0] line_column;

    always @* begin
        if (hdr_class == 2'd2) begin
            case (hdr_hcode)
                2'd0:    line_column = last[6:2];
                2'd1:    line_column = last[7:3];
                2'd2:    line_column = last[8:4];
                default: line_column = last[9:5];
            endcase
            line_row = last[4:0] & (height[4:0] - 5'd1);
        end else begin
            case (hdr_wcode)
                2'd0:    line_row = last[6:2];
                2'd1:    line_row = last[7:3];
                2'd2:    line_row = last[8:4];
                default: line_row = last[9:5];
            endcase
            line_column = last[4:0] & (width[4:0] - 5'd1);
        end
    end

    // Two-dimensional class: first triangle, middle band or last triangle.
    // The triangles hold a(a+1)/2 and a(a-1)/2 positions, a the short side.
    reg  [9:0] first_size;
    reg  [9:0] last_size;
    wire [9:0] area;
    wire [9:0] reverse;
    wire       in_first;
    wire       in_last;
    wire [9:0] band;
    reg  [4:0] band_diagonal;
    reg  [4:0] band_offset;
    wire [5:0] middle_diagonal;
    wire [4:0] middle_row;
    wire [4:0] middle_column;

    always @* begin
        case (short_code)
            2'd0: begin
                first_size = 10'd10;
                last_size  = 10'd6;
            end
            2'd1: begin
                first_size = 10'd36;
                last_size  = 10'd28;
            end
            2'd2: begin
                first_size = 10'd136;
                last_size  = 10'd120;
            end
            default: begin
                first_size = 10'd528;
                last_size  = 10'd496;
            end
        endcase
    end

    // Area and reverse index wrap at 1024, which leaves them exact
    assign area     = 10'd16 << ({1'b0, hdr_wcode} + {1'b0, hdr_hcode});
    assign reverse  = area - hdr_e[9:0];
    assign in_first = last < first_size;
    assign in_last  = reverse < last_size;
    assign band     = last - first_size;

    always @* begin
        case (short_code)
            2'd0: begin
                band_diagonal = band[6:2];
                band_offset   = {3'd0, band[1:0]};
            end
            2'd1: begin
                band_diagonal = band[7:3];
                band_offset   = {2'd0, band[2:0]};
            end
            2'd2: begin
                band_diagonal = band[8:4];
                band_offset   = {1'd0, band[3:0]};
            end
            default: begin
                band_diagonal = band[9:5];
                band_offset   = band[4:0];
            end
        endcase
    end

    // A wide block runs each band diagonal from the last row up, a tall one
    // from the diagonal's own row
    assign middle_diagonal = short_side + {1'b0, band_diagonal};
    assign middle_row      = (width >= height) ? (height[4:0] - 5'd1 - band_offset)
                                               : (middle_diagonal[4:0] - band_offset);
    assign middle_column   = (width >= height) ? (band_diagonal + band_offset + 5'd1)
                                               : band_offset;

    // Header register
    always @(posedge header_clk) begin
        wcode          <= hdr_wcode;
        hcode          <= hdr_hcode;
        tx_class       <= hdr_class;
        plane          <= hdr_plane;
        size_context   <= size_code;
        groups         <= block_groups;
        dc_step        <= hdr_dc_step;
        ac_step        <= hdr_ac_step;
        base           <= ring_wptr;
        start_position <= last;
        if (hdr_class != 2'd0) begin
            start_mode     <= 2'd0;
            start_index    <= last;
            start_row      <= line_row;
            start_column   <= line_column;
            start_diagonal <= 6'd0;
        end else begin
            start_mode     <= in_first ? 2'd1 : (in_last ? 2'd2 : 2'd0);
            start_index    <= in_first ? last : reverse;
            start_row      <= middle_row;
            start_column   <= middle_column;
            start_diagonal <= middle_diagonal;
        end
    end

endmodule
