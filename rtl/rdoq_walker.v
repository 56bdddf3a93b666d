// ----------------------------------------------------------------------------
// rdoq_walker.v  Token generator in reverse scan order
// ----------------------------------------------------------------------------
module rdoq_walker (
    input  wire        clk,
    input  wire        pipe_clk,
    input  wire        rst,
    input  wire        advance,

    input  wire        header_ready,
    input  wire [1:0]  header_wcode,
    input  wire [1:0]  header_hcode,
    input  wire [1:0]  header_class,
    input  wire        header_plane,
    input  wire [1:0]  header_size_context,
    input  wire [8:0]  header_groups,
    input  wire [15:0] header_dc_step,
    input  wire [15:0] header_ac_step,
    input  wire [8:0]  header_base,
    input  wire [9:0]  header_start_position,
    input  wire [1:0]  header_start_mode,
    input  wire [9:0]  header_start_index,
    input  wire [4:0]  header_start_row,
    input  wire [4:0]  header_start_column,
    input  wire [5:0]  header_start_diagonal,
    output wire        header_consume,

    input  wire [8:0]  words_ready,
    output wire        wait_words,
    output wire        rd_en,
    output wire [7:0]  rd_addr,
    output wire        buf_release,

    output reg         init_walk,
    output reg         scan_walk,
    output reg         final_walk,
    output wire [9:0]  token_value,
    output reg  [9:0]  position,
    output reg  [4:0]  row,
    output reg  [4:0]  column,
    output reg  [5:0]  diagonal,
    output reg  [10:0] span,
    output reg  [1:0]  tx_class,
    output reg  [1:0]  wcode,
    output reg  [1:0]  hcode,
    output wire [2:0]  page,
    output wire [15:0] dequant_step
);

    reg         plane;
    reg  [1:0]  size_context;
    reg  [8:0]  groups;
    reg  [15:0] dc_step;
    reg  [15:0] ac_step;
    reg  [8:0]  base;
    reg  [8:0]  need;                    // words the current position needs

    // Token sequence of a block: init, positions e-1 down to 0, final
    wire idle_walk;
    wire start_ok;
    wire open_block;
    wire last_position;
    wire empty_block;

    assign idle_walk     = ~init_walk & ~scan_walk & ~final_walk;
    assign last_position = position == 10'd0;
    assign empty_block   = groups == 9'd0;

    // A block opens when its first word is written, or needs none. A count
    // still left from the block before only delays the stall to the first
    // position, whose check is exact.
    assign start_ok       = header_ready & ((header_groups == 9'd0) | (words_ready != 9'd0));
    assign open_block     = (idle_walk | final_walk) & start_ok;
    assign header_consume = advance & open_block;

    always @(posedge clk) begin
        if (rst) begin
            init_walk  <= 1'b0;
            scan_walk  <= 1'b0;
            final_walk <= 1'b0;
        end else if (advance) begin
            init_walk  <= open_block;
            scan_walk  <= (scan_walk & ~last_position) | (init_walk & ~empty_block);
            final_walk <= (scan_walk & last_position) | (init_walk & empty_block);
        end
    end

    // Start position
    wire [4:0] start_row;
    wire [4:0] start_column;
    wire [5:0] start_diagonal;

    rdoq_scan_start u_start (
        .wcode          (header_wcode),
        .hcode          (header_hcode),
        .mode           (header_start_mode),
        .index          (header_start_index),
        .given_row      (header_start_row),
        .given_column   (header_start_column),
        .given_diagonal (header_start_diagonal),
        .row            (start_row),
        .column         (start_column),
        .diagonal       (start_diagonal)
    );

    // Next position in reverse scan order
    wire [4:0] last_row;
    wire [4:0] last_column;
    wire [5:0] width;
    reg  [4:0] next_row;
    reg  [4:0] next_column;
    reg  [5:0] next_diagonal;
    wire [5:0] row_limit;
    wire [4:0] next_row_wide;

    assign width         = 6'd4 << wcode;
    assign last_row      = (5'd4 << hcode) - 5'd1;
    assign last_column   = width[4:0] - 5'd1;
    assign row_limit     = (diagonal < {1'b0, last_row}) ? diagonal : {1'b0, last_row};
    assign next_row_wide = (diagonal > width) ? (diagonal[4:0] - width[4:0]) : 5'd0;

    always @* begin
        next_diagonal = diagonal;
        case (tx_class)
            2'd1: begin
                next_row    = (column == 5'd0) ? row - 5'd1 : row;
                next_column = (column == 5'd0) ? last_column : column - 5'd1;
            end
            2'd2: begin
                next_row    = (row == 5'd0) ? last_row : row - 5'd1;
                next_column = (row == 5'd0) ? column - 5'd1 : column;
            end
            default: begin
                if ({1'b0, row} < row_limit) begin
                    next_row    = row + 5'd1;
                    next_column = column - 5'd1;
                end else begin
                    next_diagonal = diagonal - 6'd1;
                    next_row      = next_row_wide;
                    next_column   = next_diagonal[4:0] - next_row_wide;
                end
            end
        endcase
    end

    always @(posedge pipe_clk) begin
        if (open_block) begin
            tx_class     <= header_class;
            wcode        <= header_wcode;
            hcode        <= header_hcode;
            plane        <= header_plane;
            size_context <= header_size_context;
            groups       <= header_groups;
            dc_step      <= header_dc_step;
            ac_step      <= header_ac_step;
            base         <= header_base;
            position     <= header_start_position;
            row          <= start_row;
            column       <= start_column;
            diagonal     <= start_diagonal;
            span         <= 11'd1;
            need         <= 9'd1;
        end else if (scan_walk & ~last_position) begin
            position     <= position - 10'd1;
            row          <= next_row;
            column       <= next_column;
            diagonal     <= next_diagonal;
            span         <= span + 11'd1;
            need         <= need + {8'd0, position[1:0] == 2'b00};
        end
    end

    // Coefficient reads: one word at the first position of each group.
    // The read is issued only on an advancing cycle, so its data always
    // meets its own token in the next stage.
    wire reading;

    assign reading     = scan_walk & ((position[1:0] == 2'b11) | (span == 11'd1));
    assign wait_words  = reading & (words_ready < need);
    assign rd_en       = reading & advance;
    assign rd_addr     = position[9:2];
    assign buf_release = advance & ((reading & (rd_addr == 8'd0)) | (init_walk & empty_block));

    // An init token carries the block's ring base in place of a position
    assign token_value  = init_walk ? {1'b0, base} : position;
    assign page         = {plane, size_context};
    assign dequant_step = last_position ? dc_step : ac_step;

endmodule
