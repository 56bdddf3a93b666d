// ----------------------------------------------------------------------------
// rdoq_tb.sv  Self-checking top-level testbench of rdoq
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rdoq_tb;

    // ------------------------------------------------------------------------
    // Limits and register map
    // ------------------------------------------------------------------------
    localparam MAX_IN_BEATS    = 16384;
    localparam MAX_OUT_BEATS   = 16384;
    localparam MAX_BLOCKS      = 4096;
    localparam TABLE_LINES     = 1622;
    localparam RANGE_LINE      = 1024;
    localparam EOB_LINE        = 1536;
    localparam EOB_ENTRIES     = 86;
    localparam MAX_TRANSFERS   = 1024;
    localparam AHB_WAIT_LIMIT  = 4000;

    // Allowances of the long_short bound: header, buffer write and the three
    // pipeline cycles ahead of the first step; final word through the ring
    // write register, base and first word reads, look-ups and output register.
    localparam TRELLIS_START_CYCLES = 8;
    localparam TRACEBACK_CYCLES     = 12;

    localparam [15:0] ADDR_CTRL       = 16'h0000;
    localparam [15:0] ADDR_STATUS     = 16'h0004;
    localparam [15:0] ADDR_THRESHOLD  = 16'h0008;
    localparam [15:0] ADDR_BIT_COST   = 16'h000C;
    localparam [15:0] ADDR_DIST_SHIFT = 16'h0010;
    localparam [15:0] ADDR_FALLBACK   = 16'h0014;
    localparam [15:0] ADDR_BASE       = 16'h1000;
    localparam [15:0] ADDR_RANGE      = 16'h1800;
    localparam [15:0] ADDR_EOB        = 16'h1C00;

    localparam [1:0] HTRANS_IDLE   = 2'd0;
    localparam [1:0] HTRANS_BUSY   = 2'd1;
    localparam [1:0] HTRANS_NONSEQ = 2'd2;

    // Expected responses and read checks
    localparam RESP_OKAY   = 0;
    localparam RESP_ERROR  = 1;
    localparam RESP_ANY    = 2;
    localparam READ_NONE   = 0;
    localparam READ_EXACT  = 1;
    localparam READ_STATUS = 2;

    // Actions taken by the AHB master at fixed points of a sequence
    localparam HOOK_NONE                  = 0;
    localparam HOOK_RELEASE_CORE          = 1;
    localparam HOOK_RELEASE_FAB           = 2;
    localparam HOOK_CORE_RESET_ON_ACCEPT  = 3;
    localparam HOOK_CORE_PULSE_ON_ACCEPT  = 4;
    localparam HOOK_FAB_RESET_ON_ACCEPT   = 5;
    localparam HOOK_BOTH_RESETS_ON_ACCEPT = 6;
    localparam HOOK_FAB_PULSE_TIMED       = 7;

    // Outputs of a domain are 0 after this edge of its clock from the fall
    // of its raw reset.  Raw resets pulled low by a hook stay low for the
    // pulse's fabric edges.
    localparam RESET_ASSERT_EDGES = 2;
    localparam RESET_PULSE_EDGES  = 6;

    // Vector file kinds
    localparam FILE_IN     = 0;
    localparam FILE_OUT    = 1;
    localparam FILE_TABLES = 2;
    localparam FILE_CONFIG = 3;
    localparam FILE_COUNTS = 4;
    localparam FILE_BLOCKS = 5;
    localparam FILE_SINGLE = 6;

    // Sink modes
    localparam SINK_READY  = 0;
    localparam SINK_RANDOM = 1;
    localparam SINK_STALL  = 2;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------
    reg            core_clk;
    reg            core_rst_n;
    reg            fab_clk;
    reg            fab_rst_n;

    reg            coef_valid;
    wire           coef_ready;
    reg            coef_first;
    reg  [127:0]   coef_data;

    wire           lvl_valid;
    reg            lvl_ready;
    wire           lvl_first;
    wire           lvl_last;
    wire [63:0]    lvl_data;
    wire [10:0]    lvl_eob;
    wire [23:0]    lvl_rate;
    wire [31:0]    lvl_dist;

    reg            ahb_hsel;
    reg  [15:0]    ahb_haddr;
    reg  [1:0]     ahb_htrans;
    reg            ahb_hwrite;
    reg  [2:0]     ahb_hsize;
    reg  [31:0]    ahb_hwdata;
    wire           ahb_hready;
    wire [31:0]    ahb_hrdata;
    wire           ahb_hreadyout;
    wire           ahb_hresp;

    reg            scan_en;
    reg            scan_mode;
    reg  [15:0]    scan_in;
    wire [15:0]    scan_out;

    rdoq dut (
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
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The fabric clock runs at twice the core period, offset by a fraction of
    // a core period so that no edges of the two clocks coincide.
    real clock_period;

    initial begin
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 1.25;
        core_clk = 1'b0;
        forever #(clock_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        real fabric_period;
        if (!$value$plusargs("period_ns=%f", fabric_period))
            fabric_period = 1.25;
        fabric_period = 2.0 * fabric_period;
        fab_clk = 1'b0;
        #(0.185 * fabric_period);
        forever #(fabric_period / 2.0) fab_clk = ~fab_clk;
    end

    // Edge counters
    int core_cycle;
    int fab_edges;

    initial begin
        core_cycle = 0;
        fab_edges  = 0;
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    always @(posedge fab_clk)
        fab_edges <= fab_edges + 1;

    // ------------------------------------------------------------------------
    // Bench view of the reset synchronizers and CORE_UP
    // ------------------------------------------------------------------------
    // Built as the specification describes them (two flops cleared by the raw
    // reset, two plain flops), so the checks know the cycles in which each
    // domain is held in reset without looking inside the design.
    reg core_catch1, core_catch2, core_stage1, core_stage2;
    reg fab_catch1,  fab_catch2,  fab_stage1,  fab_stage2;
    reg up_catch1,   up_catch2,   up_stage1,   up_stage2;

    initial begin
        {core_catch1, core_catch2, core_stage1, core_stage2} = 4'b0000;
        {fab_catch1,  fab_catch2,  fab_stage1,  fab_stage2}  = 4'b0000;
        {up_catch1,   up_catch2,   up_stage1,   up_stage2}   = 4'b0000;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_catch1 <= 1'b0;
            core_catch2 <= 1'b0;
        end else begin
            core_catch1 <= 1'b1;
            core_catch2 <= core_catch1;
        end
    end

    always @(posedge core_clk) begin
        core_stage1 <= core_catch2;
        core_stage2 <= core_stage1;
    end

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            fab_catch1 <= 1'b0;
            fab_catch2 <= 1'b0;
        end else begin
            fab_catch1 <= 1'b1;
            fab_catch2 <= fab_catch1;
        end
    end

    always @(posedge fab_clk) begin
        fab_stage1 <= fab_catch2;
        fab_stage2 <= fab_stage1;
    end

    always @(posedge fab_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            up_catch1 <= 1'b0;
            up_catch2 <= 1'b0;
        end else begin
            up_catch1 <= 1'b1;
            up_catch2 <= up_catch1;
        end
    end

    always @(posedge fab_clk) begin
        up_stage1 <= up_catch2;
        up_stage2 <= up_stage1;
    end

    // In test mode the raw resets bypass the synchronizers
    wire core_in_reset = scan_mode ? !core_rst_n : !core_stage2;
    wire fab_in_reset  = scan_mode ? !fab_rst_n  : !fab_stage2;
    wire core_up_model = scan_mode ? core_rst_n  : up_stage2;

    // ------------------------------------------------------------------------
    // AHB interconnect
    // ------------------------------------------------------------------------
    // With other slaves on the bus, HREADY follows this slave only after an
    // address phase that selected it, and is 1 otherwise.  A single-slave bus
    // wires HREADY straight from ahb_hreadyout.
    reg bus_data_phase;
    bit bus_single;

    initial begin
        bus_data_phase = 1'b0;
        bus_single     = 1'b0;
    end

    always @(posedge fab_clk)
        if (ahb_hready)
            bus_data_phase <= ahb_hsel;

    assign ahb_hready = (bus_single || bus_data_phase) ? ahb_hreadyout : 1'b1;

    // Data phase of a transfer to this slave, as the master sees it
    reg master_data_phase;

    initial master_data_phase = 1'b0;

    always @(posedge fab_clk)
        if (ahb_hready)
            master_data_phase <= ahb_hsel & ahb_htrans[1];

    // ------------------------------------------------------------------------
    // Vector storage
    // ------------------------------------------------------------------------
    // Load buffers are one bit wider than the data; the extra bit marks lines
    // that the file did not fill.
    reg [131:0] in_file     [0:MAX_IN_BEATS-1];
    reg [135:0] out_file    [0:MAX_OUT_BEATS-1];
    reg [19:0]  table_file  [0:TABLE_LINES];
    reg [35:0]  config_file [0:3];
    reg [35:0]  counts_file [0:2];
    reg [67:0]  blocks_file [0:MAX_BLOCKS];
    reg [35:0]  single_file [0:1];

    // Two banks: the running segment and the next one
    reg [128:0] in_beats    [0:1][0:MAX_IN_BEATS-1];
    reg [132:0] out_beats   [0:1][0:MAX_OUT_BEATS-1];
    reg [15:0]  table_words [0:1][0:TABLE_LINES-1];
    reg [31:0]  config_word [0:1][0:2];
    int         in_count    [0:1];
    int         out_count   [0:1];
    int         block_count [0:1];
    int         positions   [0:1];
    int         fallback    [0:1];
    string      bank_name   [0:1];

    // Framing of the input, as the port frames it
    int         beat_block       [0:1][0:MAX_IN_BEATS-1];
    bit         beat_is_last     [0:1][0:MAX_IN_BEATS-1];
    int         block_header     [0:1][0:MAX_BLOCKS-1];
    int         block_last_beat  [0:1][0:MAX_BLOCKS-1];
    int         block_end        [0:1][0:MAX_BLOCKS-1];
    bit         block_is_32x32   [0:1][0:MAX_BLOCKS-1];
    int         block_out_first  [0:1][0:MAX_BLOCKS-1];
    int         block_out_last   [0:1][0:MAX_BLOCKS-1];

    // ------------------------------------------------------------------------
    // Failure accounting
    // ------------------------------------------------------------------------
    // Error counters; their total decides the verdict
    int  flow_errors;
    int  protocol_errors;
    int  sink_errors;
    int  watchdog_errors;
    bit  run_complete;
    string test_name;

    initial begin
        flow_errors     = 0;
        protocol_errors = 0;
        sink_errors     = 0;
        watchdog_errors = 0;
        run_complete    = 1'b0;
    end

    function automatic int total_errors();
        total_errors = flow_errors + protocol_errors + sink_errors + watchdog_errors;
    endfunction

    task automatic flow_error(input string text);
        flow_errors = flow_errors + 1;
        if (flow_errors <= 40)
            $display("[cycle %0d] ERROR: %s", core_cycle, text);
    endtask

    task automatic protocol_error(input string text);
        protocol_errors = protocol_errors + 1;
        if (protocol_errors <= 40)
            $display("[cycle %0d] ERROR: protocol: %s", core_cycle, text);
    endtask

    // A failed run ends with an error and the verdict as the last line
    final begin
        if (!run_complete || total_errors() != 0) begin
            $error("run %s failed: %0d flow, %0d output, %0d protocol, %0d watchdog errors",
                   test_name, flow_errors, sink_errors, protocol_errors, watchdog_errors);
            $display("BENCH FAIL");
        end
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    int watchdog_limit;

    initial watchdog_limit = 400000;

    always @(posedge core_clk) begin
        if (core_cycle > watchdog_limit && watchdog_errors == 0) begin
            watchdog_errors = 1;
            $display("[cycle %0d] ERROR: watchdog time-out of run %s", core_cycle, test_name);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // A local generator keeps the stimulus equal in every simulator.
    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        next_random = x;
    endfunction

    // ------------------------------------------------------------------------
    // Coefficient source
    // ------------------------------------------------------------------------
    // Control, written by the run
    bit  source_enable;
    int  source_random;
    int  source_request;
    int  source_plan_bank  [0:1];
    int  source_plan_end   [0:1];
    int  source_plan_parts;

    // State, written by the source
    int        source_seen;
    int        source_part;
    int        source_index;
    int        source_gap;
    reg [31:0] source_seed;
    bit        source_done;
    int        first_accept_cycle [0:1];
    int        source_accepted;
    int        source_refused;
    int        source_idle;
    int        in_last_cycle      [0:1][0:MAX_BLOCKS-1];

    initial begin
        source_enable       = 1'b0;
        source_random       = 0;
        source_request      = 0;
        source_plan_parts   = 1;
        source_plan_bank[0] = 0;
        source_plan_bank[1] = 1;
        source_plan_end[0]  = 0;
        source_plan_end[1]  = 0;
        source_seen         = 0;
        source_part         = 0;
        source_index        = 0;
        source_gap          = 0;
        source_seed         = 32'h1f2e3d4c;
        source_done         = 1'b0;
        source_accepted     = 0;
        source_refused      = 0;
        source_idle         = 0;
        coef_valid          = 1'b0;
        coef_first          = 1'b0;
        coef_data           = 128'd0;
    end

    function automatic int source_gap_draw(input [31:0] value);
        int draw;
        draw = value % 1000;
        if (draw < 550)
            source_gap_draw = 0;
        else if (draw < 850)
            source_gap_draw = 1 + (value >> 12) % 3;
        else if (draw < 980)
            source_gap_draw = 4 + (value >> 12) % 21;
        else
            source_gap_draw = 60 + (value >> 12) % 341;
    endfunction

    always @(posedge core_clk) begin : source
        int        part;
        int        index;
        int        bank;
        int        block;
        int        gap;
        bit        accepted;
        reg [31:0] seed;

        if (source_request != source_seen) begin
            source_seen     <= source_request;
            source_part     <= 0;
            source_index    <= 0;
            source_gap      <= 0;
            source_done     <= 1'b0;
            source_accepted <= 0;
            source_refused  <= 0;
            source_idle     <= 0;
            coef_valid      <= 1'b0;
            for (int b = 0; b < 2; b++) begin
                first_accept_cycle[b] = -1;
                for (int k = 0; k < MAX_BLOCKS; k++)
                    in_last_cycle[b][k] = -1;
            end
        end else begin
            part     = source_part;
            index    = source_index;
            gap      = source_gap;
            seed     = source_seed;
            accepted = coef_valid && coef_ready;

            // Accepted beat
            if (coef_valid && !accepted)
                source_refused <= source_refused + 1;
            if (!coef_valid && source_accepted > 0 && index < source_plan_end[part])
                source_idle <= source_idle + 1;
            if (accepted) begin
                source_accepted <= source_accepted + 1;
                bank = source_plan_bank[part];
                if (first_accept_cycle[bank] < 0)
                    first_accept_cycle[bank] = core_cycle;
                block = beat_block[bank][index];
                if (block >= 0 && beat_is_last[bank][index])
                    in_last_cycle[bank][block] = core_cycle;
                index = index + 1;
                if (source_random != 0) begin
                    seed = next_random(seed);
                    gap  = source_gap_draw(seed);
                end
            end

            // Next part of the plan
            if (part == 0 && index >= source_plan_end[0] && source_plan_parts == 2) begin
                part  = 1;
                index = 0;
            end

            // Next beat; a presented beat stays until it is taken
            bank = source_plan_bank[part];
            if (coef_valid && !accepted) begin
                coef_valid <= 1'b1;
            end else if (source_enable && index < source_plan_end[part]) begin
                if (gap > 0) begin
                    gap = gap - 1;
                    coef_valid <= 1'b0;
                end else begin
                    coef_valid <= 1'b1;
                    coef_first <= in_beats[bank][index][128];
                    coef_data  <= in_beats[bank][index][127:0];
                end
            end else begin
                coef_valid <= 1'b0;
            end

            source_done  <= (index >= source_plan_end[part]) && (part == source_plan_parts - 1);
            source_part  <= part;
            source_index <= index;
            source_gap   <= gap;
            source_seed  <= seed;
        end
    end

    // ------------------------------------------------------------------------
    // Level sink and scoreboard
    // ------------------------------------------------------------------------
    // Control, written by the run
    int  sink_mode;
    int  sink_request;
    int  sink_bank;
    int  sink_end;

    // State, written by the sink
    int        sink_seen;
    int        sink_index;
    int        sink_block;
    int        sink_hold;
    reg [31:0] sink_seed;
    int        last_output_cycle;
    int        out_last_cycle [0:1][0:MAX_BLOCKS-1];

    initial begin
        sink_mode         = SINK_READY;
        sink_request      = 0;
        sink_bank         = 0;
        sink_end          = 0;
        sink_seen         = 0;
        sink_index        = 0;
        sink_block        = 0;
        sink_hold         = 0;
        sink_seed         = 32'h7a3c9e15;
        last_output_cycle = -1;
        lvl_ready         = 1'b0;
    end

    function automatic string field_differences(input [132:0] expected, input [132:0] got);
        string text;
        text = "";
        if (expected[132] !== got[132])
            text = {text, $sformatf(" first %0b/%0b", expected[132], got[132])};
        if (expected[131] !== got[131])
            text = {text, $sformatf(" last %0b/%0b", expected[131], got[131])};
        if (expected[130:120] !== got[130:120])
            text = {text, $sformatf(" eob %0d/%0d", expected[130:120], got[130:120])};
        if (expected[119:96] !== got[119:96])
            text = {text, $sformatf(" rate %0d/%0d", expected[119:96], got[119:96])};
        if (expected[95:64] !== got[95:64])
            text = {text, $sformatf(" dist %0d/%0d", expected[95:64], got[95:64])};
        if (expected[63:0] !== got[63:0])
            text = {text, $sformatf(" data %h/%h", expected[63:0], got[63:0])};
        field_differences = text;
    endfunction

    // Set at the assertion bound of the first core reset (see below)
    bit         core_checks_on;

    always @(posedge core_clk) begin : sink
        reg [132:0] expected;
        reg [132:0] got;
        reg [31:0]  seed;
        int         hold;
        bit         ready;
        int         draw;
        int         beat_in_block;

        if (sink_request != sink_seen) begin
            sink_seen  <= sink_request;
            sink_index <= 0;
            sink_block <= 0;
            for (int k = 0; k < MAX_BLOCKS; k++)
                out_last_cycle[sink_bank][k] = -1;
        end else if (core_checks_on && lvl_valid && lvl_ready) begin
            got = {lvl_first, lvl_last, lvl_eob, lvl_rate, lvl_dist, lvl_data};
            if (sink_index >= sink_end) begin
                sink_errors <= sink_errors + 1;
                if (sink_errors < 12)
                    $display("[cycle %0d] ERROR: output beat beyond the %0d expected beats of %s: %h",
                             core_cycle, sink_end, bank_name[sink_bank], got);
            end else begin
                expected = out_beats[sink_bank][sink_index];
                beat_in_block = sink_index - block_out_first[sink_bank][sink_block];
                if (got !== expected) begin
                    sink_errors <= sink_errors + 1;
                    if (sink_errors < 12)
                        $display("[cycle %0d] ERROR: mismatch in %s, beat %0d (block %0d, beat %0d of it), expected/got:%s",
                                 core_cycle, bank_name[sink_bank], sink_index, sink_block, beat_in_block,
                                 field_differences(expected, got));
                end
                if (expected[131]) begin
                    out_last_cycle[sink_bank][sink_block] = core_cycle;
                    sink_block <= sink_block + 1;
                end
                sink_index <= sink_index + 1;
                last_output_cycle <= core_cycle;
            end
        end

        // Ready pattern for the next cycle
        seed = sink_seed;
        hold = sink_hold;
        ready = lvl_ready;
        case (sink_mode)
            SINK_READY: ready = 1'b1;
            SINK_STALL: ready = 1'b0;
            default: begin
                if (hold > 0) begin
                    hold = hold - 1;
                end else begin
                    seed = next_random(seed);
                    draw = seed % 100;
                    if (draw < 60) begin
                        ready = 1'b1;
                        hold  = (seed >> 10) % 24;
                    end else if (draw < 93) begin
                        ready = 1'b0;
                        hold  = (seed >> 10) % 6;
                    end else begin
                        ready = 1'b0;
                        hold  = 100 + (seed >> 10) % 800;
                    end
                end
            end
        endcase
        lvl_ready <= ready;
        sink_hold <= hold;
        sink_seed <= seed;
    end

    // ------------------------------------------------------------------------
    // Core-side protocol checks
    // ------------------------------------------------------------------------
    reg         previous_valid;
    reg         previous_ready;
    reg [132:0] previous_beat;
    bit         fab_checks_on;

    initial begin
        previous_valid = 1'b0;
        previous_ready = 1'b0;
        previous_beat  = 133'd0;
        core_checks_on = 1'b0;
        fab_checks_on  = 1'b0;
    end

    // Reset assertion bound
    // Edges of each clock are counted from the fall of its raw reset.  From
    // the bound on the domain's outputs must be 0, and the checks of a domain
    // start at its first bound, since a random start leaves them open before.
    int core_fall_edges;
    int fab_fall_edges;

    initial begin
        core_fall_edges = 0;
        fab_fall_edges  = 0;
    end

    always @(negedge core_rst_n)
        core_fall_edges = 0;

    always @(negedge fab_rst_n)
        fab_fall_edges = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n && core_fall_edges < RESET_ASSERT_EDGES) begin
            core_fall_edges <= core_fall_edges + 1;
            if (core_fall_edges + 1 == RESET_ASSERT_EDGES)
                core_checks_on <= 1'b1;
        end
    end

    always @(posedge fab_clk) begin
        if (!fab_rst_n && fab_fall_edges < RESET_ASSERT_EDGES) begin
            fab_fall_edges <= fab_fall_edges + 1;
            if (fab_fall_edges + 1 == RESET_ASSERT_EDGES)
                fab_checks_on <= 1'b1;
        end
    end

    always @(posedge core_clk)
        if (core_checks_on && !core_rst_n && core_fall_edges >= RESET_ASSERT_EDGES)
            assert (coef_ready === 1'b0 && lvl_valid === 1'b0)
                else protocol_error($sformatf("coef_ready %b, lvl_valid %b after core_clk edge %0d from the core_rst_n fall",
                                              coef_ready, lvl_valid, RESET_ASSERT_EDGES));

    always @(posedge fab_clk)
        if (fab_checks_on && !fab_rst_n && fab_fall_edges >= RESET_ASSERT_EDGES)
            assert (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
                else protocol_error($sformatf("ahb_hreadyout %b, ahb_hresp %b after fab_clk edge %0d from the fab_rst_n fall",
                                              ahb_hreadyout, ahb_hresp, RESET_ASSERT_EDGES));

    always @(posedge core_clk) begin : core_protocol
        reg [132:0] beat;
        beat = {lvl_first, lvl_last, lvl_eob, lvl_rate, lvl_dist, lvl_data};
        if (core_checks_on) begin
            assert (!$isunknown({coef_ready, lvl_valid}))
                else protocol_error($sformatf("coef_ready %b or lvl_valid %b unknown", coef_ready, lvl_valid));
            if (lvl_valid === 1'b1)
                assert (!$isunknown({lvl_first, lvl_last, lvl_eob}))
                    else protocol_error("lvl_first, lvl_last or lvl_eob unknown while lvl_valid");
            if (core_in_reset) begin
                assert (coef_ready === 1'b0)
                    else protocol_error("coef_ready high while the core is in reset");
                assert (lvl_valid === 1'b0)
                    else protocol_error("lvl_valid high while the core is in reset");
            end else if (previous_valid && !previous_ready && core_rst_n) begin
                assert (lvl_valid === 1'b1 && beat === previous_beat)
                    else protocol_error($sformatf("level beat changed or withdrawn while not taken: %h then %b %h",
                                                  previous_beat, lvl_valid, beat));
            end
        end
        previous_valid <= (lvl_valid === 1'b1);
        previous_ready <= lvl_ready;
        previous_beat  <= beat;
    end

    // First coef_ready after each core reset, for the log
    int core_release_cycle;
    int ready_after_release;

    initial begin
        core_release_cycle  = -1;
        ready_after_release = -1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_release_cycle  <= -1;
            ready_after_release <= -1;
        end else begin
            if (core_release_cycle < 0)
                core_release_cycle <= core_cycle;
            if (ready_after_release < 0 && coef_ready === 1'b1)
                ready_after_release <= core_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // AHB protocol checks
    // ------------------------------------------------------------------------
    reg previous_hreadyout;
    reg previous_hresp;

    initial begin
        previous_hreadyout = 1'b1;
        previous_hresp     = 1'b0;
    end

    // Wait states and ERROR are judged against the master's data phase, so
    // that a response with no transfer of the master behind it fails.
    always @(posedge fab_clk) begin : ahb_protocol
        if (fab_checks_on) begin
            assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
                else protocol_error($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
            if (fab_in_reset) begin
                assert (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
                    else protocol_error("ahb_hreadyout or ahb_hresp high while the fabric side is in reset");
            end else if (master_data_phase) begin
                if (previous_hresp && !previous_hreadyout)
                    assert (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
                        else protocol_error("ERROR response not completed in its second cycle");
                if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
                    assert (previous_hresp && !previous_hreadyout)
                        else protocol_error("ERROR response without its first cycle");
            end else begin
                assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
                    else protocol_error($sformatf("ahb_hreadyout %b, ahb_hresp %b with no data phase of the master open",
                                                  ahb_hreadyout, ahb_hresp));
            end
        end
        previous_hreadyout <= (ahb_hreadyout === 1'b1) || !master_data_phase;
        previous_hresp     <= (ahb_hresp === 1'b1) && master_data_phase;
    end

    // ------------------------------------------------------------------------
    // Design probes
    // ------------------------------------------------------------------------
    // The throughput check and the crossing monitor read signals inside the
    // design.  Only an RTL build that defines RDOQ_TB_PROBES has them, as
    // tb/run_bench.sh does; a netlist has no such names.  The runs that need
    // them fail in a build without them.
`ifdef RDOQ_TB_PROBES
    localparam bit PROBES = 1'b1;
`else
    localparam bit PROBES = 1'b0;
`endif

    // Trellis block starts
    // A block starts in the cycle in which the walker consumes its header and
    // starts its initial step.  stream_start clears the list.
    int        start_count;
    int        start_cycle [0:MAX_BLOCKS-1];
    bit        start_unknown;

    initial begin
        start_count   = 0;
        start_unknown = 1'b0;
    end

`ifdef RDOQ_TB_PROBES
    always @(posedge core_clk) begin
        if (core_checks_on && !core_in_reset) begin
            if ($isunknown(dut.u_trellis.header_consume)) begin
                start_unknown = 1'b1;
            end else if (dut.u_trellis.header_consume) begin
                if (start_count < MAX_BLOCKS)
                    start_cycle[start_count] = core_cycle;
                start_count = start_count + 1;
            end
        end
    end
`endif

    // Fabric-to-core crossing monitor
    // The core loads the access word and its fields from the AHB slave's
    // outputs on the rising edge of the synchronized request, and copies the
    // configuration when it sees HOLD fall.  These signals are held static
    // while they cross (interface section 7): each must have been unchanged
    // for two core_clk periods before the core edge that samples it.
    real       wdata_changed;
    real       write_changed;
    real       kind_changed;
    real       high_changed;
    real       index_changed;
    real       threshold_changed;
    real       bit_cost_changed;
    real       dist_shift_changed;
    int        access_loads;
    int        config_copies;
    real       config_margin;

    initial begin
        wdata_changed      = -1.0e9;
        write_changed      = -1.0e9;
        kind_changed       = -1.0e9;
        high_changed       = -1.0e9;
        index_changed      = -1.0e9;
        threshold_changed  = -1.0e9;
        bit_cost_changed   = -1.0e9;
        dist_shift_changed = -1.0e9;
        access_loads       = 0;
        config_copies      = 0;
        config_margin      = 0.0;
    end

    task automatic check_static(input string name, input real changed, input string load);
        if ($realtime - changed < 2.0 * clock_period)
            flow_error($sformatf("crossing: %s changed at %0.3f ns, %0.3f ns before the %s at the core_clk edge at %0.3f ns, less than two core_clk periods (%0.3f ns)",
                                 name, changed, $realtime - changed, load, $realtime, 2.0 * clock_period));
    endtask

`ifdef RDOQ_TB_PROBES
    // Event waits in processes of their own: the simulator takes an always
    // block with a sensitivity list but no edge as combinational logic and
    // would not run it on a change.
    initial forever begin @(dut.u_ahb.access_wdata); wdata_changed      = $realtime; end
    initial forever begin @(dut.u_ahb.access_write); write_changed      = $realtime; end
    initial forever begin @(dut.u_ahb.access_kind);  kind_changed       = $realtime; end
    initial forever begin @(dut.u_ahb.access_high);  high_changed       = $realtime; end
    initial forever begin @(dut.u_ahb.access_index); index_changed      = $realtime; end
    initial forever begin @(dut.u_ahb.threshold);    threshold_changed  = $realtime; end
    initial forever begin @(dut.u_ahb.bit_cost);     bit_cost_changed   = $realtime; end
    initial forever begin @(dut.u_ahb.dist_shift);   dist_shift_changed = $realtime; end

    always @(posedge core_clk) begin : crossing
        real latest;
        if (core_checks_on && dut.u_access.start === 1'b1) begin
            access_loads = access_loads + 1;
            check_static("u_ahb.access_wdata", wdata_changed, "access register load");
            check_static("u_ahb.access_write", write_changed, "access register load");
            check_static("u_ahb.access_kind",  kind_changed,  "access register load");
            check_static("u_ahb.access_high",  high_changed,  "access register load");
            check_static("u_ahb.access_index", index_changed, "access register load");
        end
        if (core_checks_on && dut.u_access.hold_fall === 1'b1) begin
            config_copies = config_copies + 1;
            latest = threshold_changed;
            if (bit_cost_changed > latest)
                latest = bit_cost_changed;
            if (dist_shift_changed > latest)
                latest = dist_shift_changed;
            config_margin = $realtime - latest;
            check_static("u_ahb.threshold",  threshold_changed,  "configuration copy");
            check_static("u_ahb.bit_cost",   bit_cost_changed,   "configuration copy");
            check_static("u_ahb.dist_shift", dist_shift_changed, "configuration copy");
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Vector loading
    // ------------------------------------------------------------------------
    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle != 0)
            $fclose(handle);
        file_exists = (handle != 0);
    endfunction

    // Reads a file into the first lines of a buffer, then checks the line count
    task automatic load_words(input string path, input int lines, input int kind);
        int filled;
        if (!file_exists(path)) begin
            flow_error($sformatf("missing vector file %s", path));
        end else begin
            case (kind)
                FILE_IN: begin
                    for (int i = 0; i <= lines && i < MAX_IN_BEATS; i++)
                        in_file[i] = {4'b1000, 128'd0};
                    $readmemh(path, in_file);
                    filled = 0;
                    for (int i = 0; i < lines; i++)
                        if (in_file[i][131] == 1'b0)
                            filled++;
                    if (filled != lines || (lines < MAX_IN_BEATS && in_file[lines][131] == 1'b0))
                        flow_error($sformatf("%s does not hold exactly %0d lines", path, lines));
                end
                FILE_OUT: begin
                    for (int i = 0; i <= lines && i < MAX_OUT_BEATS; i++)
                        out_file[i] = {8'b10000000, 128'd0};
                    $readmemh(path, out_file);
                    filled = 0;
                    for (int i = 0; i < lines; i++)
                        if (out_file[i][135] == 1'b0)
                            filled++;
                    if (filled != lines || (lines < MAX_OUT_BEATS && out_file[lines][135] == 1'b0))
                        flow_error($sformatf("%s does not hold exactly %0d lines", path, lines));
                end
                FILE_TABLES: begin
                    for (int i = 0; i <= TABLE_LINES; i++)
                        table_file[i] = 20'h80000;
                    $readmemh(path, table_file);
                    for (int i = 0; i < TABLE_LINES; i++)
                        if (table_file[i][19])
                            flow_error($sformatf("%s: line %0d missing", path, i));
                    if (!table_file[TABLE_LINES][19])
                        flow_error($sformatf("%s: more than %0d lines", path, TABLE_LINES));
                end
                FILE_CONFIG: begin
                    for (int i = 0; i <= 3; i++)
                        config_file[i] = 36'h800000000;
                    $readmemh(path, config_file);
                    if (config_file[2][35] || !config_file[3][35])
                        flow_error($sformatf("%s does not hold 3 lines", path));
                end
                FILE_COUNTS: begin
                    for (int i = 0; i <= 2; i++)
                        counts_file[i] = 36'h800000000;
                    $readmemh(path, counts_file);
                    if (counts_file[1][35] || !counts_file[2][35])
                        flow_error($sformatf("%s does not hold 2 lines", path));
                end
                FILE_BLOCKS: begin
                    for (int i = 0; i <= lines && i <= MAX_BLOCKS; i++)
                        blocks_file[i] = {4'b1000, 64'd0};
                    $readmemh(path, blocks_file);
                    filled = 0;
                    for (int i = 0; i < lines; i++)
                        if (blocks_file[i][67] == 1'b0)
                            filled++;
                    if (filled != lines || (lines < MAX_BLOCKS && blocks_file[lines][67] == 1'b0))
                        flow_error($sformatf("%s does not hold exactly %0d lines", path, lines));
                end
                default: begin
                    for (int i = 0; i <= 1; i++)
                        single_file[i] = 36'h800000000;
                    $readmemh(path, single_file);
                    if (single_file[0][35] || !single_file[1][35])
                        flow_error($sformatf("%s does not hold 1 line", path));
                end
            endcase
        end
    endtask

    // Frames the input beats as the port does and checks the block list
    task automatic frame_segment(input int bank, input string folder);
        int         remaining;
        int         block;
        int         out_block;
        int         end_of_block;
        int         area;
        int         fallback_sum;
        reg [128:0] beat;
        reg [132:0] level_beat;

        remaining = 0;
        block     = 0;
        positions[bank] = 0;
        for (int i = 0; i < in_count[bank]; i++) begin
            beat = in_beats[bank][i];
            beat_block[bank][i]   = -1;
            beat_is_last[bank][i] = 1'b0;
            if (remaining == 0) begin
                if (beat[128] && block < MAX_BLOCKS) begin
                    area = (4 << beat[1:0]) * (4 << beat[3:2]);
                    end_of_block = beat[17:7];
                    if (end_of_block > area)
                        end_of_block = area;
                    block_header[bank][block]   = i;
                    block_end[bank][block]      = end_of_block;
                    block_is_32x32[bank][block] = (beat[1:0] == 2'd3) && (beat[3:2] == 2'd3);
                    positions[bank] += end_of_block + 2;
                    beat_block[bank][i] = block;
                    remaining = (end_of_block + 3) / 4;
                    if (remaining == 0) begin
                        beat_is_last[bank][i]        = 1'b1;
                        block_last_beat[bank][block] = i;
                        block = block + 1;
                    end
                end
            end else begin
                beat_block[bank][i] = block;
                remaining = remaining - 1;
                if (remaining == 0) begin
                    beat_is_last[bank][i]        = 1'b1;
                    block_last_beat[bank][block] = i;
                    block = block + 1;
                end
            end
        end
        if (remaining != 0)
            flow_error($sformatf("%s/in.hex ends inside a block", folder));
        block_count[bank] = block;

        // Output blocks from the first and last flags
        out_block = 0;
        for (int i = 0; i < out_count[bank]; i++) begin
            level_beat = out_beats[bank][i];
            if (level_beat[132] && out_block < MAX_BLOCKS)
                block_out_first[bank][out_block] = i;
            if (level_beat[131]) begin
                if (out_block < MAX_BLOCKS)
                    block_out_last[bank][out_block] = i;
                out_block = out_block + 1;
            end
        end
        if (out_block != block) begin
            flow_error($sformatf("%s: %0d input blocks but %0d output blocks", folder, block, out_block));
            if (out_block < block)
                block_count[bank] = out_block;
        end

        // Cross-check with blocks.hex; it also gives the fallback steps
        fallback_sum = 0;
        load_words({folder, "/blocks.hex"}, block, FILE_BLOCKS);
        for (int k = 0; k < block && k < MAX_BLOCKS; k++) begin
            if (blocks_file[k][10:0] != block_end[bank][k])
                flow_error($sformatf("%s: block %0d has e = %0d in blocks.hex, %0d from its header",
                                     folder, k, blocks_file[k][10:0], block_end[bank][k]));
            if (k < out_block && blocks_file[k][39:31] != block_out_last[bank][k] - block_out_first[bank][k] + 1)
                flow_error($sformatf("%s: block %0d output beat count differs between blocks.hex and out.hex",
                                     folder, k));
            fallback_sum += blocks_file[k][58:48];
        end
        fallback[bank] = fallback_sum;
        if (file_exists({folder, "/fallback.hex"})) begin
            load_words({folder, "/fallback.hex"}, 1, FILE_SINGLE);
            fallback[bank] = single_file[0][31:0];
            if (fallback[bank] != fallback_sum)
                flow_error($sformatf("%s: fallback.hex says %0d, blocks.hex sums to %0d",
                                     folder, fallback[bank], fallback_sum));
        end
    endtask

    task automatic load_segment(input int bank, input string folder);
        bank_name[bank] = folder;
        load_words({folder, "/counts.hex"}, 2, FILE_COUNTS);
        in_count[bank]  = counts_file[0][31:0];
        out_count[bank] = counts_file[1][31:0];
        if (in_count[bank] > MAX_IN_BEATS || out_count[bank] > MAX_OUT_BEATS) begin
            flow_error($sformatf("%s: %0d input and %0d output beats exceed the bench's %0d and %0d",
                                 folder, in_count[bank], out_count[bank], MAX_IN_BEATS, MAX_OUT_BEATS));
            if (in_count[bank] > MAX_IN_BEATS)
                in_count[bank] = MAX_IN_BEATS;
            if (out_count[bank] > MAX_OUT_BEATS)
                out_count[bank] = MAX_OUT_BEATS;
        end

        load_words({folder, "/config.hex"}, 3, FILE_CONFIG);
        for (int i = 0; i < 3; i++)
            config_word[bank][i] = config_file[i][31:0];

        load_words({folder, "/tables.hex"}, TABLE_LINES, FILE_TABLES);
        for (int i = 0; i < TABLE_LINES; i++)
            table_words[bank][i] = table_file[i][15:0];

        load_words({folder, "/in.hex"}, in_count[bank], FILE_IN);
        for (int i = 0; i < in_count[bank]; i++)
            in_beats[bank][i] = in_file[i][128:0];

        load_words({folder, "/out.hex"}, out_count[bank], FILE_OUT);
        for (int i = 0; i < out_count[bank]; i++)
            out_beats[bank][i] = out_file[i][132:0];

        frame_segment(bank, folder);
        $display("%s: %0d blocks, %0d positions, %0d input beats, %0d output beats, %0d fallback steps",
                 folder, block_count[bank], positions[bank], in_count[bank], out_count[bank], fallback[bank]);
    endtask

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------
    real drive_delay;

    initial drive_delay = 0.25;

    // Timed fabric reset pulse of HOOK_FAB_PULSE_TIMED: fab_rst_n falls
    // timed_fall_ns after the edge that samples the address phase of transfer
    // timed_index, later than drive_delay, and stays low for timed_low_ns.
    // timed_edge_time is the time of that edge.
    int  timed_index;
    real timed_fall_ns;
    real timed_low_ns;
    real timed_edge_time;

    initial begin
        timed_index     = 0;
        timed_fall_ns   = 1.0;
        timed_low_ns    = 3.0;
        timed_edge_time = 0.0;
    end

    // A sequence of transfers is issued back to back; each address phase is
    // presented while the previous transfer is in its data phase.
    int        transfer_count;
    bit        transfer_select  [0:MAX_TRANSFERS-1];
    reg [1:0]  transfer_trans   [0:MAX_TRANSFERS-1];
    bit        transfer_write   [0:MAX_TRANSFERS-1];
    reg [15:0] transfer_address [0:MAX_TRANSFERS-1];
    reg [2:0]  transfer_size    [0:MAX_TRANSFERS-1];
    reg [31:0] transfer_wdata   [0:MAX_TRANSFERS-1];
    int        transfer_expect  [0:MAX_TRANSFERS-1];
    int        transfer_check   [0:MAX_TRANSFERS-1];
    reg [31:0] transfer_value   [0:MAX_TRANSFERS-1];
    reg [31:0] transfer_mask    [0:MAX_TRANSFERS-1];
    reg [31:0] transfer_rdata   [0:MAX_TRANSFERS-1];
    bit        transfer_error   [0:MAX_TRANSFERS-1];
    int        transfer_waits   [0:MAX_TRANSFERS-1];
    int        transfer_edge    [0:MAX_TRANSFERS-1];
    bit        transfer_up_addr [0:MAX_TRANSFERS-1];
    bit        transfer_up_data [0:MAX_TRANSFERS-1];

    initial begin
        transfer_count = 0;
        ahb_hsel       = 1'b0;
        ahb_haddr      = 16'd0;
        ahb_htrans     = HTRANS_IDLE;
        ahb_hwrite     = 1'b0;
        ahb_hsize      = 3'd2;
        ahb_hwdata     = 32'd0;
    end

    task automatic transfer_clear();
        transfer_count = 0;
    endtask

    task automatic transfer_add(input bit select, input [1:0] trans, input bit write, input [15:0] address,
                                input [2:0] size, input [31:0] wdata, input int expect_response,
                                input int check, input [31:0] value, input [31:0] mask);
        if (transfer_count >= MAX_TRANSFERS) begin
            flow_error("too many AHB transfers in one sequence");
        end else begin
            transfer_select[transfer_count]  = select;
            transfer_trans[transfer_count]   = trans;
            transfer_write[transfer_count]   = write;
            transfer_address[transfer_count] = address;
            transfer_size[transfer_count]    = size;
            transfer_wdata[transfer_count]   = wdata;
            transfer_expect[transfer_count]  = expect_response;
            transfer_check[transfer_count]   = check;
            transfer_value[transfer_count]   = value;
            transfer_mask[transfer_count]    = mask;
            transfer_count = transfer_count + 1;
        end
    endtask

    // Word write and read
    task automatic add_write(input [15:0] address, input [31:0] wdata, input int expect_response);
        transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, wdata, expect_response, READ_NONE, 32'd0, 32'd0);
    endtask

    task automatic add_read(input [15:0] address, input int expect_response, input [31:0] value, input [31:0] mask);
        transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, 32'd0, expect_response,
                     (expect_response == RESP_OKAY && mask != 32'd0) ? READ_EXACT : READ_NONE, value, mask);
    endtask

    // STATUS read; CORE_UP is compared with the bench's model
    task automatic add_status_read(input int idle_expected);
        transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0, RESP_OKAY, READ_STATUS,
                     (idle_expected == 1) ? 32'd1 : 32'd0,
                     (idle_expected == 0 || idle_expected == 1) ? 32'hFFFFFFFD : 32'hFFFFFFFC);
    endtask

    task automatic ahb_present(input int index);
        if (index < transfer_count) begin
            ahb_hsel   = transfer_select[index];
            ahb_htrans = transfer_trans[index];
            ahb_hwrite = transfer_write[index];
            ahb_haddr  = transfer_address[index];
            ahb_hsize  = transfer_size[index];
        end else begin
            ahb_hsel   = 1'b0;
            ahb_htrans = HTRANS_IDLE;
            ahb_hwrite = 1'b0;
            ahb_haddr  = 16'd0;
            ahb_hsize  = 3'd2;
        end
    endtask

    function automatic string response_name(input bit error);
        string name;
        name = "OKAY";
        if (error)
            name = "ERROR";
        response_name = name;
    endfunction

    function automatic string transfer_text(input int index);
        string direction;
        direction = "read";
        if (transfer_write[index])
            direction = "write";
        transfer_text = $sformatf("AHB %s 0x%04h (htrans %0d, hsize %0d, hsel %0b)",
                                  direction, transfer_address[index],
                                  transfer_trans[index], transfer_size[index], transfer_select[index]);
    endfunction

    // Raw resets low now and high again after a few fabric edges, the fabric
    // one first
    task automatic pulse_resets(input bit core, input bit fabric);
        if (core)
            core_rst_n = 1'b0;
        if (fabric)
            fab_rst_n = 1'b0;
        fork
            begin
                repeat (RESET_PULSE_EDGES) @(posedge fab_clk);
                #(drive_delay);
                if (fabric)
                    fab_rst_n = 1'b1;
                @(posedge core_clk);
                #(drive_delay);
                if (core)
                    core_rst_n = 1'b1;
            end
        join_none
    endtask

    // Outputs are sampled at the clock edge and inputs change a short delay
    // after it.  Verilator lets a design flop see a non-blocking assignment
    // that a timed process makes at the same edge, so none is made there.
    task automatic ahb_execute(input int hook);
        int address_index;
        int data_index;
        int waits;
        int start_edge;
        bit stuck;
        bit accepted;
        reg [31:0] status_value;

        address_index = 0;
        data_index    = -1;
        waits         = 0;
        stuck         = 1'b0;

        @(posedge fab_clk);
        start_edge = fab_edges;
        #(drive_delay);
        if (hook == HOOK_RELEASE_CORE)
            core_rst_n = 1'b1;
        if (hook == HOOK_RELEASE_FAB)
            fab_rst_n = 1'b1;
        ahb_present(0);

        while ((address_index < transfer_count || data_index >= 0) && !stuck) begin
            @(posedge fab_clk);
            accepted = 1'b0;
            if (ahb_hready) begin
                if (data_index >= 0) begin
                    transfer_rdata[data_index]   = ahb_hrdata;
                    transfer_error[data_index]   = ahb_hresp;
                    transfer_waits[data_index]   = waits;
                    transfer_up_data[data_index] = core_up_model;
                end
                if (address_index < transfer_count) begin
                    transfer_edge[address_index]    = fab_edges - start_edge;
                    transfer_up_addr[address_index] = core_up_model;
                    accepted = 1'b1;
                end else begin
                    data_index = -1;
                end
                waits = 0;
            end else begin
                waits = waits + 1;
                if (waits > AHB_WAIT_LIMIT) begin
                    flow_error($sformatf("%s: no response after %0d wait cycles", transfer_text(data_index), waits));
                    stuck = 1'b1;
                end
            end

            #(drive_delay);
            if (accepted) begin
                if (hook == HOOK_CORE_RESET_ON_ACCEPT && address_index == 0)
                    core_rst_n = 1'b0;

                // A raw reset about one core period long: the internal reset
                // covers the request's arrival and ends while it is still high.
                if (hook == HOOK_CORE_PULSE_ON_ACCEPT && address_index == 0) begin
                    core_rst_n = 1'b0;
                    fork
                        begin
                            @(posedge core_clk);
                            #(drive_delay);
                            core_rst_n = 1'b1;
                        end
                    join_none
                end
                if (hook == HOOK_FAB_RESET_ON_ACCEPT && address_index == 0)
                    pulse_resets(1'b0, 1'b1);
                if (hook == HOOK_BOTH_RESETS_ON_ACCEPT && address_index == 0)
                    pulse_resets(1'b1, 1'b1);
                if (hook == HOOK_FAB_PULSE_TIMED && address_index == timed_index) begin
                    timed_edge_time = $realtime - drive_delay;
                    fork
                        begin
                            #(timed_fall_ns - drive_delay);
                            fab_rst_n = 1'b0;
                            #(timed_low_ns);
                            fab_rst_n = 1'b1;
                        end
                    join_none
                end
                ahb_hwdata    = transfer_write[address_index] ? transfer_wdata[address_index] : 32'd0;
                data_index    = address_index;
                address_index = address_index + 1;
                ahb_present(address_index);
            end
        end
        ahb_present(transfer_count);

        // Responses and read data
        if (!stuck) begin
            for (int i = 0; i < transfer_count; i++) begin
                if (!transfer_select[i] || transfer_trans[i] != HTRANS_NONSEQ) begin
                    if (transfer_select[i] && (transfer_error[i] || transfer_waits[i] != 0))
                        flow_error($sformatf("%s: IDLE or BUSY transfer not answered by a zero-wait OKAY", transfer_text(i)));
                end else if (transfer_expect[i] != RESP_ANY && transfer_error[i] != (transfer_expect[i] == RESP_ERROR)) begin
                    flow_error($sformatf("%s: expected %s, got %s", transfer_text(i),
                                         response_name(transfer_expect[i] == RESP_ERROR),
                                         response_name(transfer_error[i])));
                end else if (!transfer_error[i] && transfer_check[i] == READ_EXACT) begin
                    if ((transfer_rdata[i] & transfer_mask[i]) !== (transfer_value[i] & transfer_mask[i]))
                        flow_error($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", transfer_text(i),
                                             transfer_rdata[i], transfer_value[i], transfer_mask[i]));
                end else if (!transfer_error[i] && transfer_check[i] == READ_STATUS) begin
                    status_value = transfer_rdata[i];
                    if ((status_value & transfer_mask[i]) !== (transfer_value[i] & transfer_mask[i]))
                        flow_error($sformatf("%s: STATUS 0x%08h, expected IDLE %0d and reserved bits 0", transfer_text(i),
                                             status_value, transfer_value[i][0]));
                    if (status_value[1] !== transfer_up_addr[i] && status_value[1] !== transfer_up_data[i])
                        flow_error($sformatf("%s at fabric edge %0d of its sequence: STATUS.CORE_UP %b, while CORE_UP is %b in the address phase and %b in the data phase",
                                             transfer_text(i), transfer_edge[i], status_value[1],
                                             transfer_up_addr[i], transfer_up_data[i]));
                end
            end
        end
    endtask

    // Single transfers
    task automatic ahb_write(input [15:0] address, input [31:0] wdata, input int expect_response);
        transfer_clear();
        add_write(address, wdata, expect_response);
        ahb_execute(HOOK_NONE);
    endtask

    task automatic ahb_read_check(input [15:0] address, input int expect_response, input [31:0] value, input [31:0] mask);
        transfer_clear();
        add_read(address, expect_response, value, mask);
        ahb_execute(HOOK_NONE);
    endtask

    task automatic ahb_read(input [15:0] address, output [31:0] value, output bit error);
        transfer_clear();
        add_read(address, RESP_ANY, 32'd0, 32'd0);
        ahb_execute(HOOK_NONE);
        value = transfer_rdata[0];
        error = transfer_error[0];
    endtask

    // ------------------------------------------------------------------------
    // Register-level steps
    // ------------------------------------------------------------------------
    function automatic [31:0] low_half(input int bank, input int line);
        low_half = {table_words[bank][line + 1], table_words[bank][line]};
    endfunction

    function automatic [31:0] high_half(input int bank, input int line);
        high_half = {table_words[bank][line + 3], table_words[bank][line + 2]};
    endfunction

    task automatic poll_idle(input string where);
        reg [31:0] value;
        bit        error;
        bit        idle;
        idle = 1'b0;
        for (int tries = 0; tries < 4000 && !idle; tries++) begin
            ahb_read(ADDR_STATUS, value, error);
            if (error) begin
                flow_error($sformatf("%s: STATUS read answered with ERROR", where));
                tries = 4000;
            end
            idle = !error && value[0] === 1'b1;
        end
        if (!idle)
            flow_error($sformatf("%s: STATUS.IDLE never set after HOLD (STATUS 0x%08h)", where, value));
    endtask

    task automatic hold_and_wait_idle(input string where);
        ahb_write(ADDR_CTRL, 32'd1, RESP_OKAY);
        poll_idle(where);
    endtask

    // Every table word, the end-of-block array and the configuration
    task automatic add_table_writes(input int bank);
        for (int i = 0; i < 256; i++) begin
            add_write(ADDR_BASE + 16'(8 * i),     low_half(bank, 4 * i),  RESP_OKAY);
            add_write(ADDR_BASE + 16'(8 * i + 4), high_half(bank, 4 * i), RESP_OKAY);
        end
        for (int i = 0; i < 128; i++) begin
            add_write(ADDR_RANGE + 16'(8 * i),     low_half(bank, RANGE_LINE + 4 * i),  RESP_OKAY);
            add_write(ADDR_RANGE + 16'(8 * i + 4), high_half(bank, RANGE_LINE + 4 * i), RESP_OKAY);
        end
        for (int j = 0; j < EOB_ENTRIES; j++)
            add_write(ADDR_EOB + 16'(4 * j), {16'd0, table_words[bank][EOB_LINE + j]}, RESP_OKAY);
    endtask

    task automatic add_config_writes(input int bank);
        add_write(ADDR_THRESHOLD,  config_word[bank][0], RESP_OKAY);
        add_write(ADDR_BIT_COST,   config_word[bank][1], RESP_OKAY);
        add_write(ADDR_DIST_SHIFT, config_word[bank][2], RESP_OKAY);
    endtask

    task automatic add_table_reads(input int bank);
        for (int i = 0; i < 256; i++) begin
            add_read(ADDR_BASE + 16'(8 * i),     RESP_OKAY, low_half(bank, 4 * i),  32'hFFFFFFFF);
            add_read(ADDR_BASE + 16'(8 * i + 4), RESP_OKAY, high_half(bank, 4 * i), 32'hFFFFFFFF);
        end
        for (int i = 0; i < 128; i++) begin
            add_read(ADDR_RANGE + 16'(8 * i),     RESP_OKAY, low_half(bank, RANGE_LINE + 4 * i),  32'hFFFFFFFF);
            add_read(ADDR_RANGE + 16'(8 * i + 4), RESP_OKAY, high_half(bank, RANGE_LINE + 4 * i), 32'hFFFFFFFF);
        end
        for (int j = 0; j < EOB_ENTRIES; j++)
            add_read(ADDR_EOB + 16'(4 * j), RESP_OKAY, {16'd0, table_words[bank][EOB_LINE + j]}, 32'hFFFFFFFF);
    endtask

    task automatic add_config_reads(input int bank);
        add_read(ADDR_THRESHOLD,  RESP_OKAY, config_word[bank][0] & 32'h000FFFFF, 32'hFFFFFFFF);
        add_read(ADDR_BIT_COST,   RESP_OKAY, config_word[bank][1] & 32'h0000FFFF, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT, RESP_OKAY, config_word[bank][2] & 32'h0000000F, 32'hFFFFFFFF);
    endtask

    // Hold, load a segment's tables and configuration, release
    task automatic configure(input int bank);
        hold_and_wait_idle({"configure ", bank_name[bank]});
        transfer_clear();
        add_table_writes(bank);
        add_config_writes(bank);
        ahb_execute(HOOK_NONE);
        ahb_write(ADDR_CTRL, 32'd0, RESP_OKAY);
    endtask

    task automatic check_fallback(input int expected, input string where);
        hold_and_wait_idle(where);
        ahb_read_check(ADDR_FALLBACK, RESP_OKAY, expected, 32'hFFFFFFFF);
    endtask

    // ------------------------------------------------------------------------
    // Stream steps
    // ------------------------------------------------------------------------
    task automatic stream_start(input int bank, input int random_input, input int output_mode);
        sink_bank    = bank;
        sink_end     = out_count[bank];
        sink_mode    = output_mode;
        sink_request = sink_request + 1;
        source_plan_bank[0] = bank;
        source_plan_end[0]  = in_count[bank];
        source_plan_parts   = 1;
        source_random       = random_input;
        source_enable       = 1'b1;
        source_request      = source_request + 1;
        start_count         = 0;
        start_unknown       = 1'b0;
        @(posedge core_clk);
        @(posedge core_clk);
    endtask

    // Waits for every expected beat, then for a quiet spell
    task automatic stream_wait(input int limit, input string where);
        int waited;
        waited = 0;
        while ((sink_index < sink_end || sink_seen != sink_request) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (sink_index < sink_end)
            flow_error($sformatf("%s: %0d of %0d output beats after %0d cycles; %0d of %0d input beats taken",
                                 where, sink_index, sink_end, waited, source_index, source_plan_end[source_part]));
        repeat (100) @(posedge core_clk);
        $display("%s: %0d input beats taken, %0d cycles with coef_valid and not coef_ready, %0d without coef_valid",
                 where, source_accepted, source_refused, source_idle);
        if (!source_done)
            flow_error($sformatf("%s: input beats left over (%0d of %0d taken)", where, source_index,
                                 source_plan_end[source_part]));
        source_enable = 1'b0;
    endtask

    function automatic int stream_limit(input int bank, input bit slow);
        stream_limit = 20000 + (slow ? 12 : 3) * (positions[bank] + in_count[bank] + out_count[bank]);
    endfunction

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------
    task automatic print_workload(input int bank);
        $display("FIGURE workload_cycles %0d", last_output_cycle - first_accept_cycle[bank]);
        $display("FIGURE workload_positions %0d", positions[bank]);
    endtask

    // Worst latency from a 32x32 block's last input beat to its last level beat
    int latency_worst;

    initial latency_worst = -1;

    task automatic collect_latency(input int bank);
        int latency;
        for (int k = 0; k < block_count[bank]; k++) begin
            if (block_is_32x32[bank][k] && in_last_cycle[bank][k] >= 0 && out_last_cycle[bank][k] >= 0) begin
                latency = out_last_cycle[bank][k] - in_last_cycle[bank][k];
                if (test_name == "latency")
                    $display("%s: 32x32 block %0d (e = %0d), last beat in at cycle %0d, last level out after %0d cycles",
                             bank_name[bank], k, block_end[bank][k], in_last_cycle[bank][k] - first_accept_cycle[bank],
                             latency);
                if (latency > latency_worst)
                    latency_worst = latency;
            end
        end
    endtask

    task automatic print_latency();
        if (latency_worst >= 0)
            $display("FIGURE latency_32x32_cycles %0d", latency_worst);
    endtask

    // ------------------------------------------------------------------------
    // Trellis throughput
    // ------------------------------------------------------------------------
    // With coef_valid and lvl_ready high throughout, block k of a segment
    // takes cycles_k = start(k+1) - start(k), at most e + 2.  A wait of a
    // block for ring room falls in the cycles of the block ahead.  The worst
    // cycles of a full 32x32 block with a full block behind it are printed as
    // a figure.  The plusarg +throughput_list prints every block.
    int full_pair_worst;
    bit throughput_list;

    initial begin
        full_pair_worst = -1;
        throughput_list = $test$plusargs("throughput_list");
    end

    task automatic check_throughput(input int bank);
        int  blocks;
        int  e;
        int  cycles;
        int  bound;
        int  excess;
        int  worst_excess;
        int  worst_block;
        int  over;
        int  checked;
        bit  full_pair;

        blocks = block_count[bank];
        if (!PROBES) begin
            flow_error($sformatf("%s: the throughput check needs the design probes of a build with RDOQ_TB_PROBES",
                                 bank_name[bank]));
        end else if (start_unknown) begin
            flow_error($sformatf("%s: the trellis header consume was unknown", bank_name[bank]));
        end else if (start_count != blocks || blocks > MAX_BLOCKS) begin
            flow_error($sformatf("%s: the probe saw %0d block starts for %0d blocks", bank_name[bank],
                                 start_count, blocks));
        end else if (blocks < 2) begin
            flow_error($sformatf("%s: no block with a next block to check", bank_name[bank]));
        end else begin
            worst_excess = -(1 << 30);
            worst_block  = -1;
            over         = 0;
            checked      = 0;
            for (int k = 0; k + 1 < blocks; k++) begin
                e         = block_end[bank][k];
                cycles    = start_cycle[k + 1] - start_cycle[k];
                full_pair = block_is_32x32[bank][k] && block_is_32x32[bank][k + 1]
                         && e == 1024 && block_end[bank][k + 1] == 1024;
                bound     = e + 2;
                if (full_pair && cycles > full_pair_worst)
                    full_pair_worst = cycles;
                excess = cycles - (e + 2);
                if (excess > worst_excess) begin
                    worst_excess = excess;
                    worst_block  = k;
                end
                checked++;
                if (throughput_list)
                    $display("%s: block %0d (e = %0d) starts at cycle %0d and takes %0d trellis cycles, bound %0d",
                             bank_name[bank], k, e, start_cycle[k] - start_cycle[0], cycles, bound);
                if (cycles > bound) begin
                    over++;
                    if (over <= 4)
                        flow_error($sformatf("%s: block %0d (e = %0d) took %0d trellis cycles, bound %0d",
                                             bank_name[bank], k, e, cycles, bound));
                    else
                        flow_errors = flow_errors + 1;
                end
            end
            $display("%s: trellis throughput of %0d blocks checked, worst cycles - (e + 2) %0d at block %0d (e = %0d), %0d over their bound",
                     bank_name[bank], checked, worst_excess, worst_block, block_end[bank][worst_block], over);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic reset_both();
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        repeat (10) @(posedge fab_clk);
        #(drive_delay);
        fab_rst_n  = 1'b1;
        @(posedge core_clk);
        #(drive_delay);
        core_rst_n = 1'b1;
        repeat (8) @(posedge fab_clk);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    int segment_count;

    // Vector set
    // Expected levels depend on the survivor count, which a level sets with
    // its RDOQ_SURVIVORS define. The set for 6 has no folder of its own.
`ifdef RDOQ_SURVIVORS
    localparam VECTOR_SURVIVORS = `RDOQ_SURVIVORS;
`else
    localparam VECTOR_SURVIVORS = 6;
`endif

    function automatic string vector_root();
        if (VECTOR_SURVIVORS == 6)
            vector_root = "tests/cases";
        else
            vector_root = $sformatf("tests/cases/s%0d", VECTOR_SURVIVORS);
    endfunction

    // Vector folder of the run: ring_pairs_held plays the blocks of ring_pairs
    // with the output held off at random
    function automatic string vector_run();
        vector_run = (test_name == "ring_pairs_held") ? "ring_pairs" : test_name;
    endfunction

    // Folder of segment n: the run's folder, or its s<n> folders
    function automatic string segment_folder(input int n);
        string single;
        single = $sformatf("%s/%s", vector_root(), vector_run());
        if (file_exists({single, "/counts.hex"}))
            segment_folder = (n == 0) ? single : "";
        else if (file_exists($sformatf("%s/s%0d/counts.hex", single, n)))
            segment_folder = $sformatf("%s/s%0d", single, n);
        else
            segment_folder = "";
    endfunction

    // Runs that check the trellis throughput of every segment
    bit throughput_run;

    initial throughput_run = 1'b0;

    // One segment after another, reloading the tables between them
    task automatic run_segments(input int random_input, input int output_mode, input bit figures);
        int expected_fallback;
        expected_fallback = 0;
        reset_both();
        for (int n = 0; n < segment_count; n++) begin
            if (n > 1)
                load_segment(n % 2, segment_folder(n));
            configure(n % 2);
            stream_start(n % 2, random_input, output_mode);
            stream_wait(stream_limit(n % 2, random_input != 0 || output_mode != SINK_READY), bank_name[n % 2]);
            if (throughput_run)
                check_throughput(n % 2);
            if (output_mode == SINK_READY && random_input == 0)
                collect_latency(n % 2);
            if (figures && n == 0)
                print_workload(0);
            expected_fallback += fallback[n % 2];
            check_fallback(expected_fallback, bank_name[n % 2]);
        end
        if (output_mode == SINK_READY && random_input == 0)
            print_latency();
    endtask

    // Each block's last level leaves no later than a schedule in which the
    // trellis takes e + 2 cycles a block without a gap, and the traceback then
    // reads the block's final word and every decision word, one a cycle.  A
    // trellis held up behind the traceback misses this schedule.
    task automatic check_long_short_bound();
        int position_sum;
        int trellis_done;
        int bound;
        int margin;
        int worst_margin;
        int worst_block;
        int late_blocks;

        position_sum = 0;
        bound        = first_accept_cycle[0];
        worst_margin = 1 << 30;
        worst_block  = -1;
        late_blocks  = 0;
        for (int k = 0; k < block_count[0]; k++) begin
            position_sum += block_end[0][k] + 2;
            trellis_done  = first_accept_cycle[0] + TRELLIS_START_CYCLES + position_sum;
            if (trellis_done + TRACEBACK_CYCLES > bound)
                bound = trellis_done + TRACEBACK_CYCLES;
            bound  = bound + 1 + (block_end[0][k] + 3) / 4;
            margin = bound - out_last_cycle[0][k];
            if (margin < worst_margin) begin
                worst_margin = margin;
                worst_block  = k;
            end
            if (out_last_cycle[0][k] < 0 || margin < 0) begin
                late_blocks++;
                if (late_blocks <= 5)
                    flow_error($sformatf("long_short block %0d (e = %0d): last level at cycle %0d, bound %0d",
                                         k, block_end[0][k], out_last_cycle[0][k] - first_accept_cycle[0],
                                         bound - first_accept_cycle[0]));
            end
        end
        $display("long_short: %0d cycles for %0d positions, bound %0d, least margin %0d cycles at block %0d",
                 last_output_cycle - first_accept_cycle[0], positions[0], bound - first_accept_cycle[0],
                 worst_margin, worst_block);
    endtask

    // ------------------------------------------------------------------------
    // AHB run
    // ------------------------------------------------------------------------
    task automatic run_ahb();
        reg [15:0] unmapped [0:12];
        int        limit;

        reset_both();

        // Reset values; RW* refused while not held idle
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        add_write(ADDR_THRESHOLD, 32'h00012345, RESP_ERROR);
        add_read(ADDR_THRESHOLD, RESP_ERROR, 32'd0, 32'd0);
        add_write(ADDR_BASE + 16'd4, 32'h12345678, RESP_ERROR);
        add_read(ADDR_RANGE, RESP_ERROR, 32'd0, 32'd0);
        add_write(ADDR_EOB, 32'h00001234, RESP_ERROR);
        add_read(ADDR_EOB + 16'd8, RESP_ERROR, 32'd0, 32'd0);
        ahb_execute(HOOK_NONE);

        hold_and_wait_idle("ahb reset values");
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        add_status_read(1);
        add_read(ADDR_THRESHOLD,  RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_BIT_COST,   RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_FALLBACK,   RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        ahb_execute(HOOK_NONE);

        // Reserved bits read 0
        transfer_clear();
        add_write(ADDR_THRESHOLD,  32'hFFFFFFFF, RESP_OKAY);
        add_write(ADDR_BIT_COST,   32'hFFFFFFFF, RESP_OKAY);
        add_write(ADDR_DIST_SHIFT, 32'hFFFFFFFF, RESP_OKAY);
        add_write(ADDR_CTRL,       32'hFFFFFFFF, RESP_OKAY);
        add_write(ADDR_EOB + 16'd12, 32'hFFFFFFFF, RESP_OKAY);
        add_read(ADDR_THRESHOLD,  RESP_OKAY, 32'h000FFFFF, 32'hFFFFFFFF);
        add_read(ADDR_BIT_COST,   RESP_OKAY, 32'h0000FFFF, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT, RESP_OKAY, 32'h0000000F, 32'hFFFFFFFF);
        add_read(ADDR_CTRL,       RESP_OKAY, 32'h00000001, 32'hFFFFFFFF);
        add_read(ADDR_EOB + 16'd12, RESP_OKAY, 32'h0000FFFF, 32'hFFFFFFFF);
        add_status_read(1);
        ahb_execute(HOOK_NONE);

        // Back to back, each read right behind the write it checks
        transfer_clear();
        add_write(ADDR_THRESHOLD,  32'h000A5A5A, RESP_OKAY);
        add_read(ADDR_THRESHOLD,   RESP_OKAY, 32'h000A5A5A, 32'hFFFFFFFF);
        add_write(ADDR_BIT_COST,   32'h0000C3C3, RESP_OKAY);
        add_write(ADDR_DIST_SHIFT, 32'h00000006, RESP_OKAY);
        add_read(ADDR_BIT_COST,    RESP_OKAY, 32'h0000C3C3, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT,  RESP_OKAY, 32'h00000006, 32'hFFFFFFFF);
        add_write(ADDR_BASE + 16'd80,  32'h11112222, RESP_OKAY);
        add_write(ADDR_BASE + 16'd84,  32'h33334444, RESP_OKAY);
        add_read(ADDR_BASE + 16'd80,   RESP_OKAY, 32'h11112222, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd84,   RESP_OKAY, 32'h33334444, 32'hFFFFFFFF);
        add_write(ADDR_RANGE + 16'd1016, 32'h55556666, RESP_OKAY);
        add_write(ADDR_RANGE + 16'd1020, 32'h77778888, RESP_OKAY);
        add_read(ADDR_RANGE + 16'd1020,  RESP_OKAY, 32'h77778888, 32'hFFFFFFFF);
        add_read(ADDR_RANGE + 16'd1016,  RESP_OKAY, 32'h55556666, 32'hFFFFFFFF);
        add_write(ADDR_EOB + 16'd340, 32'hABCD9876, RESP_OKAY);
        add_read(ADDR_EOB + 16'd340,  RESP_OKAY, 32'h00009876, 32'hFFFFFFFF);
        add_write(ADDR_FALLBACK, 32'h00000005, RESP_ERROR);
        add_write(ADDR_BIT_COST, 32'h00000077, RESP_OKAY);
        add_read(ADDR_BIT_COST,  RESP_OKAY, 32'h00000077, 32'hFFFFFFFF);
        ahb_execute(HOOK_NONE);

        // A HI write takes the last LO value written, whatever its index
        transfer_clear();
        add_write(ADDR_BASE + 16'd40, 32'hAAAA0001, RESP_OKAY);
        add_write(ADDR_BASE + 16'd44, 32'hBBBB0002, RESP_OKAY);
        add_write(ADDR_BASE + 16'd56, 32'hCCCC0003, RESP_OKAY);
        add_write(ADDR_BASE + 16'd60, 32'hDDDD0004, RESP_OKAY);
        add_write(ADDR_BASE + 16'd40, 32'hEEEE0005, RESP_OKAY);
        add_write(ADDR_BASE + 16'd60, 32'hFFFF0006, RESP_OKAY);
        add_read(ADDR_BASE + 16'd40, RESP_OKAY, 32'hAAAA0001, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd44, RESP_OKAY, 32'hBBBB0002, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd56, RESP_OKAY, 32'hEEEE0005, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd60, RESP_OKAY, 32'hFFFF0006, 32'hFFFFFFFF);
        ahb_execute(HOOK_NONE);

        // Full load from the vector folder, then refused and empty transfers
        transfer_clear();
        add_table_writes(0);
        add_config_writes(0);
        ahb_execute(HOOK_NONE);

        unmapped[0]  = 16'h0018;
        unmapped[1]  = 16'h001C;
        unmapped[2]  = 16'h0100;
        unmapped[3]  = 16'h0FFC;
        unmapped[4]  = 16'h1D58;
        unmapped[5]  = 16'h1D5C;
        unmapped[6]  = 16'h1FFC;
        unmapped[7]  = 16'h2000;
        unmapped[8]  = 16'h3000;
        unmapped[9]  = 16'h5C00;
        unmapped[10] = 16'h8008;
        unmapped[11] = 16'h9808;
        unmapped[12] = 16'hFFFC;

        // LO_HOLD must survive the refused transfers below
        transfer_clear();
        add_write(ADDR_BASE + 16'd72, 32'h5A5A1234, RESP_OKAY);
        for (int i = 0; i < 13; i++) begin
            add_write(unmapped[i], 32'h0BAD0BAD, RESP_ERROR);
            add_read(unmapped[i], RESP_ERROR, 32'd0, 32'd0);
        end
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_THRESHOLD, 3'(size), 32'h000BAD00, RESP_ERROR, READ_NONE, 32'd0, 32'd0);
                transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_BASE,      3'(size), 32'h0BAD0BAD, RESP_ERROR, READ_NONE, 32'd0, 32'd0);
                transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS,    3'(size), 32'd0,        RESP_ERROR, READ_NONE, 32'd0, 32'd0);
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            add_write(ADDR_CTRL + 16'(offset),      32'h00000000, RESP_ERROR);
            add_write(ADDR_THRESHOLD + 16'(offset), 32'h000BAD00, RESP_ERROR);
            add_write(ADDR_BASE + 16'(4 + offset),  32'h0BAD0BAD, RESP_ERROR);
            add_write(ADDR_EOB + 16'(offset),       32'h00000BAD, RESP_ERROR);
            add_read(ADDR_RANGE + 16'(offset), RESP_ERROR, 32'd0, 32'd0);
        end
        add_write(ADDR_STATUS,   32'h00000000, RESP_ERROR);
        add_write(ADDR_FALLBACK, 32'h00000BAD, RESP_ERROR);
        transfer_add(1'b1, HTRANS_IDLE, 1'b1, ADDR_CTRL,      3'd2, 32'h00000000, RESP_OKAY, READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b1, HTRANS_BUSY, 1'b1, ADDR_CTRL,      3'd2, 32'h00000000, RESP_OKAY, READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b1, HTRANS_IDLE, 1'b1, ADDR_THRESHOLD, 3'd2, 32'h000BAD00, RESP_OKAY, READ_NONE, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        transfer_add(1'b1, HTRANS_BUSY, 1'b1, ADDR_EOB,       3'd2, 32'h00000BAD, RESP_OKAY, READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b1, HTRANS_IDLE, 1'b0, ADDR_BASE,      3'd2, 32'd0,        RESP_OKAY, READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_CTRL,    3'd2, 32'h00000000, RESP_ANY,  READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_BASE + 16'd4, 3'd2, 32'h0BAD0BAD, RESP_ANY, READ_NONE, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        add_status_read(1);
        add_read(ADDR_FALLBACK, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_write(ADDR_BASE + 16'd76, 32'hA5A54321, RESP_OKAY);
        add_read(ADDR_BASE + 16'd72, RESP_OKAY, 32'h5A5A1234, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd76, RESP_OKAY, 32'hA5A54321, 32'hFFFFFFFF);
        add_write(ADDR_BASE + 16'd72, low_half(0, 36),  RESP_OKAY);
        add_write(ADDR_BASE + 16'd76, high_half(0, 36), RESP_OKAY);
        ahb_execute(HOOK_NONE);

        // Everything reads back as loaded
        transfer_clear();
        add_table_reads(0);
        add_config_reads(0);
        ahb_execute(HOOK_NONE);

        // Traffic; RW* refused while running
        ahb_write(ADDR_CTRL, 32'd0, RESP_OKAY);
        stream_start(0, 1, SINK_RANDOM);
        limit = stream_limit(0, 1);
        wait (sink_index >= sink_end / 4 || core_cycle > watchdog_limit);
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        add_write(ADDR_BASE + 16'd4, 32'h0BAD0BAD, RESP_ERROR);
        add_write(ADDR_RANGE + 16'd12, 32'h0BAD0BAD, RESP_ERROR);
        add_write(ADDR_EOB + 16'd20, 32'h00000BAD, RESP_ERROR);
        add_write(ADDR_THRESHOLD, 32'h00000000, RESP_ERROR);
        add_write(ADDR_BIT_COST, 32'h0000FFFF, RESP_ERROR);
        add_read(ADDR_BASE, RESP_ERROR, 32'd0, 32'd0);
        add_read(ADDR_DIST_SHIFT, RESP_ERROR, 32'd0, 32'd0);
        ahb_execute(HOOK_NONE);

        // HOLD while the output is stalled: not idle, so RW* stays refused
        sink_mode = SINK_STALL;
        repeat (40) @(posedge core_clk);
        ahb_write(ADDR_CTRL, 32'd1, RESP_OKAY);
        repeat (20) @(posedge fab_clk);
        transfer_clear();
        add_status_read(0);
        add_write(ADDR_BASE + 16'd4, 32'h0BAD0BAD, RESP_ERROR);
        add_write(ADDR_EOB, 32'h00000BAD, RESP_ERROR);
        add_write(ADDR_THRESHOLD, 32'h00000000, RESP_ERROR);
        add_read(ADDR_RANGE + 16'd4, RESP_ERROR, 32'd0, 32'd0);
        add_status_read(0);
        add_write(ADDR_CTRL, 32'd0, RESP_OKAY);
        ahb_execute(HOOK_NONE);
        sink_mode = SINK_RANDOM;

        stream_wait(limit, bank_name[0]);
        check_fallback(fallback[0], bank_name[0]);
    endtask

    // ------------------------------------------------------------------------
    // Core reset run
    // ------------------------------------------------------------------------
    // First STATUS read of the last sequence that showed CORE_UP, for the log
    task automatic report_core_up();
        int edge_seen;
        edge_seen = -1;
        for (int i = transfer_count - 1; i >= 0; i--)
            if (transfer_address[i] == ADDR_STATUS && !transfer_error[i] && transfer_rdata[i][1] === 1'b1)
                edge_seen = transfer_edge[i];
        $display("reset_core: STATUS.CORE_UP first read as 1 in a transfer whose address phase ended on fabric edge %0d after the release",
                 edge_seen);
    endtask

    // Core reset in test mode with the input open: the raw reset alone must
    // hold coef_ready and lvl_valid at 0, without the synchronizer's delay
    task automatic scan_bypass_reset();
        int waited;

        ahb_write(ADDR_CTRL, 32'd0, RESP_OKAY);
        waited = 0;
        while (coef_ready !== 1'b1 && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
        if (coef_ready !== 1'b1)
            flow_error("reset_core, test mode: coef_ready not 1 after HOLD cleared");

        @(posedge core_clk);
        #(drive_delay);
        scan_mode = 1'b1;
        @(posedge core_clk);
        #(drive_delay);
        core_rst_n = 1'b0;
        #(drive_delay);
        if (coef_ready !== 1'b0 || lvl_valid !== 1'b0)
            flow_error("reset_core, test mode: coef_ready or lvl_valid not 0 right after core_rst_n fell");
        for (int i = 0; i < 6; i++) begin
            @(posedge core_clk);
            if (coef_ready !== 1'b0 || lvl_valid !== 1'b0)
                flow_error($sformatf("reset_core, test mode: coef_ready %b, lvl_valid %b while core_rst_n is 0",
                                     coef_ready, lvl_valid));
        end

        // The synchronizer has released before test mode ends
        #(drive_delay);
        core_rst_n = 1'b1;
        repeat (6) @(posedge core_clk);
        #(drive_delay);
        scan_mode = 1'b0;
        repeat (8) @(posedge fab_clk);
        hold_and_wait_idle("reset_core, test mode");
        ahb_read_check(ADDR_FALLBACK, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
    endtask

    task automatic run_reset_core();
        int        cut_end;
        int        block;
        int        sent;
        int        left;
        int        out_left;
        bit        found;
        reg [31:0] threshold;
        bit        error;

        reset_both();
        configure(0);
        stream_start(0, 0, SINK_READY);

        // Cut point: a block half sent and a block half out
        found = 1'b0;
        while (!found && sink_index < sink_end && core_cycle < watchdog_limit) begin
            @(posedge core_clk);
            block = beat_block[0][source_index];
            if (source_part == 0 && block >= 0 && sink_index > 0 && sink_index < sink_end) begin
                sent     = source_index - block_header[0][block];
                left     = block_last_beat[0][block] - source_index + 1;
                out_left = block_out_last[0][sink_block] - sink_index + 1;
                found    = sent >= 2 && left >= 4 && !out_beats[0][sink_index][132] && out_left >= 3;
                if (found)
                    cut_end = block_last_beat[0][block] + 1;
            end
        end
        if (!found) begin
            flow_error("reset_core: no cycle with a block half sent and a block half out");
        end else begin
            $display("reset_core: core reset in block %0d (%0d beats sent, %0d left) and output beat %0d",
                     block, sent, left, sink_index);
            #(drive_delay);
            core_rst_n = 1'b0;
            source_plan_end[0]  = cut_end;
            source_plan_bank[1] = 1;
            source_plan_end[1]  = in_count[1];
            source_plan_parts   = 2;
            repeat (12) @(posedge fab_clk);
            collect_latency(0);

            // From here only the second segment's levels may appear
            sink_bank    = 1;
            sink_end     = out_count[1];
            sink_request = sink_request + 1;

            // Access in the first fabric cycle after the release, then CORE_UP
            transfer_clear();
            add_read(ADDR_FALLBACK, RESP_ERROR, 32'd0, 32'd0);
            for (int i = 0; i < 8; i++)
                add_status_read(0);
            ahb_execute(HOOK_RELEASE_CORE);
            report_core_up();
            $display("reset_core: coef_ready first sampled high at core edge %0d after the release",
                     ready_after_release - core_release_cycle + 1);

            stream_wait(stream_limit(1, 0), bank_name[1]);
            collect_latency(1);
            print_latency();
            check_fallback(fallback[1], bank_name[1]);
            scan_bypass_reset();

            // Second core reset while held idle: a waiting table read is refused
            ahb_read(ADDR_THRESHOLD, threshold, error);
            if (error)
                flow_error("THRESHOLD read refused while held idle");
            transfer_clear();
            add_read(ADDR_BASE + 16'd24, RESP_ERROR, 32'd0, 32'd0);
            ahb_execute(HOOK_CORE_RESET_ON_ACCEPT);
            repeat (10) @(posedge fab_clk);

            // RW* write in the first fabric cycle after the release changes nothing
            transfer_clear();
            add_write(ADDR_THRESHOLD, ~threshold, RESP_ERROR);
            for (int i = 0; i < 8; i++)
                add_status_read(2);
            ahb_execute(HOOK_RELEASE_CORE);
            report_core_up();
            poll_idle("reset_core, second reset");
            transfer_clear();
            add_read(ADDR_THRESHOLD, RESP_OKAY, threshold, 32'hFFFFFFFF);
            add_read(ADDR_FALLBACK, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
            add_read(ADDR_BASE + 16'd24, RESP_OKAY, low_half(1, 12), 32'hFFFFFFFF);
            add_read(ADDR_BASE + 16'd28, RESP_OKAY, high_half(1, 12), 32'hFFFFFFFF);
            add_read(ADDR_EOB + 16'd336, RESP_OKAY, {16'd0, table_words[1][EOB_LINE + 84]}, 32'hFFFFFFFF);
            ahb_execute(HOOK_NONE);

            // Third core reset, short, while a HI write waits; the request is
            // still high when the reset ends and is not taken as new
            ahb_write(ADDR_BASE + 16'd104, 32'h0BAD0BAD, RESP_OKAY);
            transfer_clear();
            add_write(ADDR_BASE + 16'd108, 32'h0BAD0BAD, RESP_ERROR);
            ahb_execute(HOOK_CORE_PULSE_ON_ACCEPT);
            poll_idle("reset_core, third reset");
            transfer_clear();
            add_read(ADDR_BASE + 16'd104, RESP_OKAY, low_half(1, 52), 32'hFFFFFFFF);
            add_read(ADDR_BASE + 16'd108, RESP_OKAY, high_half(1, 52), 32'hFFFFFFFF);
            add_read(ADDR_FALLBACK, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
            ahb_execute(HOOK_NONE);
        end
    endtask

    // ------------------------------------------------------------------------
    // Fabric reset run
    // ------------------------------------------------------------------------
    task automatic run_reset_fab();
        reset_both();
        configure(0);
        stream_start(0, 0, SINK_READY);

        wait (sink_index >= sink_end / 3 || core_cycle > watchdog_limit);
        if (source_done)
            flow_error("reset_fab: input finished before the fabric reset");
        $display("reset_fab: fabric reset at output beat %0d, input beat %0d", sink_index, source_index);
        @(posedge fab_clk);
        #(drive_delay);
        fab_rst_n = 1'b0;
        repeat (10) @(posedge fab_clk);

        // Address phase in the first fabric cycle after the release
        transfer_clear();
        add_write(ADDR_CTRL, 32'd1, RESP_ERROR);
        ahb_execute(HOOK_RELEASE_FAB);
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        add_read(ADDR_THRESHOLD, RESP_ERROR, 32'd0, 32'd0);
        ahb_execute(HOOK_NONE);

        // Blocks in flight finish on the configuration the core holds
        stream_wait(stream_limit(0, 0), bank_name[0]);
        collect_latency(0);

        hold_and_wait_idle("reset_fab register file");
        transfer_clear();
        add_read(ADDR_THRESHOLD,  RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_BIT_COST,   RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_FALLBACK,   RESP_OKAY, fallback[0], 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd8,   RESP_OKAY, low_half(0, 4),   32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd12,  RESP_OKAY, high_half(0, 4),  32'hFFFFFFFF);
        add_read(ADDR_RANGE + 16'd16, RESP_OKAY, low_half(0, RANGE_LINE + 8),  32'hFFFFFFFF);
        add_read(ADDR_EOB + 16'd4,    RESP_OKAY, {16'd0, table_words[0][EOB_LINE + 1]}, 32'hFFFFFFFF);
        ahb_execute(HOOK_NONE);

        // Reload and run the second segment
        configure(1);
        stream_start(1, 0, SINK_READY);
        stream_wait(stream_limit(1, 0), bank_name[1]);
        collect_latency(1);
        print_latency();
        check_fallback(fallback[0] + fallback[1], bank_name[1]);
    endtask

    // ------------------------------------------------------------------------
    // Fabric reset edge run
    // ------------------------------------------------------------------------
    localparam        EDGE_WORD       = 77;
    localparam [31:0] EDGE_LO         = 32'hF0101ACB;
    localparam [31:0] EDGE_HI         = 32'h4DFC78F9;
    localparam [19:0] EDGE_THRESHOLD  = 20'hA5A5A;
    localparam [15:0] EDGE_BIT_COST   = 16'hC3C3;
    localparam [3:0]  EDGE_DIST_SHIFT = 4'h6;

    // Assertion edge of the fabric reset, by the bench's synchronizer model,
    // and last rise of the slave's request
    real fab_assert_time;
    real request_rise_time;

    initial begin
        fab_assert_time   = 0.0;
        request_rise_time = 0.0;
    end

    always @(negedge fab_stage2)
        fab_assert_time = $realtime;

`ifdef RDOQ_TB_PROBES
    always @(posedge dut.u_ahb.request)
        request_rise_time = $realtime;
`endif

    // The timed reset must assert on the second fabric edge after its fall
    task automatic check_assert_edge(input string where, input real expected);
        if (fab_assert_time < expected - 0.01 || fab_assert_time > expected + 0.01)
            flow_error($sformatf("%s: the fabric reset asserted at %0.3f ns, not on the edge at %0.3f ns",
                                 where, fab_assert_time, expected));
    endtask

    // LO_HOLD against a fabric reset
    // A RANGE_LO write, then the RANGE_HI write of the same word, whose address
    // phase is sampled on the edge that ends the LO write's data phase.
    // fab_rst_n falls fall_ns after that edge and rises 3 ns later.  An
    // end-of-block read gap cycles ahead, whose acknowledge is still high
    // when gap is 0, holds the HI write's request back by one edge, so that
    // the request rises on or before the edge where the reset asserts.  The
    // core may still complete the HI write, so the word reads either its old
    // value or both new halves.
    task automatic lo_hold_reset_point(input int gap, input real fall_ns);
        reg [31:0] old_lo;
        reg [31:0] old_hi;
        reg [31:0] lo;
        reg [31:0] hi;
        bit        lo_error;
        bit        hi_error;
        real       fabric_period;
        string     where;
        string     outcome;
        string     request;

        fabric_period = 2.0 * clock_period;
        old_lo = low_half(0, RANGE_LINE + 4 * EDGE_WORD);
        old_hi = high_half(0, RANGE_LINE + 4 * EDGE_WORD);
        where  = $sformatf("reset_fab_edges LO_HOLD, gap %0d, fab_rst_n falling %0.3f ns after the HI address phase",
                           gap, fall_ns);

        hold_and_wait_idle(where);
        transfer_clear();
        add_write(ADDR_RANGE + 16'(8 * EDGE_WORD),     old_lo, RESP_OKAY);
        add_write(ADDR_RANGE + 16'(8 * EDGE_WORD + 4), old_hi, RESP_OKAY);
        ahb_execute(HOOK_NONE);

        transfer_clear();
        add_read(ADDR_EOB, RESP_OKAY, {16'd0, table_words[0][EOB_LINE]}, 32'hFFFFFFFF);
        for (int i = 0; i < gap; i++)
            transfer_add(1'b0, HTRANS_IDLE, 1'b0, 16'd0, 3'd2, 32'd0, RESP_ANY, READ_NONE, 32'd0, 32'd0);
        add_write(ADDR_RANGE + 16'(8 * EDGE_WORD),     EDGE_LO, RESP_OKAY);
        add_write(ADDR_RANGE + 16'(8 * EDGE_WORD + 4), EDGE_HI, RESP_ANY);
        timed_index   = gap + 2;
        timed_fall_ns = fall_ns;
        timed_low_ns  = 3.0;
        ahb_execute(HOOK_FAB_PULSE_TIMED);
        repeat (8) @(posedge fab_clk);
        check_assert_edge(where, timed_edge_time + 2.0 * fabric_period);
        request = "no request raised";
        if (PROBES && request_rise_time > timed_edge_time)
            request = $sformatf("request raised on the edge %0d from the reset's assertion edge",
                                $rtoi((request_rise_time - fab_assert_time) / fabric_period
                                      + ((request_rise_time >= fab_assert_time) ? 0.5 : -0.5)));

        hold_and_wait_idle(where);
        ahb_read(ADDR_RANGE + 16'(8 * EDGE_WORD),     lo, lo_error);
        ahb_read(ADDR_RANGE + 16'(8 * EDGE_WORD + 4), hi, hi_error);
        outcome = "old";
        if (lo_error || hi_error) begin
            outcome = "refused";
            flow_error($sformatf("%s: RANGE[%0d] read answered with ERROR", where, EDGE_WORD));
        end else if (hi == EDGE_HI && lo == EDGE_LO) begin
            outcome = "new";
        end else if (hi != old_hi || lo != old_lo) begin
            outcome = "a mix";
            flow_error($sformatf("%s: RANGE[%0d] reads 0x%08h_%08h, neither its old value 0x%08h_%08h nor 0x%08h_%08h",
                                 where, EDGE_WORD, hi, lo, old_hi, old_lo, EDGE_HI, EDGE_LO));
        end
        $display("%s: HI write %s, %s, RANGE[%0d] reads 0x%08h_%08h (%s)", where,
                 response_name(transfer_error[gap + 2]), request, EDGE_WORD, hi, lo, outcome);
    endtask

    // HOLD falling against a fabric reset
    // A CTRL write of HOLD = 0 after THRESHOLD, BIT_COST and DIST_SHIFT were
    // written.  The fabric reset asserts on the edge that samples its address
    // phase (shift -1), on the edge that ends its data phase (shift 0, the
    // first row of interface section 8.2) or one edge later (shift 1).  The
    // core sees HOLD fall and copies the configuration once, which the
    // crossing monitor checks.  At shift -1 and 0 the reset overtakes the
    // write and the copy holds the reset values; at shift 1 it holds either
    // those or the values written.
    task automatic hold_fall_reset_point(input int shift, input real fall_ns);
        int    copies;
        bit    reset_copy;
        bit    written_copy;
        real   fabric_period;
        string where;
        string copy;

        fabric_period = 2.0 * clock_period;
        where = $sformatf("reset_fab_edges HOLD fall, reset asserting %0d edges from the CTRL data phase end, fab_rst_n falling %0.3f ns after its edge",
                          shift, fall_ns);

        hold_and_wait_idle(where);
        transfer_clear();
        add_write(ADDR_THRESHOLD,  {12'd0, EDGE_THRESHOLD},  RESP_OKAY);
        add_write(ADDR_BIT_COST,   {16'd0, EDGE_BIT_COST},   RESP_OKAY);
        add_write(ADDR_DIST_SHIFT, {28'd0, EDGE_DIST_SHIFT}, RESP_OKAY);
        ahb_execute(HOOK_NONE);

        copies = config_copies;
        transfer_clear();
        transfer_add(1'b0, HTRANS_IDLE, 1'b0, 16'd0, 3'd2, 32'd0, RESP_ANY, READ_NONE, 32'd0, 32'd0);
        transfer_add(1'b0, HTRANS_IDLE, 1'b0, 16'd0, 3'd2, 32'd0, RESP_ANY, READ_NONE, 32'd0, 32'd0);
        add_write(ADDR_CTRL, 32'd0, (shift < 0) ? RESP_ERROR : RESP_OKAY);
        timed_index   = shift + 1;
        timed_fall_ns = fall_ns;
        timed_low_ns  = 3.0;
        ahb_execute(HOOK_FAB_PULSE_TIMED);
        repeat (16) @(posedge fab_clk);
        check_assert_edge(where, timed_edge_time + 2.0 * fabric_period);

        copy = "none";
        if (config_copies - copies != 1) begin
            flow_error($sformatf("%s: the core copied the configuration %0d times, not once", where,
                                 config_copies - copies));
        end else begin
`ifdef RDOQ_TB_PROBES
            reset_copy   = dut.u_access.cfg_threshold === 20'd0 && dut.u_access.cfg_bit_cost === 16'd0
                        && dut.u_access.cfg_dist_shift === 4'd0;
            written_copy = dut.u_access.cfg_threshold === EDGE_THRESHOLD && dut.u_access.cfg_bit_cost === EDGE_BIT_COST
                        && dut.u_access.cfg_dist_shift === EDGE_DIST_SHIFT;
            copy = $sformatf("0x%05h 0x%04h 0x%01h", dut.u_access.cfg_threshold, dut.u_access.cfg_bit_cost,
                             dut.u_access.cfg_dist_shift);
`else
            reset_copy   = 1'b0;
            written_copy = 1'b0;
`endif
            if (shift <= 0 && !reset_copy)
                flow_error($sformatf("%s: the core's configuration is %s, not the reset values", where, copy));
            else if (!reset_copy && !written_copy)
                flow_error($sformatf("%s: the core's configuration is %s, neither the reset values nor those written",
                                     where, copy));
        end
        $display("%s: CTRL write %s, core configuration %s, static for %0.3f ns before the copy", where,
                 response_name(transfer_error[2]), copy, config_margin);

        hold_and_wait_idle(where);
        transfer_clear();
        add_read(ADDR_THRESHOLD,  RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_BIT_COST,   RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_read(ADDR_DIST_SHIFT, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        ahb_execute(HOOK_NONE);
    endtask

    // Both cases with the block held idle and the tables loaded, then the
    // segment on the reloaded tables
    task automatic run_reset_fab_edges();
        real lo_fractions   [0:3];
        real hold_fractions [0:1];

        lo_fractions   = '{0.2, 0.45, 0.7, 0.95};
        hold_fractions = '{0.3, 0.7};
        reset_both();
        configure(0);
        for (int gap = 0; gap < 3; gap++)
            for (int f = 0; f < 4; f++)
                lo_hold_reset_point(gap, lo_fractions[f] * 2.0 * clock_period);
        for (int shift = -1; shift <= 1; shift++)
            for (int f = 0; f < 2; f++)
                hold_fall_reset_point(shift, hold_fractions[f] * 2.0 * clock_period);

        configure(0);
        stream_start(0, 0, SINK_READY);
        stream_wait(stream_limit(0, 0), bank_name[0]);
        check_fallback(fallback[0], bank_name[0]);
    endtask

    // ------------------------------------------------------------------------
    // AHB reset run
    // ------------------------------------------------------------------------
    // Master idle through a reset, with or without HSEL
    task automatic idle_through_reset(input bit core, input bit fabric, input bit select);
        @(posedge fab_clk);
        #(drive_delay);
        ahb_hsel   = select;
        ahb_htrans = HTRANS_IDLE;
        pulse_resets(core, fabric);
        repeat (RESET_PULSE_EDGES + 8) @(posedge fab_clk);
        #(drive_delay);
        ahb_hsel = 1'b0;
    endtask

    task automatic fab_reset_cases();
        int held;
        string where;

        held  = bus_single ? RESP_OKAY : RESP_ERROR;
        where = bus_single ? "single-slave bus" : "shared bus";

        // Bus idle through the reset
        idle_through_reset(1'b0, 1'b1, 1'b0);
        ahb_read_check(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        idle_through_reset(1'b0, 1'b1, 1'b1);
        ahb_read_check(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);

        // Address phase presented during the reset.  A single-slave bus holds
        // it with HREADY low until the first cycle after the reset, which ends
        // on the fifth edge after the release.  A shared bus takes it during
        // the reset.
        @(posedge fab_clk);
        #(drive_delay);
        fab_rst_n = 1'b0;
        repeat (8) @(posedge fab_clk);
        transfer_clear();
        add_write(ADDR_CTRL, 32'd1, held);
        add_read(ADDR_CTRL, RESP_OKAY, (held == RESP_OKAY) ? 32'd1 : 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        add_read(ADDR_THRESHOLD, RESP_ERROR, 32'd0, 32'd0);
        ahb_execute(HOOK_RELEASE_FAB);
        if (bus_single && transfer_edge[0] != 5)
            flow_error($sformatf("reset_ahb, %s: address phase held through the reset taken on edge %0d after the release, not 5",
                                 where, transfer_edge[0]));

        // Transfers around the edge where the reset asserts.  The third is
        // taken on that edge, so its data phase is in the reset.
        transfer_clear();
        add_write(ADDR_CTRL, 32'd1, RESP_OKAY);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        add_write(ADDR_CTRL, 32'd0, RESP_ERROR);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        ahb_execute(HOOK_FAB_RESET_ON_ACCEPT);

        // Table read waiting on the core when the reset asserts
        hold_and_wait_idle({"reset_ahb, fabric reset, ", where});
        transfer_clear();
        add_read(ADDR_BASE + 16'd16, RESP_ERROR, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        ahb_execute(HOOK_FAB_RESET_ON_ACCEPT);
        repeat (8) @(posedge fab_clk);
    endtask

    task automatic core_reset_cases();
        string where;

        where = bus_single ? "single-slave bus" : "shared bus";

        // Bus idle through the reset
        idle_through_reset(1'b1, 1'b0, 1'b0);
        idle_through_reset(1'b1, 1'b0, 1'b1);
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(2);
        ahb_execute(HOOK_NONE);

        // A table read taken in the cycle before the reset is aborted, and the
        // CTRL read held behind it is served
        hold_and_wait_idle({"reset_ahb, core reset, ", where});
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        add_read(ADDR_BASE + 16'd24, RESP_ERROR, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        ahb_execute(HOOK_CORE_RESET_ON_ACCEPT);
        repeat (10) @(posedge fab_clk);

        // Access in the first cycle after the reset ends
        transfer_clear();
        add_read(ADDR_FALLBACK, RESP_ERROR, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd1, 32'hFFFFFFFF);
        for (int i = 0; i < 6; i++)
            add_status_read(2);
        ahb_execute(HOOK_RELEASE_CORE);
        poll_idle({"reset_ahb, core reset, ", where});
        ahb_write(ADDR_CTRL, 32'd0, RESP_OKAY);
    endtask

    // Both resets over an open data phase: the data phase ends with OKAY, a
    // listed limitation of the specification
    task automatic both_resets_case();
        hold_and_wait_idle("reset_ahb, both resets");
        transfer_clear();
        add_read(ADDR_BASE + 16'd32, RESP_OKAY, 32'd0, 32'd0);
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(2);
        ahb_execute(HOOK_BOTH_RESETS_ON_ACCEPT);
        repeat (8) @(posedge fab_clk);
    endtask

    task automatic run_reset_ahb();
        // Power-up on a single-slave bus, HTRANS IDLE throughout
        bus_single = 1'b1;
        reset_both();
        transfer_clear();
        add_read(ADDR_CTRL, RESP_OKAY, 32'd0, 32'hFFFFFFFF);
        add_status_read(0);
        ahb_execute(HOOK_NONE);

        fab_reset_cases();
        core_reset_cases();
        both_resets_case();

        // The same on a shared bus
        repeat (4) @(posedge fab_clk);
        bus_single = 1'b0;
        fab_reset_cases();
        core_reset_cases();
        both_resets_case();

        // Load and run the segment on the single-slave bus
        repeat (4) @(posedge fab_clk);
        bus_single = 1'b1;
        configure(0);
        stream_start(0, 1, SINK_RANDOM);
        stream_wait(stream_limit(0, 1), bank_name[0]);
        check_fallback(fallback[0], bank_name[0]);
    endtask

    function automatic bit segments_share_setup();
        segments_share_setup = 1'b1;
        for (int i = 0; i < TABLE_LINES; i++)
            if (table_words[0][i] != table_words[1][i])
                segments_share_setup = 1'b0;
        for (int i = 0; i < 3; i++)
            if (config_word[0][i] != config_word[1][i])
                segments_share_setup = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin : main
        int total_work;
        real period;

        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        scan_en    = 1'b0;
        scan_mode  = 1'b0;
        scan_in    = 16'd0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period))
            period = 1.25;
        drive_delay = 0.2 * period;

        // Power-up
        // The raw resets fall before the first clock edge.  Held low from time
        // 0 they would give the catch flops no falling edge, and the simulator
        // would clear them only at the first clock edge.
        #(drive_delay);
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;

        // Vectors
        segment_count = 0;
        while (segment_count < 4 && segment_folder(segment_count) != "")
            segment_count++;
        if (segment_count == 0) begin
            flow_error($sformatf("no vector folder %s/%s", vector_root(), vector_run()));
            $finish;
        end
        load_segment(0, segment_folder(0));
        if (segment_count > 1)
            load_segment(1, segment_folder(1));

        total_work = 0;
        for (int n = 0; n < 2 && n < segment_count; n++)
            total_work += positions[n] + in_count[n] + out_count[n];
        watchdog_limit = 150000 * segment_count + 40 * total_work + (test_name == "ahb" ? 150000 : 0);

        // Runs
        case (test_name)
            "workload": begin
                run_segments(0, SINK_READY, 1'b1);
            end
            "latency": begin
                run_segments(0, SINK_READY, 1'b1);
            end
            "long_short": begin
                run_segments(0, SINK_READY, 1'b1);
                check_long_short_bound();
            end
            "backpressure": begin
                run_segments(1, SINK_RANDOM, 1'b0);
            end
            "zero_branch", "edges", "thresholds", "classes": begin
                run_segments(0, SINK_READY, 1'b0);
            end
            "ahb": begin
                run_ahb();
            end
            "reset_core": begin
                if (segment_count != 2)
                    flow_error("reset_core needs the segments s0 and s1");
                else if (!segments_share_setup())
                    flow_error("reset_core: s1 must share the tables and configuration of s0");
                else
                    run_reset_core();
            end
            "reset_fab": begin
                if (segment_count != 2)
                    flow_error("reset_fab needs the segments s0 and s1");
                else
                    run_reset_fab();
            end
            "reset_ahb": begin
                run_reset_ahb();
            end
            "ring_pairs", "short_behind", "short_between": begin
                throughput_run = 1'b1;
                if (segment_count != 4)
                    flow_error($sformatf("%s needs the segments s0 to s3", test_name));
                else if (!PROBES)
                    flow_error($sformatf("%s needs the design probes of a build with RDOQ_TB_PROBES", test_name));
                else
                    run_segments(0, SINK_READY, 1'b0);
                if (full_pair_worst >= 0)
                    $display("FIGURE full_pair_cycles %0d", full_pair_worst);
            end
            "ring_pairs_held": begin
                // Full blocks behind full blocks start while the reader,
                // held by lvl_ready, still owes them words
                if (segment_count != 4)
                    flow_error("ring_pairs_held needs the segments s0 to s3 of ring_pairs");
                else
                    run_segments(0, SINK_RANDOM, 1'b0);
            end
            "reset_fab_edges": begin
                if (!PROBES)
                    flow_error("reset_fab_edges needs the design probes of a build with RDOQ_TB_PROBES");
                else
                    run_reset_fab_edges();
            end
            default: begin
                flow_error($sformatf("unknown run %s", test_name));
            end
        endcase

        repeat (20) @(posedge core_clk);
        if (PROBES)
            $display("crossing monitor: %0d access loads and %0d configuration copies checked",
                     access_loads, config_copies);
        else
            $display("crossing monitor: not in this build, which does not define RDOQ_TB_PROBES");
        run_complete = 1'b1;
        if (total_errors() == 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
