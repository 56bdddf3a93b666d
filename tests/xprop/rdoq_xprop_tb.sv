// ----------------------------------------------------------------------------
// rdoq_xprop_tb.sv  Unknown control outputs after reset, four states
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rdoq_xprop_tb;

    localparam real CORE_PERIOD_NS = 1.25;
    localparam real FAB_PERIOD_NS  = 2.5;
    localparam int  SETTLE_CYCLES  = 6;
    localparam int  IDLE_CYCLES    = 200;
    localparam int  REPORT_LIMIT   = 10;
    localparam int  TIMEOUT_NS     = 400000;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg core_clk   = 1'b0;
    reg fab_clk    = 1'b0;
    reg core_rst_n = 1'b0;
    reg fab_rst_n  = 1'b0;

    // The fabric clock starts off the core clock's grid, as the two are
    // asynchronous
    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #0.3;
        forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    end

    // ========================================================================
    // Ports
    // ========================================================================
    reg          coef_valid = 1'b0;
    reg          coef_first = 1'b0;
    reg  [127:0] coef_data  = 128'd0;
    wire         coef_ready;

    wire         lvl_valid;
    reg          lvl_ready  = 1'b0;
    wire         lvl_first;
    wire         lvl_last;
    wire [63:0]  lvl_data;
    wire [10:0]  lvl_eob;
    wire [23:0]  lvl_rate;
    wire [31:0]  lvl_dist;

    reg          ahb_hsel   = 1'b0;
    reg  [15:0]  ahb_haddr  = 16'd0;
    reg  [1:0]   ahb_htrans = 2'd0;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize  = 3'd0;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire         ahb_hready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    wire [15:0]  scan_out;

    // Bus HREADY: the slave's own in its data phase, the default slave's 1
    // otherwise, so that the bench itself feeds no unknown back
    reg data_phase = 1'b0;
    assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

    rdoq u_dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready),
        .coef_first    (coef_first),
        .coef_data     (coef_data),
        .lvl_valid     (lvl_valid),
        .lvl_ready     (lvl_ready),
        .lvl_first     (lvl_first),
        .lvl_last      (lvl_last),
        .lvl_data      (lvl_data),
        .lvl_eob       (lvl_eob),
        .lvl_rate      (lvl_rate),
        .lvl_dist      (lvl_dist),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Unknown-value monitors
    // ========================================================================
    bit core_checking = 1'b0;
    bit fab_checking  = 1'b0;
    int core_checked  = 0;
    int fab_checked   = 0;
    int unknowns      = 0;

    task automatic check_known(input string name, input logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT)
                $error("%t: %s is %b", $realtime, name, value);
        end
    endtask

    // Sampled mid-cycle, where every register output has settled
    always @(negedge core_clk) begin
        if (core_checking) begin
            core_checked++;
            check_known("coef_ready", coef_ready);
            check_known("lvl_valid",  lvl_valid);
            check_known("lvl_first",  lvl_first);
            check_known("lvl_last",   lvl_last);
        end
    end

    always @(negedge fab_clk) begin
        if (fab_checking) begin
            fab_checked++;
            check_known("ahb_hreadyout", ahb_hreadyout);
            check_known("ahb_hresp",     ahb_hresp);
        end
    end

    // ========================================================================
    // Level sink
    // ========================================================================
    reg [15:0] ready_pattern = 16'hACE1;
    wire       ready_feedback;
    int        beats_out     = 0;
    int        blocks_out    = 0;

    assign ready_feedback = ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10];

    // Ready drops in about one cycle of four. A beat counts where valid and
    // the new ready meet, since both hold until the next rising edge.
    always @(negedge core_clk) begin
        ready_pattern = {ready_pattern[14:0], ready_feedback};
        lvl_ready     = core_checking && (ready_pattern[1:0] != 2'b00);
        if (lvl_valid === 1'b1 && lvl_ready) begin
            beats_out++;
            if (lvl_last === 1'b1)
                blocks_out++;
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    // One transfer; everything is driven and sampled at the falling edge
    task automatic ahb_access(input bit write, input [15:0] address, input [2:0] size,
                              input [31:0] wdata, output [31:0] rdata, output bit error);
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = size;
        data_phase = 1'b0;

        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        data_phase = 1'b1;
        while (ahb_hreadyout !== 1'b1)
            @(negedge fab_clk);
        rdata = ahb_hrdata;
        error = ahb_hresp;

        @(negedge fab_clk);
        data_phase = 1'b0;
    endtask

    task automatic ahb_write(input [15:0] address, input [31:0] wdata);
        logic [31:0] rdata;
        bit          error;
        ahb_access(1'b1, address, 3'd2, wdata, rdata, error);
        if (error)
            $fatal(1, "write 0x%04h got ERROR", address);
    endtask

    task automatic ahb_read(input [15:0] address, output [31:0] rdata);
        bit error;
        ahb_access(1'b0, address, 3'd2, 32'd0, rdata, error);
        if (error)
            $fatal(1, "read 0x%04h got ERROR", address);
    endtask

    task automatic ahb_expect_error(input bit write, input [15:0] address, input [2:0] size);
        logic [31:0] rdata;
        bit          error;
        ahb_access(write, address, size, 32'h0000_5A5A, rdata, error);
        if (!error)
            $fatal(1, "access 0x%04h size %0d got OKAY, ERROR expected", address, size);
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================
    task automatic load_configuration();
        logic [31:0] status;
        int          polls;

        ahb_write(16'h0000, 32'd1);
        polls = 0;
        do begin
            ahb_read(16'h0004, status);
            polls++;
            if (polls > 200)
                $fatal(1, "STATUS.IDLE did not rise after HOLD");
        end while (status[0] !== 1'b1);

        ahb_write(16'h0008, 32'd3000);
        ahb_write(16'h000C, 32'd32);
        ahb_write(16'h0010, 32'd2);

        // Table costs rise with the symbol, so that the choice depends on them
        for (int i = 0; i < 256; i++) begin
            ahb_write(16'h1000 + 8 * i, {16'(40 + i % 13), 16'(8 + i % 5)});
            ahb_write(16'h1004 + 8 * i, {16'(120 + i % 7), 16'(80 + i % 11)});
        end
        for (int i = 0; i < 128; i++) begin
            ahb_write(16'h1800 + 8 * i, {16'(30 + i % 3), 16'(20 + i % 9)});
            ahb_write(16'h1804 + 8 * i, {16'(60 + i % 4), 16'(45 + i % 6)});
        end
        for (int j = 0; j < 86; j++)
            ahb_write(16'h1C00 + 4 * j, 32'(16 + (j * 7) % 50));

        ahb_write(16'h0000, 32'd0);
    endtask

    // ========================================================================
    // Coefficient source
    // ========================================================================

    // Called at a falling edge; returns at the falling edge after the transfer
    task automatic send_beat(input bit first, input [127:0] data);
        coef_valid = 1'b1;
        coef_first = first;
        coef_data  = data;
        while (coef_ready !== 1'b1)
            @(negedge core_clk);
        @(negedge core_clk);
        coef_valid = 1'b0;
        coef_first = 1'b0;
    endtask

    task automatic send_block(input [1:0] wcode, input [1:0] hcode, input [1:0] scan_class,
                              input bit plane, input int e, input [15:0] step, input int seed);
        reg [127:0] header;
        reg [127:0] beat;
        int         groups;
        int         position;
        int         coefficient;
        int         level;

        header        = 128'd0;
        header[1:0]   = wcode;
        header[3:2]   = hcode;
        header[5:4]   = scan_class;
        header[6]     = plane;
        header[17:7]  = 11'(e);
        header[33:18] = step;
        header[49:34] = step;
        send_beat(1'b1, header);

        // Groups go last to first
        groups = (e + 3) / 4;
        for (int g = groups - 1; g >= 0; g--) begin
            beat = 128'd0;
            for (int lane = 0; lane < 4; lane++) begin
                position    = 4 * g + lane;
                coefficient = ((position * 37 + seed * 11) % 97) - 40;
                level       = coefficient / int'(step);
                beat[32 * lane +: 18]      = 18'(coefficient);
                beat[32 * lane + 18 +: 14] = 14'(level);
            end
            send_beat(1'b0, beat);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    localparam int BLOCKS = 4;

    initial begin
        logic [31:0] status;

        $timeformat(-9, 2, " ns", 0);

        // Resets end apart, fabric first
        #(20 * CORE_PERIOD_NS);
        fab_rst_n = 1'b1;
        #(7 * CORE_PERIOD_NS);
        core_rst_n = 1'b1;

        fork
            begin
                repeat (SETTLE_CYCLES) @(negedge core_clk);
                core_checking = 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(negedge fab_clk);
                fab_checking = 1'b1;
            end
        join

        // Idle inputs
        repeat (IDLE_CYCLES) @(negedge core_clk);

        // Traffic: loading, bus errors, then blocks with backpressure
        load_configuration();
        ahb_expect_error(1'b0, 16'h0006, 3'd2);
        ahb_expect_error(1'b1, 16'h0008, 3'd1);
        ahb_expect_error(1'b0, 16'h3000, 3'd2);
        ahb_read(16'h0004, status);

        @(negedge core_clk);
        send_block(2'd0, 2'd0, 2'd0, 1'b0, 16, 16'd8, 1);
        send_block(2'd1, 2'd1, 2'd1, 1'b1, 37, 16'd6, 2);
        send_block(2'd0, 2'd0, 2'd0, 1'b0, 0,  16'd8, 3);
        send_block(2'd2, 2'd2, 2'd2, 1'b0, 50, 16'd5, 4);

        wait (blocks_out == BLOCKS);
        repeat (50) @(negedge core_clk);
        ahb_read(16'h0004, status);
        repeat (IDLE_CYCLES) @(negedge core_clk);

        $display("FIGURE core_cycles_checked %0d", core_checked);
        $display("FIGURE fab_cycles_checked %0d", fab_checked);
        $display("FIGURE level_beats %0d", beats_out);
        $display("FIGURE unknown_samples %0d", unknowns);
        if (unknowns != 0)
            $error("XPROP FAIL: %0d unknown samples of control outputs", unknowns);
        else
            $display("XPROP PASS");
        $finish;
    end

    initial begin
        #(TIMEOUT_NS);
        $fatal(1, "XPROP FAIL: time-out at %t, %0d of %0d blocks out", $realtime, blocks_out, BLOCKS);
    end

endmodule
