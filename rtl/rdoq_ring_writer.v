// ----------------------------------------------------------------------------
// rdoq_ring_writer.v  Traceback word assembly and ring write port
// ----------------------------------------------------------------------------
module rdoq_ring_writer #(
    parameter SURVIVORS = 8
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,

    input  wire           rec_valid,
    input  wire [9:0]     rec_pos,
    input  wire [8:0]     rec_base,
    // Lane bits above the codes and the initial level are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]    rec_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire           fin_valid,
    input  wire [8:0]     fin_base,
    input  wire [8:0]     fin_words,
    input  wire [3:0]     fin_slot,
    input  wire [10:0]    fin_eob,
    input  wire [23:0]    fin_rate,
    input  wire [31:0]    fin_dist,

    input  wire           word_pending,
    input  wire           fin_pending,
    output wire           ring_stall,

    input  wire           ring_alloc,
    input  wire [8:0]     alloc_words,
    output reg  [8:0]     ring_wptr,
    output wire           ring_room,

    input  wire [1:0]     read_ce,
    input  wire [8:0]     freed_words,
    output wire [1:0]     reader_hold,
    output wire           final_ready,
    output wire [79:0]    final_fields,
    output wire           final_written,

    output wire [1:0]     write_ce,
    output wire [7:0]     write_row,
    output wire [255:0]   write_data,

    output wire           empty
);

    localparam LANE = 5 * SURVIVORS + 14;

    // A block may start with up to this many of its words still to be freed,
    // the most by which the reader can lag a block that starts on time
    localparam [10:0] RING_AHEAD = 11'd6;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg  [LANE-1:0]    lane1;
    reg  [LANE-1:0]    lane2;
    reg  [LANE-1:0]    lane3;

    reg  [4*LANE-1:0]  decision_word;
    reg  [8:0]         decision_addr;
    reg                decision_newest;
    reg                decision_valid;
    reg                decision_waited;

    // Free words less those still owed to the newest block: -RING_AHEAD to 512
    reg  [10:0]        ring_free;
    reg  [8:0]         newest_base;
    wire [8:0]         newest_next;

    reg  [79:0]        final_word;
    reg  [8:0]         final_addr;
    reg                final_valid;
    reg                final_newest;

    // ------------------------------------------------------------------------
    // Ring room
    // ------------------------------------------------------------------------
    // A block is given its words when its base word is free and at most
    // RING_AHEAD of its words are still to be freed. Those are the oldest
    // words of the ring, which the reader frees next, and they are the block's
    // highest decision words, which the trellis writes first. Such a word
    // waits in the write register until the ring owes no word; the trellis
    // waits behind it only if the reader has not freed them by its next word.
    wire               ring_owes;
    wire               decision_owed;

    assign ring_room      = ~ring_free[10] & (ring_free != 11'd0)
                          & (ring_free + RING_AHEAD >= {2'd0, alloc_words});
    assign ring_owes      = ring_free[10];
    assign newest_next    = ring_alloc ? ring_wptr : newest_base;
    assign decision_owed  = ring_owes & decision_newest;

    // ------------------------------------------------------------------------
    // Write decisions
    // ------------------------------------------------------------------------
    // The reader has a decision word's macro first, and the word takes it in
    // the next cycle, when the reader streams on the other macro.  A final
    // word has its macro before the reader, so that a final word every other
    // cycle (blocks with e = 0) never waits.  It goes once no decision word
    // waits, or past a decision word of the newest block that waits for owed
    // words, which the reader frees only after that final word.  So a final
    // word never overtakes a decision word of its own block.
    wire               word_done;
    wire               decision_ready;
    wire               decision_first;
    wire               decision_write;
    wire               final_clear;
    wire               final_write;

    assign word_done      = rec_valid & (rec_pos[1:0] == 2'd0);
    assign decision_ready = decision_valid & ~decision_owed;
    assign decision_first = decision_ready & decision_waited;
    assign decision_write = decision_ready & ~read_ce[decision_addr[0]];
    assign final_clear    = ~decision_valid | (decision_owed & ~final_newest);
    assign final_write    = final_valid & final_clear;

    assign reader_hold[0] = (decision_first & ~decision_addr[0]) | (final_write & ~final_addr[0]);
    assign reader_hold[1] = (decision_first & decision_addr[0])  | (final_write & final_addr[0]);

    assign final_ready    = final_write;
    assign final_fields   = final_word;
    assign final_written  = final_write;

    // The registers are checked as they stand, before this cycle's write.  A
    // final word with no decision word in the register is written in this
    // cycle, so the next one may follow at once.
    assign ring_stall     = (word_pending & decision_valid) | (fin_pending & final_valid & decision_valid);

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            decision_valid  <= 1'b0;
            decision_waited <= 1'b0;
            decision_newest <= 1'b0;
            final_valid     <= 1'b0;
            final_newest    <= 1'b0;
            ring_wptr       <= 9'd0;
            newest_base     <= 9'd0;
            ring_free       <= 11'd512;
        end else begin
            if (word_done) begin
                decision_valid  <= 1'b1;
                decision_waited <= 1'b0;
            end else if (decision_write) begin
                decision_valid  <= 1'b0;
            end else if (decision_ready) begin
                decision_waited <= 1'b1;
            end

            if (fin_valid)
                final_valid <= 1'b1;
            else if (final_write)
                final_valid <= 1'b0;

            // Whether a waiting word belongs to the newest block, which a
            // new block's words end
            if (word_done)
                decision_newest <= (rec_base == newest_next);
            else if (ring_alloc)
                decision_newest <= 1'b0;

            if (fin_valid)
                final_newest <= (fin_base == newest_next);
            else if (ring_alloc)
                final_newest <= 1'b0;

            if (ring_alloc) begin
                ring_wptr   <= ring_wptr + alloc_words;
                newest_base <= ring_wptr;
            end

            ring_free <= ring_free - (ring_alloc ? {2'd0, alloc_words} : 11'd0) + {2'd0, freed_words};
        end
    end

    // ------------------------------------------------------------------------
    // Lane assembly and write registers behind clock gates
    // ------------------------------------------------------------------------
    wire               lane1_clk;
    wire               lane2_clk;
    wire               lane3_clk;
    wire               decision_clk;
    wire               final_clk;

    rdoq_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (rec_valid & (rec_pos[1:0] == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    rdoq_clock_gate u_lane2_gate (
        .clk         (clk),
        .enable      (rec_valid & (rec_pos[1:0] == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (lane2_clk)
    );

    rdoq_clock_gate u_lane3_gate (
        .clk         (clk),
        .enable      (rec_valid & (rec_pos[1:0] == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (lane3_clk)
    );

    rdoq_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (word_done),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    rdoq_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (fin_valid),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always @(posedge lane1_clk) begin
        lane1 <= rec_data[LANE-1:0];
    end

    always @(posedge lane2_clk) begin
        lane2 <= rec_data[LANE-1:0];
    end

    always @(posedge lane3_clk) begin
        lane3 <= rec_data[LANE-1:0];
    end

    // Lanes above the block's first position keep stale data, which the
    // reader never uses because those positions lie at or above e.
    always @(posedge decision_clk) begin
        decision_word <= {lane3, lane2, lane1, rec_data[LANE-1:0]};
        decision_addr <= rec_base + 9'd1 + {1'b0, rec_pos[9:2]};
    end

    // Final word: slot, end of block, rate, distortion, word count
    always @(posedge final_clk) begin
        final_word <= {fin_words, fin_dist, fin_rate, fin_eob, fin_slot};
        final_addr <= fin_base;
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    wire [255:0]       decision_full;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign decision_full[64*lane+LANE-1:64*lane] = decision_word[LANE*lane+LANE-1:LANE*lane];
            if (LANE < 64) begin : g_pad
                assign decision_full[64*lane+63:64*lane+LANE] = {(64-LANE){1'b0}};
            end
        end
    endgenerate

    // A final word is written only while no decision word is ready, so row
    // and data are chosen from registers alone, and the reader's late decision
    // reaches only the two macro enables.
    assign write_ce[0] = (decision_write & ~decision_addr[0]) | (final_write & ~final_addr[0]);
    assign write_ce[1] = (decision_write & decision_addr[0]) | (final_write & final_addr[0]);
    assign write_row   = decision_ready ? decision_addr[8:1] : final_addr[8:1];
    assign write_data  = decision_ready ? decision_full : {176'd0, final_word};

    assign empty       = (ring_free == 11'd512);

endmodule
