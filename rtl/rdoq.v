// ----------------------------------------------------------------------------
// rdoq.v  Dazaifu-RDOQ top level
// ----------------------------------------------------------------------------
// Survivor count of the level: 6 in rdoq, 8 in rdoq_s8, whose build and
// design files define RDOQ_SURVIVORS
`ifndef RDOQ_SURVIVORS
`define RDOQ_SURVIVORS 6
`endif

module rdoq #(
    parameter SURVIVORS = `RDOQ_SURVIVORS
) (
    input  wire           core_clk,
    input  wire           core_rst_n,
    input  wire           fab_clk,
    input  wire           fab_rst_n,

    input  wire           coef_valid,
    output wire           coef_ready,
    input  wire           coef_first,
    input  wire [127:0]   coef_data,

    output wire           lvl_valid,
    input  wire           lvl_ready,
    output wire           lvl_first,
    output wire           lvl_last,
    output wire [63:0]    lvl_data,
    output wire [10:0]    lvl_eob,
    output wire [23:0]    lvl_rate,
    output wire [31:0]    lvl_dist,

    input  wire           ahb_hsel,
    input  wire [15:0]    ahb_haddr,
    input  wire [1:0]     ahb_htrans,
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [31:0]    ahb_hwdata,
    input  wire           ahb_hready,
    output wire [31:0]    ahb_hrdata,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp,

    input  wire           scan_en,
    input  wire           scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chains are stitched in the layout
    input  wire [15:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]    scan_out
);

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire          core_rst;
    wire          fab_rst;
    wire          fab_rst_next;
    wire          core_up;

    rdoq_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_raw (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst),
        .rst_next  ()
    );

    rdoq_reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n_raw (fab_rst_n),
        .scan_mode (scan_mode),
        .rst       (fab_rst),
        .rst_next  (fab_rst_next)
    );

    rdoq_core_up u_core_up (
        .clk            (fab_clk),
        .core_rst_n_raw (core_rst_n),
        .scan_mode      (scan_mode),
        .core_up        (core_up)
    );

    // ------------------------------------------------------------------------
    // AHB-Lite slave and register file (fabric domain)
    // ------------------------------------------------------------------------
    wire          fab_hold;
    wire [19:0]   fab_threshold;
    wire [15:0]   fab_bit_cost;
    wire [3:0]    fab_dist_shift;
    wire          fab_request;
    wire          fab_write;
    wire [1:0]    fab_kind;
    wire          fab_high;
    wire [7:0]    fab_index;
    wire [63:0]   fab_wdata;
    wire          core_acknowledge;
    wire [31:0]   core_response;
    wire          core_idle;
    wire [31:0]   core_fallback;

    rdoq_ahb_slave u_ahb (
        .clk              (fab_clk),
        .rst              (fab_rst),
        .rst_next         (fab_rst_next),
        .core_up          (core_up),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .hold             (fab_hold),
        .threshold        (fab_threshold),
        .bit_cost         (fab_bit_cost),
        .dist_shift       (fab_dist_shift),
        .request          (fab_request),
        .access_write     (fab_write),
        .access_kind      (fab_kind),
        .access_high      (fab_high),
        .access_index     (fab_index),
        .access_wdata     (fab_wdata),
        .core_acknowledge (core_acknowledge),
        .core_response    (core_response),
        .core_idle        (core_idle),
        .core_fallback    (core_fallback)
    );

    // ------------------------------------------------------------------------
    // Core side of the register file
    // ------------------------------------------------------------------------
    wire          hold;
    wire          input_empty;
    wire          trellis_idle;
    wire          ring_empty;
    wire          output_busy;
    wire          fallback_event;
    wire          tbl_access;
    wire          tbl_we;
    wire          tbl_range;
    wire [7:0]    tbl_addr;
    wire [63:0]   tbl_wdata;
    wire [63:0]   tbl_rdata;
    wire          eob_we;
    wire [6:0]    eob_addr;
    wire [15:0]   eob_wdata;
    wire [15:0]   eob_rdata;
    wire [19:0]   cfg_threshold;
    wire [15:0]   cfg_bit_cost;
    wire [3:0]    cfg_dist_shift;

    rdoq_core_access u_access (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .fab_hold       (fab_hold),
        .fab_request    (fab_request),
        .fab_write      (fab_write),
        .fab_kind       (fab_kind),
        .fab_high       (fab_high),
        .fab_index      (fab_index),
        .fab_wdata      (fab_wdata),
        .fab_threshold  (fab_threshold),
        .fab_bit_cost   (fab_bit_cost),
        .fab_dist_shift (fab_dist_shift),
        .acknowledge    (core_acknowledge),
        .response       (core_response),
        .idle           (core_idle),
        .fallback_count (core_fallback),
        .hold           (hold),
        .input_empty    (input_empty),
        .trellis_idle   (trellis_idle),
        .ring_empty     (ring_empty),
        .output_busy    (output_busy),
        .fallback_event (fallback_event),
        .tbl_access     (tbl_access),
        .tbl_we         (tbl_we),
        .tbl_range      (tbl_range),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_rdata      (tbl_rdata),
        .eob_we         (eob_we),
        .eob_addr       (eob_addr),
        .eob_wdata      (eob_wdata),
        .eob_rdata      (eob_rdata),
        .cfg_threshold  (cfg_threshold),
        .cfg_bit_cost   (cfg_bit_cost),
        .cfg_dist_shift (cfg_dist_shift)
    );

    // ------------------------------------------------------------------------
    // Input and coefficient buffer
    // ------------------------------------------------------------------------
    wire          hdr_valid;
    wire [1:0]    hdr_wcode;
    wire [1:0]    hdr_hcode;
    wire [1:0]    hdr_class;
    wire          hdr_plane;
    wire [10:0]   hdr_e;
    wire [15:0]   hdr_dc_step;
    wire [15:0]   hdr_ac_step;
    wire          hdr_take;
    wire [8:0]    words_ready;
    wire          rd_en;
    wire [7:0]    rd_addr;
    wire [127:0]  rd_data;
    wire          buf_release;

    rdoq_input u_input (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .hold        (hold),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .coef_first  (coef_first),
        .coef_data   (coef_data),
        .hdr_valid   (hdr_valid),
        .hdr_wcode   (hdr_wcode),
        .hdr_hcode   (hdr_hcode),
        .hdr_class   (hdr_class),
        .hdr_plane   (hdr_plane),
        .hdr_e       (hdr_e),
        .hdr_dc_step (hdr_dc_step),
        .hdr_ac_step (hdr_ac_step),
        .hdr_take    (hdr_take),
        .words_ready (words_ready),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (rd_data),
        .buf_release (buf_release),
        .empty       (input_empty)
    );

    // ------------------------------------------------------------------------
    // Trellis
    // ------------------------------------------------------------------------
    wire          ring_room;
    wire [8:0]    ring_wptr;
    wire          ring_alloc;
    wire [8:0]    alloc_words;
    wire          word_pending;
    wire          fin_pending;
    wire          ring_stall;
    wire          rec_valid;
    wire [9:0]    rec_pos;
    wire [8:0]    rec_base;
    wire [63:0]   rec_data;
    wire          fin_valid;
    wire [8:0]    fin_base;
    wire [8:0]    fin_words;
    wire [3:0]    fin_slot;
    wire [10:0]   fin_eob;
    wire [23:0]   fin_rate;
    wire [31:0]   fin_dist;

    rdoq_trellis #(.SURVIVORS(SURVIVORS)) u_trellis (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .hdr_valid      (hdr_valid),
        .hdr_wcode      (hdr_wcode),
        .hdr_hcode      (hdr_hcode),
        .hdr_class      (hdr_class),
        .hdr_plane      (hdr_plane),
        .hdr_e          (hdr_e),
        .hdr_dc_step    (hdr_dc_step),
        .hdr_ac_step    (hdr_ac_step),
        .hdr_take       (hdr_take),
        .words_ready    (words_ready),
        .rd_en          (rd_en),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data),
        .buf_release    (buf_release),
        .ring_room      (ring_room),
        .ring_wptr      (ring_wptr),
        .ring_alloc     (ring_alloc),
        .alloc_words    (alloc_words),
        .word_pending   (word_pending),
        .fin_pending    (fin_pending),
        .ring_stall     (ring_stall),
        .rec_valid      (rec_valid),
        .rec_pos        (rec_pos),
        .rec_base       (rec_base),
        .rec_data       (rec_data),
        .fin_valid      (fin_valid),
        .fin_base       (fin_base),
        .fin_words      (fin_words),
        .fin_slot       (fin_slot),
        .fin_eob        (fin_eob),
        .fin_rate       (fin_rate),
        .fin_dist       (fin_dist),
        .tbl_access     (tbl_access),
        .tbl_we         (tbl_we),
        .tbl_range      (tbl_range),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_rdata      (tbl_rdata),
        .eob_we         (eob_we),
        .eob_addr       (eob_addr),
        .eob_wdata      (eob_wdata),
        .eob_rdata      (eob_rdata),
        .cfg_threshold  (cfg_threshold),
        .cfg_bit_cost   (cfg_bit_cost),
        .cfg_dist_shift (cfg_dist_shift),
        .fallback_event (fallback_event),
        .idle           (trellis_idle)
    );

    // ------------------------------------------------------------------------
    // Traceback ring
    // ------------------------------------------------------------------------
    wire [1:0]    read_ce;
    wire [7:0]    read_row;
    wire [1:0]    write_ce;
    wire [7:0]    write_row;
    wire [255:0]  write_data;
    wire [255:0]  ring_rdata0;
    wire [255:0]  ring_rdata1;
    wire [1:0]    reader_hold;
    wire          final_ready;
    wire [79:0]   final_fields;
    wire          final_written;
    wire [8:0]    freed_words;

    rdoq_ring_writer #(.SURVIVORS(SURVIVORS)) u_writer (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .rec_valid     (rec_valid),
        .rec_pos       (rec_pos),
        .rec_base      (rec_base),
        .rec_data      (rec_data),
        .fin_valid     (fin_valid),
        .fin_base      (fin_base),
        .fin_words     (fin_words),
        .fin_slot      (fin_slot),
        .fin_eob       (fin_eob),
        .fin_rate      (fin_rate),
        .fin_dist      (fin_dist),
        .word_pending  (word_pending),
        .fin_pending   (fin_pending),
        .ring_stall    (ring_stall),
        .ring_alloc    (ring_alloc),
        .alloc_words   (alloc_words),
        .ring_wptr     (ring_wptr),
        .ring_room     (ring_room),
        .read_ce       (read_ce),
        .freed_words   (freed_words),
        .reader_hold   (reader_hold),
        .final_ready   (final_ready),
        .final_fields  (final_fields),
        .final_written (final_written),
        .write_ce      (write_ce),
        .write_row     (write_row),
        .write_data    (write_data),
        .empty         (ring_empty)
    );

    // The writer uses a macro only in a cycle in which the reader does not
    rdoq_sram_256x256 u_ring0 (
        .clk   (core_clk),
        .ce    (read_ce[0] | write_ce[0]),
        .we    (write_ce[0]),
        .addr  (write_ce[0] ? write_row : read_row),
        .wdata (write_data),
        .rdata (ring_rdata0)
    );

    rdoq_sram_256x256 u_ring1 (
        .clk   (core_clk),
        .ce    (read_ce[1] | write_ce[1]),
        .we    (write_ce[1]),
        .addr  (write_ce[1] ? write_row : read_row),
        .wdata (write_data),
        .rdata (ring_rdata1)
    );

    rdoq_traceback #(.SURVIVORS(SURVIVORS)) u_traceback (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .read_ce       (read_ce),
        .read_row      (read_row),
        .rdata0        (ring_rdata0),
        .rdata1        (ring_rdata1),
        .reader_hold   (reader_hold),
        .final_ready   (final_ready),
        .final_fields  (final_fields),
        .final_written (final_written),
        .freed_words   (freed_words),
        .lvl_valid     (lvl_valid),
        .lvl_ready     (lvl_ready),
        .lvl_first     (lvl_first),
        .lvl_last      (lvl_last),
        .lvl_data      (lvl_data),
        .lvl_eob       (lvl_eob),
        .lvl_rate      (lvl_rate),
        .lvl_dist      (lvl_dist),
        .busy          (output_busy)
    );

endmodule
