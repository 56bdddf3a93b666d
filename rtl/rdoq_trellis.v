// ----------------------------------------------------------------------------
// rdoq_trellis.v  Trellis pipeline, survivor slots and tables
// ----------------------------------------------------------------------------
module rdoq_trellis #(
    parameter SURVIVORS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Block headers
    input  wire         hdr_valid,
    input  wire [1:0]   hdr_wcode,
    input  wire [1:0]   hdr_hcode,
    input  wire [1:0]   hdr_class,
    input  wire         hdr_plane,
    input  wire [10:0]  hdr_e,
    input  wire [15:0]  hdr_dc_step,
    input  wire [15:0]  hdr_ac_step,
    output wire         hdr_take,

    // Coefficient buffer
    input  wire [8:0]   words_ready,
    output wire         rd_en,
    output wire [7:0]   rd_addr,
    input  wire [127:0] rd_data,
    output wire         buf_release,

    // Traceback ring
    input  wire         ring_room,
    input  wire [8:0]   ring_wptr,
    output wire         ring_alloc,
    output wire [8:0]   alloc_words,
    output wire         word_pending,
    output wire         fin_pending,
    input  wire         ring_stall,
    output wire         rec_valid,
    output wire [9:0]   rec_pos,
    output wire [8:0]   rec_base,
    output wire [63:0]  rec_data,
    output wire         fin_valid,
    output wire [8:0]   fin_base,
    output wire [8:0]   fin_words,
    output wire [3:0]   fin_slot,
    output wire [10:0]  fin_eob,
    output wire [23:0]  fin_rate,
    output wire [31:0]  fin_dist,

    // Table and end-of-block array access
    input  wire         tbl_access,
    input  wire         tbl_we,
    input  wire         tbl_range,
    input  wire [7:0]   tbl_addr,
    input  wire [63:0]  tbl_wdata,
    output wire [63:0]  tbl_rdata,
    input  wire         eob_we,
    input  wire [6:0]   eob_addr,
    input  wire [15:0]  eob_wdata,
    output wire [15:0]  eob_rdata,

    // Configuration and status
    input  wire [19:0]  cfg_threshold,
    input  wire [15:0]  cfg_bit_cost,
    input  wire [3:0]   cfg_dist_shift,
    output wire         fallback_event,
    output wire         idle
);

    localparam S      = SURVIVORS;
    localparam WINDOW = 186;

    // ========================================================================
    // Stall and clock gates
    // ========================================================================

    // Token stages: walk, fetch, multiply, context, rate, step. A stall
    // freezes all of them at once; no bubble enters a block.
    wire advance;
    wire wait_words;
    wire busy;
    wire header_ready;
    wire pipe_clk;
    wire state_clk;
    wire rate_clk;

    wire init_walk;
    wire scan_walk;
    wire final_walk;
    reg  init_fetch;
    reg  scan_fetch;
    reg  final_fetch;
    reg  init_multiply;
    reg  scan_multiply;
    reg  final_multiply;
    reg  init_context;
    reg  scan_context;
    reg  final_context;
    reg  init_rate;
    reg  scan_rate;
    reg  final_rate;
    reg  init_step;
    reg  scan_step;
    reg  final_step;

    // No stage moves while in reset, so no pulse leaves in a reset cycle
    assign advance = ~ring_stall & ~wait_words & ~rst;
    assign busy    = init_walk | scan_walk | final_walk
                   | init_fetch | scan_fetch | final_fetch
                   | init_multiply | scan_multiply | final_multiply
                   | init_context | scan_context | final_context
                   | init_rate | scan_rate | final_rate
                   | init_step | scan_step | final_step;
    assign idle    = ~busy & ~header_ready;

    rdoq_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance & (busy | header_ready)),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    rdoq_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (advance & (init_step | scan_step)),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    rdoq_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (advance & scan_rate),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    // ========================================================================
    // Header and walk stage
    // ========================================================================

    wire        header_consume;
    wire [1:0]  header_wcode;
    wire [1:0]  header_hcode;
    wire [1:0]  header_class;
    wire        header_plane;
    wire [1:0]  header_size_context;
    wire [8:0]  header_groups;
    wire [15:0] header_dc_step;
    wire [15:0] header_ac_step;
    wire [8:0]  header_base;
    wire [9:0]  header_start_position;
    wire [1:0]  header_start_mode;
    wire [9:0]  header_start_index;
    wire [4:0]  header_start_row;
    wire [4:0]  header_start_column;
    wire [5:0]  header_start_diagonal;

    rdoq_header_queue u_header (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hdr_valid      (hdr_valid),
        .hdr_wcode      (hdr_wcode),
        .hdr_hcode      (hdr_hcode),
        .hdr_class      (hdr_class),
        .hdr_plane      (hdr_plane),
        .hdr_e          (hdr_e),
        .hdr_dc_step    (hdr_dc_step),
        .hdr_ac_step    (hdr_ac_step),
        .ring_room      (ring_room),
        .ring_wptr      (ring_wptr),
        .hdr_take       (hdr_take),
        .alloc_words    (alloc_words),
        .consume        (header_consume),
        .ready          (header_ready),
        .wcode          (header_wcode),
        .hcode          (header_hcode),
        .tx_class       (header_class),
        .plane          (header_plane),
        .size_context   (header_size_context),
        .groups         (header_groups),
        .dc_step        (header_dc_step),
        .ac_step        (header_ac_step),
        .base           (header_base),
        .start_position (header_start_position),
        .start_mode     (header_start_mode),
        .start_index    (header_start_index),
        .start_row      (header_start_row),
        .start_column   (header_start_column),
        .start_diagonal (header_start_diagonal)
    );

    assign ring_alloc = hdr_take;

    wire [9:0]  value_walk;
    wire [9:0]  position_walk;
    wire [4:0]  row_walk;
    wire [4:0]  column_walk;
    wire [5:0]  diagonal_walk;
    wire [10:0] span_walk;
    wire [1:0]  class_walk;
    wire [1:0]  wcode_walk;
    wire [1:0]  hcode_walk;
    wire [2:0]  page_walk;
    wire [15:0] dequant_walk;
    wire [26:0] geometry_walk;

    rdoq_walker u_walker (
        .clk                   (clk),
        .pipe_clk              (pipe_clk),
        .rst                   (rst),
        .advance               (advance),
        .header_ready          (header_ready),
        .header_wcode          (header_wcode),
        .header_hcode          (header_hcode),
        .header_class          (header_class),
        .header_plane          (header_plane),
        .header_size_context   (header_size_context),
        .header_groups         (header_groups),
        .header_dc_step        (header_dc_step),
        .header_ac_step        (header_ac_step),
        .header_base           (header_base),
        .header_start_position (header_start_position),
        .header_start_mode     (header_start_mode),
        .header_start_index    (header_start_index),
        .header_start_row      (header_start_row),
        .header_start_column   (header_start_column),
        .header_start_diagonal (header_start_diagonal),
        .header_consume        (header_consume),
        .words_ready           (words_ready),
        .wait_words            (wait_words),
        .rd_en                 (rd_en),
        .rd_addr               (rd_addr),
        .buf_release           (buf_release),
        .init_walk             (init_walk),
        .scan_walk             (scan_walk),
        .final_walk            (final_walk),
        .token_value           (value_walk),
        .position              (position_walk),
        .row                   (row_walk),
        .column                (column_walk),
        .diagonal              (diagonal_walk),
        .span                  (span_walk),
        .tx_class              (class_walk),
        .wcode                 (wcode_walk),
        .hcode                 (hcode_walk),
        .page                  (page_walk),
        .dequant_step          (dequant_walk)
    );

    rdoq_geometry u_geometry (
        .tx_class (class_walk),
        .wcode    (wcode_walk),
        .hcode    (hcode_walk),
        .position (position_walk),
        .row      (row_walk),
        .column   (column_walk),
        .diagonal (diagonal_walk),
        .span     (span_walk),
        .geometry (geometry_walk)
    );

    // ========================================================================
    // Token flags
    // ========================================================================

    reg fresh;

    always @(posedge clk) begin
        if (rst) begin
            {init_fetch, scan_fetch, final_fetch}          <= 3'b000;
            {init_multiply, scan_multiply, final_multiply} <= 3'b000;
            {init_context, scan_context, final_context}    <= 3'b000;
            {init_rate, scan_rate, final_rate}             <= 3'b000;
            {init_step, scan_step, final_step}             <= 3'b000;
            fresh                                          <= 1'b0;
        end else begin
            fresh <= rd_en;
            if (advance) begin
                {init_fetch, scan_fetch, final_fetch}          <= {init_walk, scan_walk, final_walk};
                {init_multiply, scan_multiply, final_multiply} <= {init_fetch, scan_fetch, final_fetch};
                {init_context, scan_context, final_context}    <= {init_multiply, scan_multiply, final_multiply};
                {init_rate, scan_rate, final_rate}             <= {init_context, scan_context, final_context};
                {init_step, scan_step, final_step}             <= {init_rate, scan_rate, final_rate};
            end
        end
    end

    // ========================================================================
    // Fetch stage
    // ========================================================================

    reg  [9:0]  value_fetch;
    reg  [2:0]  page_fetch;
    reg  [26:0] geometry_fetch;
    reg  [15:0] dequant_fetch;

    always @(posedge pipe_clk) begin
        value_fetch    <= value_walk;
        page_fetch     <= page_walk;
        geometry_fetch <= geometry_walk;
        dequant_fetch  <= dequant_walk;
    end

    wire [17:0] abs_coef_fetch;
    wire [13:0] initial_fetch;
    wire [13:0] magnitude_fetch;

    rdoq_fetch u_fetch (
        .clk           (clk),
        .scan_en       (scan_en),
        .fresh         (fresh),
        .lane          (value_fetch[1:0]),
        .rd_data       (rd_data),
        .abs_coef      (abs_coef_fetch),
        .initial_level (initial_fetch),
        .magnitude     (magnitude_fetch)
    );

    // ========================================================================
    // Multiply stage
    // ========================================================================

    reg  [9:0]  value_multiply;
    reg  [2:0]  page_multiply;
    reg  [26:0] geometry_multiply;
    reg  [15:0] dequant_multiply;
    reg  [17:0] abs_coef_multiply;
    reg  [13:0] initial_multiply;
    reg  [13:0] magnitude_multiply;

    always @(posedge pipe_clk) begin
        value_multiply     <= value_fetch;
        page_multiply      <= page_fetch;
        geometry_multiply  <= geometry_fetch;
        dequant_multiply   <= dequant_fetch;
        abs_coef_multiply  <= abs_coef_fetch;
        initial_multiply   <= initial_fetch;
        magnitude_multiply <= magnitude_fetch;
    end

    // ========================================================================
    // Context stage
    // ========================================================================

    reg  [9:0]  value_context;
    reg  [2:0]  page_context;
    reg  [26:0] geometry_context;
    reg  [13:0] initial_context;
    reg  [13:0] magnitude_context;

    always @(posedge pipe_clk) begin
        value_context     <= value_multiply;
        page_context      <= page_multiply;
        geometry_context  <= geometry_multiply;
        initial_context   <= initial_multiply;
        magnitude_context <= magnitude_multiply;
    end

    // Choice codes of levels M0 and M0-1
    wire [7:0] code0_context;
    wire [7:0] code1_context;
    wire [4:0] literal0_context;
    wire [4:0] literal1_context;
    wire [3:0] clip_context;

    rdoq_level_code u_code0 (
        .level   (magnitude_context),
        .code    (code0_context),
        .literal (literal0_context)
    );

    rdoq_level_code u_code1 (
        .level   (magnitude_context - 14'd1),
        .code    (code1_context),
        .literal (literal1_context)
    );

    assign clip_context = (magnitude_context >= 14'd8) ? 4'd8 : magnitude_context[3:0];

    // ========================================================================
    // Rate stage
    // ========================================================================

    reg  [9:0]  value_rate;
    reg  [2:0]  page_rate;
    reg  [13:0] initial_rate;
    reg  [15:0] code_rate;
    reg  [3:0]  clip_rate;
    reg         choice1_rate;
    reg         choice2_rate;

    always @(posedge pipe_clk) begin
        value_rate   <= value_context;
        page_rate    <= page_context;
        initial_rate <= initial_context;
        code_rate    <= {code1_context, code0_context};
        clip_rate    <= clip_context;
        choice1_rate <= magnitude_context >= 14'd2;
        choice2_rate <= magnitude_context != 14'd0;
    end

    // ========================================================================
    // Step stage
    // ========================================================================

    reg  [9:0]  value_step;
    reg  [2:0]  page_step;
    reg  [13:0] initial_step;
    reg  [3:0]  clip_step;
    reg         choice1_step;
    reg         choice2_step;

    always @(posedge pipe_clk) begin
        value_step   <= value_rate;
        page_step    <= page_rate;
        initial_step <= initial_rate;
        clip_step    <= clip_rate;
        choice1_step <= choice1_rate;
        choice2_step <= choice2_rate;
    end

    // Block of the step stage: ring base from its init token, word count
    // from its first position (e-1)
    reg  [8:0] base_step;
    reg  [8:0] groups_step;

    always @(posedge state_clk) begin
        if (init_step) begin
            base_step   <= value_step[8:0];
            groups_step <= 9'd0;
        end else if (groups_step == 9'd0) begin
            groups_step <= {1'b0, value_step[9:2]} + 9'd1;
        end
    end

    // ========================================================================
    // Shared costs
    // ========================================================================

    wire [1375:0] eob_entries;
    wire [59:0]   distortion_step;
    wire [39:0]   zero_rates_step;
    wire [41:0]   literal_costs;

    rdoq_eob_costs u_eob_costs (
        .clk       (clk),
        .scan_en   (scan_en),
        .eob_we    (eob_we),
        .eob_addr  (eob_addr),
        .eob_wdata (eob_wdata),
        .eob_rdata (eob_rdata),
        .entries   (eob_entries)
    );

    rdoq_distortion u_distortion (
        .pipe_clk     (pipe_clk),
        .shift        (cfg_dist_shift),
        .abs_coef     (abs_coef_multiply),
        .magnitude    (magnitude_multiply),
        .dequant_step (dequant_multiply),
        .distortion   (distortion_step)
    );

    rdoq_zero_path u_zero_path (
        .pipe_clk       (pipe_clk),
        .entries        (eob_entries[1119:0]),
        .bit_cost       (cfg_bit_cost),
        .position       (value_multiply),
        .plane_multiply (page_multiply[2]),
        .plane_context  (page_context[2]),
        .eob_context    (geometry_context[26:25]),
        .range_group    (geometry_context[24:23]),
        .choice_code    ({code1_context, code0_context}),
        .literal        ({literal1_context, literal0_context}),
        .first_nonzero  (choice2_rate),
        .literal_costs  (literal_costs),
        .zero_rates     (zero_rates_step)
    );

    // End costs of the step stage's block: all-zero and coded
    wire [127:0] zero_block_costs;
    wire [127:0] coded_block_costs;
    wire [15:0]  zero_block_cost;
    wire [15:0]  coded_block_cost;

    assign zero_block_costs  = eob_entries[1247:1120];
    assign coded_block_costs = eob_entries[1375:1248];
    assign zero_block_cost   = zero_block_costs[{page_step, 4'd0} +: 16];
    assign coded_block_cost  = coded_block_costs[{page_step, 4'd0} +: 16];

    // ========================================================================
    // Slots
    // ========================================================================

    wire [S*WINDOW-1:0] windows;
    wire [S*56-1:0]     table_rates;
    // Only slot 0's read data leaves the slots; all copies hold the same
    /* verilator lint_off UNUSEDSIGNAL */
    wire [S*64-1:0]     base_rdata;
    wire [S*64-1:0]     range_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]          newer_level;
    wire [2:0]          older_level;

    // Initial levels one and two positions later, from the tokens ahead
    assign newer_level = clip_rate[3] ? 3'd7 : clip_rate[2:0];
    assign older_level = clip_step[3] ? 3'd7 : clip_step[2:0];

    genvar j;
    generate
        for (j = 0; j < S; j = j + 1) begin : g_slot
            rdoq_slot u_slot (
                .clk           (clk),
                .pipe_clk      (pipe_clk),
                .advance       (advance),
                .scan_context  (scan_context),
                .page_context  (page_context),
                .window        (windows[j*WINDOW +: WINDOW]),
                .newer_level   (newer_level),
                .older_level   (older_level),
                .geometry      (geometry_context[24:0]),
                .scan_rate     (scan_rate),
                .page_rate     (page_rate),
                .choice_code   (code_rate),
                .literal_costs (literal_costs),
                .rates         (table_rates[j*56 +: 56]),
                .tbl_access    (tbl_access),
                .tbl_we        (tbl_we),
                .tbl_range     (tbl_range),
                .tbl_addr      (tbl_addr),
                .tbl_wdata     (tbl_wdata),
                .base_rdata    (base_rdata[j*64 +: 64]),
                .range_rdata   (range_rdata[j*64 +: 64])
            );
        end
    endgenerate

    // Table read data: slot 0's copy, by the macro read in the cycle before
    reg read_range;

    always @(posedge clk) begin
        if (tbl_access) begin
            read_range <= tbl_range;
        end
    end

    assign tbl_rdata = read_range ? range_rdata[63:0] : base_rdata[63:0];

    // ========================================================================
    // Rate exchange and survivor step
    // ========================================================================

    wire [S*S-1:0] next_parent;
    wire [S*56-1:0] rates_step;
    wire [S*5-1:0] codes;
    wire           fallback;

    rdoq_rate_exchange #(
        .SURVIVORS (S)
    ) u_exchange (
        .state_clk    (state_clk),
        .rate_clk     (rate_clk),
        .init_step    (init_step),
        .next_parent  (next_parent),
        .table_rates  (table_rates),
        .rates        (rates_step)
    );

    rdoq_survivor_core #(
        .SURVIVORS (S)
    ) u_core (
        .clk              (clk),
        .state_clk        (state_clk),
        .rst              (rst),
        .advance          (advance),
        .init_step        (init_step),
        .scan_step        (scan_step),
        .position         (value_step),
        .choice1_valid    (choice1_step),
        .choice2_valid    (choice2_step),
        .magnitude_clip   (clip_step),
        .distortion       (distortion_step),
        .rates            (rates_step),
        .zero_rates       (zero_rates_step),
        .threshold        (cfg_threshold),
        .zero_block_cost  (zero_block_cost),
        .coded_block_cost (coded_block_cost),
        .windows          (windows),
        .next_parent      (next_parent),
        .codes            (codes),
        .fallback         (fallback),
        .chosen_slot      (fin_slot),
        .chosen_eob       (fin_eob),
        .chosen_rate      (fin_rate),
        .chosen_dist      (fin_dist)
    );

    // ========================================================================
    // Records
    // ========================================================================

    assign word_pending   = scan_step & (value_step[1:0] == 2'b00);
    assign fin_pending    = final_step;
    assign rec_valid      = scan_step & advance;
    assign rec_pos        = value_step;
    assign rec_base       = base_step;

    generate
        if (S < 10) begin : g_record_pad
            assign rec_data = {{(50-5*S){1'b0}}, initial_step, codes};
        end else begin : g_record_full
            assign rec_data = {initial_step, codes};
        end
    endgenerate
    assign fin_valid      = final_step & advance;
    assign fin_base       = base_step;
    assign fin_words      = groups_step;
    assign fallback_event = scan_step & advance & fallback;

endmodule
