// ----------------------------------------------------------------------------
// rdoq_traceback.v  Ring reader, path traceback and level output
// ----------------------------------------------------------------------------
module rdoq_traceback #(
    parameter SURVIVORS = 8
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,

    output wire [1:0]     read_ce,
    output wire [7:0]     read_row,
    input  wire [255:0]   rdata0,
    input  wire [255:0]   rdata1,
    input  wire [1:0]     reader_hold,
    input  wire           final_ready,
    input  wire [79:0]    final_fields,
    input  wire           final_written,
    output wire [8:0]     freed_words,

    output wire           lvl_valid,
    input  wire           lvl_ready,
    output wire           lvl_first,
    output wire           lvl_last,
    output wire [63:0]    lvl_data,
    output wire [10:0]    lvl_eob,
    output wire [23:0]    lvl_rate,
    output wire [31:0]    lvl_dist,

    output wire           busy
);

    localparam LANE = 5 * SURVIVORS + 14;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Cursor: the ring word to use next, read in the previous cycle when
    // data_valid is set
    reg  [8:0]    cursor_addr;
    reg           cursor_final;
    reg  [7:0]    word_index;
    reg           data_valid;
    reg  [9:0]    blocks_ready;

    // Block being traced
    reg  [7:0]    last_index;
    reg  [1:0]    last_lane;
    reg  [8:0]    next_base;
    reg  [8:0]    tail_words;
    reg  [SURVIVORS-1:0] trace_slot;
    reg  [10:0]   block_eob;
    reg  [23:0]   block_rate;
    reg  [31:0]   block_dist;

    // Beat stage: choices and initial levels of one output beat
    reg           beat_valid;
    reg           beat_first;
    reg           beat_last;
    reg  [7:0]    beat_choice;
    reg  [55:0]   beat_initial;

    // Output queue: the head drives the level port
    reg           out_valid;
    reg           out_first;
    reg           out_last;
    reg  [63:0]   out_data;
    reg  [66:0]   out_side;
    reg           queue_valid;
    reg           queue_first;
    reg           queue_last;
    reg  [63:0]   queue_data;
    reg  [66:0]   queue_side;

    // ------------------------------------------------------------------------
    // Word in hand
    // ------------------------------------------------------------------------
    // Lane bits above the codes and the initial level are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0]  word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire          room;
    wire          consume;
    wire          consume_final;
    wire          consume_word;
    wire          beat_load;
    wire          index_last;
    wire          bypass;
    wire          final_empty;

    assign word          = cursor_addr[0] ? rdata1 : rdata0;

    // A word is taken when the beat stage and the output queue hold at most
    // two beats, so the decision needs registers only and lvl_ready reaches
    // nothing but the queue.
    assign room          = ~(beat_valid & out_valid & queue_valid);

    // A beat leaving the beat stage takes its side fields from the block
    // registers, which a final word may then replace.  Room guarantees that
    // the beat stage empties on the same edge.
    assign consume_word  = data_valid & ~cursor_final & room;
    assign consume_final = (data_valid & cursor_final & room) | bypass;
    assign consume       = consume_word | consume_final;
    assign beat_load     = consume_word | (consume_final & final_empty);
    assign index_last    = (word_index == last_index);

    // ------------------------------------------------------------------------
    // Final word fields
    // ------------------------------------------------------------------------
    // When the reader waits for the very block whose final word is written
    // now, it takes the fields from the write register and saves the read.
    // The writer then surely writes, as the reader moves to the other macro.
    wire [79:0]   final_source;
    wire [3:0]    final_slot;
    wire [10:0]   final_eob;
    wire [23:0]   final_rate;
    wire [31:0]   final_dist;
    wire [8:0]    final_words;
    wire [8:0]    final_count;
    wire [8:0]    block_end;

    assign bypass         = final_ready & cursor_final & (blocks_ready == 10'd0) & room;
    assign final_source   = bypass ? final_fields : word[79:0];
    assign final_slot     = final_source[3:0];
    assign final_eob      = final_source[14:4];
    assign final_rate     = final_source[38:15];
    assign final_dist     = final_source[70:39];
    assign final_words    = final_source[79:71];
    assign final_count    = final_eob[10:2] + {8'd0, (final_eob[1:0] != 2'd0)};
    assign final_empty    = (final_eob == 11'd0);
    assign block_end      = cursor_addr + 9'd1 + final_words;

    // ------------------------------------------------------------------------
    // Traceback of four positions
    // ------------------------------------------------------------------------
    // Slots are one-hot, and every code of a lane is split into parent and
    // choice ahead of the chained selection, so each step of the chain is one
    // AND-OR stage.
    function [5:0] split_code;
        input [4:0] code;
        begin
            case (code)
                5'd0:    split_code = {4'd0, 2'd0};
                5'd1:    split_code = {4'd0, 2'd1};
                5'd2:    split_code = {4'd0, 2'd2};
                5'd3:    split_code = {4'd1, 2'd0};
                5'd4:    split_code = {4'd1, 2'd1};
                5'd5:    split_code = {4'd1, 2'd2};
                5'd6:    split_code = {4'd2, 2'd0};
                5'd7:    split_code = {4'd2, 2'd1};
                5'd8:    split_code = {4'd2, 2'd2};
                5'd9:    split_code = {4'd3, 2'd0};
                5'd10:   split_code = {4'd3, 2'd1};
                5'd11:   split_code = {4'd3, 2'd2};
                5'd12:   split_code = {4'd4, 2'd0};
                5'd13:   split_code = {4'd4, 2'd1};
                5'd14:   split_code = {4'd4, 2'd2};
                5'd15:   split_code = {4'd5, 2'd0};
                5'd16:   split_code = {4'd5, 2'd1};
                5'd17:   split_code = {4'd5, 2'd2};
                5'd18:   split_code = {4'd6, 2'd0};
                5'd19:   split_code = {4'd6, 2'd1};
                5'd20:   split_code = {4'd6, 2'd2};
                5'd21:   split_code = {4'd7, 2'd0};
                5'd22:   split_code = {4'd7, 2'd1};
                5'd23:   split_code = {4'd7, 2'd2};
                5'd24:   split_code = {4'd8, 2'd0};
                5'd25:   split_code = {4'd8, 2'd1};
                5'd26:   split_code = {4'd8, 2'd2};
                5'd27:   split_code = {4'd9, 2'd0};
                5'd28:   split_code = {4'd9, 2'd1};
                5'd29:   split_code = {4'd9, 2'd2};
                default: split_code = {4'd0, 2'd0};
            endcase
        end
    endfunction

    wire [7:0]             lane_choices;
    wire [55:0]            lane_initials;
    wire [63:0]            levels;
    wire [SURVIVORS-1:0]   trace_next;
    wire [SURVIVORS-1:0]   final_hot;

    genvar lane;
    genvar k;
    genvar j;
    generate
        // Final slot as a one-hot slot
        for (j = 0; j < SURVIVORS; j = j + 1) begin : g_final_hot
            localparam [3:0] SLOT = j;
            assign final_hot[j] = (final_slot == SLOT);
        end

        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [LANE-1:0]              lane_bits;
            wire [SURVIVORS*SURVIVORS-1:0] parents;
            wire [2*SURVIVORS-1:0]       choices;
            wire [SURVIVORS-1:0]         slot;
            reg  [SURVIVORS-1:0]         parent;
            reg  [1:0]                   choice;
            wire [13:0]                  initial_level;
            wire                         in_block;
            integer                      m;

            assign lane_bits     = word[64*lane+LANE-1:64*lane];
            assign initial_level = lane_bits[5*SURVIVORS+13:5*SURVIVORS];

            // One-hot parent and choice of every slot
            for (k = 0; k < SURVIVORS; k = k + 1) begin : g_slot
                wire [5:0] split;
                assign split              = split_code(lane_bits[5*k+4:5*k]);
                assign choices[2*k+1:2*k] = split[1:0];
                for (j = 0; j < SURVIVORS; j = j + 1) begin : g_parent
                    localparam [3:0] SLOT = j;
                    assign parents[SURVIVORS*k+j] = (split[5:2] == SLOT);
                end
            end

            // The chain: lane 0 starts from the trace slot
            if (lane == 0) begin : g_first
                assign slot     = trace_slot;
                assign in_block = 1'b1;
            end else begin : g_next
                localparam [1:0] POSITION = lane;
                assign slot     = g_lane[lane-1].parent;
                assign in_block = ~index_last | (last_lane >= POSITION);
            end

            always @* begin
                parent = {SURVIVORS{1'b0}};
                choice = 2'd0;
                for (m = 0; m < SURVIVORS; m = m + 1) begin
                    parent = parent | ({SURVIVORS{slot[m]}} & parents[SURVIVORS*m+:SURVIVORS]);
                    choice = choice | ({2{slot[m]}} & choices[2*m+:2]);
                end
            end

            // Positions at or above E take choice 2, level 0
            assign lane_choices[2*lane+1:2*lane]    = in_block ? choice : 2'd2;
            assign lane_initials[14*lane+13:14*lane] = initial_level;
        end

        // Levels of the beat stage
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_level
            wire [13:0]                  initial_level;
            wire [15:0]                  level_keep;
            wire [15:0]                  level_less;
            reg  [15:0]                  level;

            // One step towards zero keeps the sign of the initial level
            assign initial_level = beat_initial[14*lane+13:14*lane];
            assign level_keep    = {{2{initial_level[13]}}, initial_level};
            assign level_less    = initial_level[13] ? level_keep + 16'd1 : level_keep - 16'd1;

            always @* begin
                case (beat_choice[2*lane+1:2*lane])
                    2'd0:    level = level_keep;
                    2'd1:    level = level_less;
                    default: level = 16'd0;
                endcase
            end

            assign levels[16*lane+15:16*lane] = level;
        end
    endgenerate

    assign trace_next = g_lane[3].parent;

    // ------------------------------------------------------------------------
    // Next cursor and read
    // ------------------------------------------------------------------------
    reg  [8:0]    next_addr;
    reg           next_final;
    reg  [7:0]    next_index;
    wire          blocks_left;
    wire          read_wanted;
    wire          read_now;

    always @* begin
        next_addr  = cursor_addr;
        next_final = cursor_final;
        next_index = word_index;

        if (consume_final) begin
            if (final_empty) begin
                next_addr = block_end;
            end else begin
                next_addr  = cursor_addr + 9'd1;
                next_final = 1'b0;
                next_index = 8'd0;
            end
        end

        if (consume_word) begin
            if (index_last) begin
                next_addr  = next_base;
                next_final = 1'b1;
            end else begin
                next_addr  = cursor_addr + 9'd1;
                next_index = word_index + 8'd1;
            end
        end
    end

    // A final word is read only once its block is complete in the ring.  A
    // word not taken is read again, because the macro output is lost after a
    // cycle without a read.
    assign blocks_left = (blocks_ready > 10'd1) | ((blocks_ready == 10'd1) & ~consume_final);
    // A macro that the writer holds is not read in this cycle.
    assign read_wanted = ~next_final | blocks_left;
    assign read_ce[0]  = read_wanted & ~next_addr[0] & ~reader_hold[0];
    assign read_ce[1]  = read_wanted & next_addr[0] & ~reader_hold[1];
    assign read_now    = read_ce[0] | read_ce[1];
    assign read_row    = next_addr[8:1];

    // Words are freed in ring order, since the trellis allocates from the
    // write pointer on.  Decision words beyond E are never read and are freed
    // with the block's last word read.
    assign freed_words = (consume_final & final_empty) ? (9'd1 + final_words)
                       : (consume_word & index_last)   ? (9'd1 + tail_words)
                       : consume                       ? 9'd1
                       :                                 9'd0;

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    wire          queue_full;
    wire          pop;
    wire          push;
    wire          head_load;
    wire          tail_load;
    wire          head_first;

    assign queue_full  = out_valid & queue_valid;
    assign pop         = out_valid & lvl_ready;
    assign push        = beat_valid & (~queue_full | lvl_ready);
    assign head_load   = (pop & queue_valid) | (push & (~out_valid | pop));
    assign tail_load   = push & out_valid & (queue_valid | ~pop);
    assign head_first  = queue_valid ? queue_first : beat_first;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            cursor_addr  <= 9'd0;
            cursor_final <= 1'b1;
            word_index   <= 8'd0;
            data_valid   <= 1'b0;
            blocks_ready <= 10'd0;
            beat_valid   <= 1'b0;
            beat_first   <= 1'b0;
            beat_last    <= 1'b0;
            out_valid    <= 1'b0;
            out_first    <= 1'b0;
            out_last     <= 1'b0;
            queue_valid  <= 1'b0;
            queue_first  <= 1'b0;
            queue_last   <= 1'b0;
        end else begin
            cursor_addr  <= next_addr;
            cursor_final <= next_final;
            word_index   <= next_index;
            data_valid   <= read_now;

            if (final_written & ~consume_final)
                blocks_ready <= blocks_ready + 10'd1;
            else if (consume_final & ~final_written)
                blocks_ready <= blocks_ready - 10'd1;

            // A final word gives a beat only for E = 0, the block's only beat
            if (beat_load) begin
                beat_valid <= 1'b1;
                beat_first <= ~consume_word | (word_index == 8'd0);
                beat_last  <= ~consume_word | index_last;
            end else if (push) begin
                beat_valid <= 1'b0;
            end

            // Head from the queue or the beat stage
            if (head_load) begin
                out_valid <= 1'b1;
                out_first <= head_first;
                out_last  <= queue_valid ? queue_last : beat_last;
            end else if (pop) begin
                out_valid <= 1'b0;
            end

            if (tail_load) begin
                queue_valid <= 1'b1;
                queue_first <= beat_first;
                queue_last  <= beat_last;
            end else if (pop) begin
                queue_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block and output registers behind clock gates
    // ------------------------------------------------------------------------
    wire          block_clk;
    wire          trace_clk;
    wire          beat_clk;
    wire          out_clk;
    wire          queue_clk;

    rdoq_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (consume_final),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    rdoq_clock_gate u_trace_gate (
        .clk         (clk),
        .enable      (consume),
        .test_enable (scan_en),
        .gated_clk   (trace_clk)
    );

    rdoq_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    rdoq_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    rdoq_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge block_clk) begin
        last_index <= final_count[7:0] - 8'd1;
        last_lane  <= final_eob[1:0] - 2'd1;
        next_base  <= block_end;
        tail_words <= final_words - final_count;
        block_eob  <= final_eob;
        block_rate <= final_rate;
        block_dist <= final_dist;
    end

    // The trace slot follows the path from word to word of a block
    always @(posedge trace_clk) begin
        trace_slot <= consume_word ? trace_next : final_hot;
    end

    always @(posedge beat_clk) begin
        beat_choice  <= consume_word ? lane_choices : {4{2'd2}};
        beat_initial <= lane_initials;
    end

    // Each beat carries its block's end of block, rate and distortion
    always @(posedge out_clk) begin
        out_data <= queue_valid ? queue_data : levels;
        out_side <= queue_valid ? queue_side : {block_dist, block_rate, block_eob};
    end

    always @(posedge queue_clk) begin
        queue_data <= levels;
        queue_side <= {block_dist, block_rate, block_eob};
    end

    // ------------------------------------------------------------------------
    // Level port
    // ------------------------------------------------------------------------
    assign lvl_valid = out_valid & ~rst;
    assign lvl_first = out_first;
    assign lvl_last  = out_last;
    assign lvl_data  = out_data;
    assign lvl_eob   = out_side[10:0];
    assign lvl_rate  = out_side[34:11];
    assign lvl_dist  = out_side[66:35];

    assign busy      = beat_valid | out_valid | queue_valid | (blocks_ready != 10'd0);

endmodule
