// ----------------------------------------------------------------------------
// rdoq_survivor_core.v  Survivor step cost, selection and exchange
// ----------------------------------------------------------------------------
module rdoq_survivor_core #(
    parameter SURVIVORS = 8
) (
    input  wire                           clk,
    input  wire                           state_clk,
    input  wire                           rst,
    input  wire                           advance,

    input  wire                           init_step,
    input  wire                           scan_step,
    input  wire [9:0]                     position,
    input  wire                           choice1_valid,
    input  wire                           choice2_valid,
    input  wire [3:0]                     magnitude_clip,  // min(|L0|, 8)
    input  wire [59:0]                    distortion,      // choice c at [20c+19:20c]
    input  wire [SURVIVORS*56-1:0]        rates,           // table rates by slot
    input  wire [39:0]                    zero_rates,      // all-zero path, choices 0 and 1
    input  wire [19:0]                    threshold,
    input  wire [15:0]                    zero_block_cost,
    input  wire [15:0]                    coded_block_cost,

    output wire [SURVIVORS*186-1:0]       windows,
    output wire [SURVIVORS*SURVIVORS-1:0] next_parent,
    output wire [SURVIVORS*5-1:0]         codes,
    output wire                           fallback,
    output wire [3:0]                     chosen_slot,
    output wire [10:0]                    chosen_eob,
    output wire [23:0]                    chosen_rate,
    output wire [31:0]                    chosen_dist
);

    localparam CANDIDATES = 3 * SURVIVORS;
    localparam WINDOW     = 186;         // 62 levels of 3 bits, offsets 3 to 64

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    // Slot 0 always holds the least cost of the step before, which is D,
    // so D needs no register of its own.
    reg  [SURVIVORS-1:0]        slot_valid;
    reg  [SURVIVORS*20-1:0]     cost;
    reg  [SURVIVORS*WINDOW-1:0] window;
    reg  [SURVIVORS*24-1:0]     acc_rate;
    reg  [SURVIVORS*11-1:0]     eob;
    reg  [SURVIVORS-1:0]        nonzero;

    // Distortion is summed one step late: a slot keeps the sum before its
    // last step and the choice it took there, and the step's three
    // distortions are kept once for all slots. The sum then follows the
    // parent through an eight-way multiplexer instead of a candidate one.
    reg  [SURVIVORS*30-1:0]     acc_dist;
    reg  [SURVIVORS*2-1:0]      pending;         // 3: none
    reg  [59:0]                 last_distortion;

    wire [19:0] best;

    assign best    = cost[19:0];
    assign windows = window;

    wire [SURVIVORS*30-1:0] full_dist;

    genvar j;
    generate
        for (j = 0; j < SURVIVORS; j = j + 1) begin : g_full_dist
            wire [1:0]  choice;
            wire [19:0] last;

            assign choice = pending[2*j +: 2];
            assign last   = (choice == 2'd0) ? last_distortion[19:0]
                          : (choice == 2'd1) ? last_distortion[39:20]
                          : (choice == 2'd2) ? last_distortion[59:40]
                          :                    20'd0;
            assign full_dist[j*30 +: 30] = acc_dist[j*30 +: 30] + {10'd0, last};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Choices
    // ------------------------------------------------------------------------

    wire [2:0]  choice_valid;
    wire [2:0]  choice_nonzero;
    wire [5:0]  choice_level;            // min(level, 7) of choices 0 and 1
    wire [10:0] end_position;

    assign choice_valid   = {choice2_valid, choice1_valid, 1'b1};
    assign choice_nonzero = {1'b0, 1'b1, choice2_valid};
    assign choice_level   = {magnitude_clip[3] ? 3'd7 : (magnitude_clip[2:0] - 3'd1),
                             magnitude_clip[3] ? 3'd7 : magnitude_clip[2:0]};
    assign end_position   = {1'b0, position} + 11'd1;

    // ------------------------------------------------------------------------
    // Candidates i = 3j + c: relative cost and the sums beside the compare
    // ------------------------------------------------------------------------

    wire [CANDIDATES*20-1:0] value;
    wire [CANDIDATES*20-1:0] raw;
    wire [CANDIDATES-1:0]    top;
    wire [CANDIDATES-1:0]    below;
    wire [CANDIDATES-1:0]    candidate_valid;
    wire [CANDIDATES-1:0]    survive;
    wire [CANDIDATES*24-1:0] candidate_rate;

    genvar c;
    generate
        for (j = 0; j < SURVIVORS; j = j + 1) begin : g_parent
            for (c = 0; c < 3; c = c + 1) begin : g_choice
                localparam I = 3 * j + c;

                wire [19:0] rate;
                wire [24:0] rate_sum;

                // A path with no nonzero level yet takes the all-zero path's
                // rates; the select is a state register, so this costs the
                // loop nothing
                if (c == 2) begin : g_zero_level
                    assign rate = nonzero[j] ? {4'd0, rates[j*56+40 +: 16]} : 20'd0;
                end else begin : g_level
                    assign rate = nonzero[j] ? rates[j*56+20*c +: 20] : zero_rates[20*c +: 20];
                end

                rdoq_relative_cost u_cost (
                    .cost       (cost[j*20 +: 20]),
                    .best       (best),
                    .rate       (rate),
                    .distortion (distortion[20*c +: 20]),
                    .threshold  (threshold),
                    .value      (value[I*20 +: 20]),
                    .raw        (raw[I*20 +: 20]),
                    .top        (top[I]),
                    .below      (below[I])
                );

                assign candidate_valid[I] = slot_valid[j] & choice_valid[c];
                assign survive[I]         = candidate_valid[I] & below[I];

                assign rate_sum = {1'b0, acc_rate[j*24 +: 24]} + {5'd0, rate};
                assign candidate_rate[I*24 +: 24] = rate_sum[24] ? 24'hFFFFFF : rate_sum[23:0];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    // Slot 0 takes the least-cost candidate. Slot k takes the k-th survivor
    // in candidate order, or the k-th valid candidate when none survives,
    // and stays empty where that is the least-cost one.
    wire [CANDIDATES-1:0]                 least;
    wire [(SURVIVORS-1)*CANDIDATES-1:0]   pick_survive;
    wire [(SURVIVORS-1)*CANDIDATES-1:0]   pick_valid;

    rdoq_least_cost #(
        .COUNT (CANDIDATES),
        .WIDTH (20)
    ) u_least (
        .value (raw),
        .top   (top),
        .valid (candidate_valid),
        .least (least)
    );

    rdoq_slot_select #(
        .COUNT (CANDIDATES),
        .SLOTS (SURVIVORS)
    ) u_select_survive (
        .mask (survive),
        .pick (pick_survive)
    );

    rdoq_slot_select #(
        .COUNT (CANDIDATES),
        .SLOTS (SURVIVORS)
    ) u_select_valid (
        .mask (candidate_valid),
        .pick (pick_valid)
    );

    assign fallback = ~|survive;

    function [4:0] encode;
        input [CANDIDATES-1:0] onehot;
        integer n;
        begin
            encode = 5'd0;
            for (n = 0; n < CANDIDATES; n = n + 1) begin
                if (onehot[n]) begin
                    encode = encode | n[4:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Exchange
    // ------------------------------------------------------------------------

    // An init step selects nothing, which clears every field. Cost and rate
    // sum follow the candidate; window, distortion sum, end of block and
    // flag follow the parent; the new level follows the choice. No adder
    // follows these multiplexers.
    wire [SURVIVORS-1:0]        next_valid;
    wire [SURVIVORS*20-1:0]     next_cost;
    wire [SURVIVORS*WINDOW-1:0] next_window;
    wire [SURVIVORS*24-1:0]     next_rate;
    wire [SURVIVORS*30-1:0]     next_dist;
    wire [SURVIVORS*2-1:0]      next_pending;
    wire [SURVIVORS*11-1:0]     next_eob;
    wire [SURVIVORS-1:0]        next_nonzero;

    genvar x;
    generate
        for (x = 0; x < SURVIVORS; x = x + 1) begin : g_slot
            wire [CANDIDATES-1:0] choose;
            wire [CANDIDATES-1:0] taken;
            wire [SURVIVORS-1:0]  parent;
            wire [2:0]            choice;
            wire [CANDIDATES-1:0] kept;

            if (x == 0) begin : g_least
                assign choose = least;
                assign kept   = least;
            end else begin : g_pick
                assign choose = fallback ? pick_valid[(x-1)*CANDIDATES +: CANDIDATES]
                                         : pick_survive[(x-1)*CANDIDATES +: CANDIDATES];
                assign kept   = choose & ~least;
            end

            assign taken = choose & {CANDIDATES{scan_step}};

            for (j = 0; j < SURVIVORS; j = j + 1) begin : g_parent_bit
                assign parent[j] = |taken[3*j +: 3];
            end

            for (c = 0; c < 3; c = c + 1) begin : g_choice_bit
                wire [SURVIVORS-1:0] column;

                for (j = 0; j < SURVIVORS; j = j + 1) begin : g_term
                    assign column[j] = taken[3*j+c];
                end
                assign choice[c] = |column;
            end

            reg [19:0]       select_cost;
            reg [23:0]       select_rate;
            reg [29:0]       parent_dist;
            reg [10:0]       parent_eob;
            reg              parent_nonzero;
            reg [WINDOW-4:0] parent_window;

            integer n;
            always @* begin
                select_cost    = 20'd0;
                select_rate    = 24'd0;
                for (n = 0; n < CANDIDATES; n = n + 1) begin
                    select_cost = select_cost | ({20{taken[n]}} & value[n*20 +: 20]);
                    select_rate = select_rate | ({24{taken[n]}} & candidate_rate[n*24 +: 24]);
                end
                parent_dist    = 30'd0;
                parent_eob     = 11'd0;
                parent_nonzero = 1'b0;
                parent_window  = {(WINDOW-3){1'b0}};
                for (n = 0; n < SURVIVORS; n = n + 1) begin
                    parent_dist    = parent_dist | ({30{parent[n]}} & full_dist[n*30 +: 30]);
                    parent_eob     = parent_eob | ({11{parent[n]}} & eob[n*11 +: 11]);
                    parent_nonzero = parent_nonzero | (parent[n] & nonzero[n]);
                    parent_window  = parent_window | ({(WINDOW-3){parent[n]}} & window[n*WINDOW +: WINDOW-3]);
                end
            end

            wire [2:0] new_level;
            wire       new_nonzero;

            assign new_level   = ({3{choice[0]}} & choice_level[2:0])
                               | ({3{choice[1]}} & choice_level[5:3]);
            assign new_nonzero = |(choice & choice_nonzero);

            assign next_valid[x]                       = init_step ? (x == 0) : (|kept);
            assign next_cost[x*20 +: 20]               = select_cost;
            assign next_window[x*WINDOW +: WINDOW]     = {parent_window, new_level};
            assign next_rate[x*24 +: 24]               = select_rate;
            assign next_dist[x*30 +: 30]               = parent_dist;
            assign next_pending[2*x +: 2]              = {choice[2], choice[1]} | {2{~|choice}};
            assign next_eob[x*11 +: 11]                = parent_nonzero ? parent_eob
                                                       : new_nonzero    ? end_position
                                                       :                  11'd0;
            assign next_nonzero[x]                     = parent_nonzero | new_nonzero;
            assign next_parent[x*SURVIVORS +: SURVIVORS] = parent;
            assign codes[x*5 +: 5]                     = encode(kept);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= {SURVIVORS{1'b0}};
        end else if (advance & (init_step | scan_step)) begin
            slot_valid <= next_valid;
        end
    end

    always @(posedge state_clk) begin
        cost            <= next_cost;
        window          <= next_window;
        acc_rate        <= next_rate;
        acc_dist        <= next_dist;
        pending         <= next_pending;
        eob             <= next_eob;
        nonzero         <= next_nonzero;
        last_distortion <= distortion;
    end

    // ------------------------------------------------------------------------
    // Final step
    // ------------------------------------------------------------------------

    rdoq_final_choice #(
        .SURVIVORS (SURVIVORS)
    ) u_final (
        .slot_valid       (slot_valid),
        .cost             (cost),
        .nonzero          (nonzero),
        .eob              (eob),
        .acc_rate         (acc_rate),
        .acc_dist         (full_dist),
        .zero_block_cost  (zero_block_cost),
        .coded_block_cost (coded_block_cost),
        .chosen_slot      (chosen_slot),
        .chosen_eob       (chosen_eob),
        .chosen_rate      (chosen_rate),
        .chosen_dist      (chosen_dist)
    );

endmodule
