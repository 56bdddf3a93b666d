// ----------------------------------------------------------------------------
// rdoq_geometry.v  Neighbour offsets and context classes
// ----------------------------------------------------------------------------
module rdoq_geometry (
    input  wire [1:0]  tx_class,
    input  wire [1:0]  wcode,
    input  wire [1:0]  hcode,
    input  wire [9:0]  position,
    input  wire [4:0]  row,
    input  wire [4:0]  column,
    input  wire [5:0]  diagonal,
    input  wire [10:0] span,             // e - position
    output wire [26:0] geometry
);

    // Neighbours a to e read the extended window, whose entry n holds offset
    // n+1. Neighbours a and b come from a pair of entries and c, d and e from
    // a triple. A one-dimensional class takes a from entry 0 instead.
    wire [4:0]  pair_index;
    wire [5:0]  triple_index;
    wire [4:0]  neighbour_valid;
    wire        one_dimensional;
    reg  [4:0]  context_offset;
    wire        magnitude_enable;
    reg  [1:0]  range_group;
    reg  [1:0]  eob_context;

    wire [6:0]  width;
    wire [6:0]  height;
    wire [6:0]  row_wide;
    wire [6:0]  column_wide;
    wire [6:0]  diagonal_wide;
    wire [10:0] reach;                   // offsets below this stay below e

    assign width         = 7'd4 << wcode;
    assign height        = 7'd4 << hcode;
    assign row_wide      = {2'd0, row};
    assign column_wide   = {2'd0, column};
    assign diagonal_wide = {1'd0, diagonal};
    assign reach         = span;

    // Room to the right and below
    wire [3:0] right_room;
    wire [3:0] down_room;
    wire [6:0] right_left;
    wire [6:0] down_left;

    assign right_left = width - 7'd1 - column_wide;
    assign down_left  = height - 7'd1 - row_wide;
    assign right_room = {right_left >= 7'd4, right_left >= 7'd3,
                         right_left >= 7'd2, right_left >= 7'd1};
    assign down_room  = {down_left >= 7'd4, down_left >= 7'd3,
                         down_left >= 7'd2, down_left >= 7'd1};

    // Diagonal lengths and the offsets to the next two diagonals
    wire [6:0] short_side;
    wire [6:0] diagonal_count;
    wire [6:0] length0;
    wire [6:0] length1;
    wire [6:0] rise1;
    wire [6:0] rise2;
    wire [6:0] pair_high;
    wire [6:0] triple_high;

    function [6:0] diagonal_length;
        input [6:0] index;
        input [6:0] count;
        input [6:0] limit;
        reg   [6:0] tail;
        begin
            tail = count - index;
            if (index >= count) begin
                diagonal_length = 7'd0;
            end else if (index + 7'd1 <= limit && index + 7'd1 <= tail) begin
                diagonal_length = index + 7'd1;
            end else if (limit <= tail) begin
                diagonal_length = limit;
            end else begin
                diagonal_length = tail;
            end
        end
    endfunction

    assign short_side     = (width < height) ? width : height;
    assign diagonal_count = width + height - 7'd1;
    assign length0        = diagonal_length(diagonal_wide, diagonal_count, short_side);
    assign length1        = diagonal_length(diagonal_wide + 7'd1, diagonal_count, short_side);
    assign rise1          = {6'd0, diagonal_wide + 7'd1 < height};
    assign rise2          = (diagonal_wide + 7'd2 < height) ? 7'd2 : rise1;
    assign pair_high      = length0 + rise1;
    assign triple_high    = length0 + length1 + rise2;

    // Offsets, validity and context classes by transform class
    reg  [4:0] pair_base;
    reg  [5:0] triple_base;
    reg  [4:0] valid_bits;
    wire       first_position;
    wire [4:0] line;
    wire [1:0] diagonal_group;

    assign first_position = position == 10'd0;
    assign line           = (tx_class == 2'd1) ? column : row;
    assign diagonal_group = (diagonal <= 6'd2) ? 2'd0
                          : (diagonal <= 6'd4) ? 2'd1
                          : (diagonal <= 6'd7) ? 2'd2
                          : 2'd3;

    always @* begin
        case (tx_class)
            2'd1: begin
                pair_base   = width[4:0] - 5'd2;
                triple_base = 6'd1;
                valid_bits  = {right_room[3] & (reach > 11'd4),
                               right_room[2] & (reach > 11'd3),
                               right_room[1] & (reach > 11'd2),
                               down_room[0]  & (reach > {4'd0, width}),
                               right_room[0] & (reach > 11'd1)};
            end
            2'd2: begin
                pair_base   = height[4:0] - 5'd2;
                triple_base = 6'd1;
                valid_bits  = {down_room[3]  & (reach > 11'd4),
                               down_room[2]  & (reach > 11'd3),
                               down_room[1]  & (reach > 11'd2),
                               right_room[0] & (reach > {4'd0, height}),
                               down_room[0]  & (reach > 11'd1)};
            end
            default: begin
                pair_base   = pair_high[4:0] - 5'd2;
                triple_base = triple_high[5:0] - 6'd3;
                valid_bits  = {right_room[1] & (reach > {4'd0, triple_high}),
                               down_room[0] & right_room[0] & (reach + 11'd1 > {4'd0, triple_high}),
                               down_room[1] & (reach + 11'd2 > {4'd0, triple_high}),
                               right_room[0] & (reach > {4'd0, pair_high}),
                               down_room[0]  & (reach + 11'd1 > {4'd0, pair_high})};
            end
        endcase
    end

    assign pair_index      = pair_base;
    assign triple_index    = triple_base;
    assign neighbour_valid = valid_bits;
    assign one_dimensional = tx_class != 2'd0;

    // Base context offset: 0 at DC of the two-dimensional class, else by
    // diagonal group or by line
    assign magnitude_enable = one_dimensional | ~first_position;

    always @* begin
        if (one_dimensional) begin
            context_offset = (line == 5'd0) ? 5'd21 : 5'd26;
        end else if (first_position) begin
            context_offset = 5'd0;
        end else begin
            context_offset = 5'd1 + {diagonal_group, 2'b00} + {3'd0, diagonal_group};
        end
    end

    always @* begin
        if (first_position) begin
            range_group = 2'd0;
        end else if (one_dimensional) begin
            range_group = (line == 5'd0) ? 2'd1 : 2'd2;
        end else begin
            range_group = (row < 5'd2 && column < 5'd2) ? 2'd1 : 2'd2;
        end
    end

    // End-of-block position context against area/8 and area/4
    wire [10:0] eighth;
    wire [10:0] quarter;

    assign eighth  = 11'd2 << ({1'b0, wcode} + {1'b0, hcode});
    assign quarter = 11'd4 << ({1'b0, wcode} + {1'b0, hcode});

    always @* begin
        if (first_position) begin
            eob_context = 2'd0;
        end else if ({1'b0, position} <= eighth) begin
            eob_context = 2'd1;
        end else if ({1'b0, position} <= quarter) begin
            eob_context = 2'd2;
        end else begin
            eob_context = 2'd3;
        end
    end

    assign geometry = {eob_context, range_group, magnitude_enable, context_offset,
                       one_dimensional, neighbour_valid, triple_index, pair_index};

endmodule
