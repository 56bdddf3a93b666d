// ----------------------------------------------------------------------------
// rdoq_ahb_slave.v  AHB-Lite slave and register file
// ----------------------------------------------------------------------------
module rdoq_ahb_slave (
    input  wire           clk,
    input  wire           rst,
    input  wire           rst_next,
    input  wire           core_up,

    input  wire           ahb_hsel,
    input  wire [15:0]    ahb_haddr,
    // Only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]     ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [31:0]    ahb_hwdata,
    input  wire           ahb_hready,
    output wire [31:0]    ahb_hrdata,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp,

    // Register file
    output reg            hold,
    output reg  [19:0]    threshold,
    output reg  [15:0]    bit_cost,
    output reg  [3:0]     dist_shift,

    // Request to the core
    output reg            request,
    output reg            access_write,
    output reg  [1:0]     access_kind,
    output reg            access_high,
    output reg  [7:0]     access_index,
    output wire [63:0]    access_wdata,

    // From the core domain
    input  wire           core_acknowledge,
    input  wire [31:0]    core_response,
    input  wire           core_idle,
    input  wire [31:0]    core_fallback
);

    localparam KIND_BASE  = 2'd0;
    localparam KIND_RANGE = 2'd1;
    localparam KIND_EOB   = 2'd2;

    // A request waits this long after a fabric reset or an abort, so that an
    // acknowledge of a request cut short is gone before the next one.
    localparam [2:0] SETTLE_CYCLES = 3'd4;

    // IDLE reads 0 this long after HOLD is set, so that an IDLE still high
    // from before a short HOLD low pulse is not taken as current.
    localparam [2:0] BLANK_CYCLES  = 3'd6;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire          acknowledge_sync;
    wire          idle_sync;

    rdoq_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk),
        .in  (core_acknowledge),
        .out (acknowledge_sync)
    );

    rdoq_sync #(.WIDTH(1)) u_idle_sync (
        .clk (clk),
        .in  (core_idle),
        .out (idle_sync)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Response: ready and resp give READY, WAIT, ERROR first and second cycle
    reg           ready_q;
    reg           resp_q;
    reg           data_phase;

    reg  [2:0]    settle;
    reg  [2:0]    blank;
    reg  [31:0]   lo_hold;
    reg  [31:0]   transfer_data;
    reg  [31:0]   transfer_low;
    reg  [31:0]   fallback_copy;

    // Zero-wait writes, done at the end of the data phase
    reg           write_ctrl;
    reg           write_threshold;
    reg           write_bit_cost;
    reg           write_dist_shift;
    reg           write_lo;

    // Read data selects of the data phase
    reg           read_ctrl;
    reg           read_status;
    reg           read_threshold;
    reg           read_bit_cost;
    reg           read_dist_shift;
    reg           read_fallback;
    reg           read_transfer;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    wire          status_idle;

    assign status_idle = hold & idle_sync & (blank == 3'd0) & core_up;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------
    wire          address_phase;
    wire          size_ok;
    wire          in_registers;
    wire [2:0]    register_index;
    wire          is_ctrl;
    wire          is_status;
    wire          is_threshold;
    wire          is_bit_cost;
    wire          is_dist_shift;
    wire          is_fallback;
    wire          is_base;
    wire          is_range;
    wire          is_eob;
    wire          mapped;
    wire          needs_idle;
    wire          held_idle;
    wire          refused;
    wire          to_core;
    wire          to_lo_hold;
    wire [1:0]    kind;
    wire [7:0]    index;

    assign address_phase  = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign size_ok        = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign in_registers   = (ahb_haddr[15:5] == 11'd0);
    assign register_index = ahb_haddr[4:2];

    assign is_ctrl        = in_registers & (register_index == 3'd0);
    assign is_status      = in_registers & (register_index == 3'd1);
    assign is_threshold   = in_registers & (register_index == 3'd2);
    assign is_bit_cost    = in_registers & (register_index == 3'd3);
    assign is_dist_shift  = in_registers & (register_index == 3'd4);
    assign is_fallback    = in_registers & (register_index == 3'd5);
    assign is_base        = (ahb_haddr[15:11] == 5'b00010);
    assign is_range       = (ahb_haddr[15:10] == 6'b000110);
    assign is_eob         = (ahb_haddr[15:10] == 6'b000111) & (ahb_haddr[9:2] < 8'd86);

    assign mapped         = is_ctrl | is_status | is_threshold | is_bit_cost | is_dist_shift
                          | is_fallback | is_base | is_range | is_eob;
    assign needs_idle     = is_threshold | is_bit_cost | is_dist_shift | is_base | is_range | is_eob;

    // An address phase behind a CTRL write that clears HOLD sees HOLD as 0
    assign held_idle      = status_idle & ~(write_ctrl & ~ahb_hwdata[0]);

    assign refused        = ~size_ok
                          | ~mapped
                          | (ahb_hwrite & (is_status | is_fallback))
                          | (needs_idle & ~held_idle)
                          | (is_fallback & ~core_up);

    // LO writes stay in LO_HOLD; table reads, HI writes and the end-of-block
    // array go through the handshake.
    assign to_lo_hold     = (is_base | is_range) & ~ahb_haddr[2] & ahb_hwrite;
    assign to_core        = is_eob | ((is_base | is_range) & ~to_lo_hold);

    assign kind           = is_eob   ? KIND_EOB
                          : is_range ? KIND_RANGE
                          :            KIND_BASE;
    assign index          = is_eob   ? ahb_haddr[9:2]
                          : is_range ? {1'b0, ahb_haddr[9:3]}
                          :            ahb_haddr[10:3];

    // ------------------------------------------------------------------------
    // Response state and register file
    // ------------------------------------------------------------------------
    wire          waiting;
    wire          abort;
    wire          handshake_free;
    wire          taken;
    wire          zero_wait;
    wire          data_phase_next;

    assign waiting        = ~ready_q & ~resp_q;
    assign abort          = waiting & ~core_up;
    assign handshake_free = ~request & ~acknowledge_sync & (settle == 3'd0);
    assign taken          = address_phase & ready_q;
    assign zero_wait      = taken & ~refused & ~to_core;

    // Open data phase of this slave, as the bus sees it
    // The flop has no reset, so that a data phase cut off by a fabric reset
    // is still known at its end and answered with ERROR.  At power-up it holds
    // garbage, and a bus that wires HREADY from ahb_hreadyout never updates it
    // during the reset, so it clears while both resets are asserted.
    assign data_phase_next = ahb_hready ? (ahb_hsel & ahb_htrans[1])
                                        : (data_phase & ~(rst & ~core_up));

    always @(posedge clk)
        data_phase <= data_phase_next;

    always @(posedge clk) begin
        if (rst) begin
            ready_q          <= ~data_phase_next;
            resp_q           <= data_phase_next;
            request          <= 1'b0;
            read_transfer    <= 1'b0;
        end else begin
            if (waiting) begin
                if (abort) begin
                    resp_q  <= 1'b1;
                    request <= 1'b0;
                end else if (handshake_free) begin
                    request <= 1'b1;
                end else if (request & acknowledge_sync) begin
                    ready_q       <= 1'b1;
                    request       <= 1'b0;
                    read_transfer <= ~access_write;
                end
            end else if (~ready_q) begin
                ready_q <= 1'b1;
            end else if (taken) begin
                ready_q       <= ~refused & ~to_core;
                resp_q        <= refused;
                read_transfer <= 1'b0;
            end else begin
                resp_q        <= 1'b0;
                read_transfer <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | abort)
            settle <= SETTLE_CYCLES;
        else if (settle != 3'd0)
            settle <= settle - 3'd1;
    end

    // Data phase selects
    always @(posedge clk) begin
        if (rst) begin
            write_ctrl       <= 1'b0;
            write_threshold  <= 1'b0;
            write_bit_cost   <= 1'b0;
            write_dist_shift <= 1'b0;
            write_lo         <= 1'b0;
            read_ctrl        <= 1'b0;
            read_status      <= 1'b0;
            read_threshold   <= 1'b0;
            read_bit_cost    <= 1'b0;
            read_dist_shift  <= 1'b0;
            read_fallback    <= 1'b0;
        end else begin
            write_ctrl       <= zero_wait & ahb_hwrite & is_ctrl;
            write_threshold  <= zero_wait & ahb_hwrite & is_threshold;
            write_bit_cost   <= zero_wait & ahb_hwrite & is_bit_cost;
            write_dist_shift <= zero_wait & ahb_hwrite & is_dist_shift;
            write_lo         <= zero_wait & to_lo_hold;
            read_ctrl        <= zero_wait & ~ahb_hwrite & is_ctrl;
            read_status      <= zero_wait & ~ahb_hwrite & is_status;
            read_threshold   <= zero_wait & ~ahb_hwrite & is_threshold;
            read_bit_cost    <= zero_wait & ~ahb_hwrite & is_bit_cost;
            read_dist_shift  <= zero_wait & ~ahb_hwrite & is_dist_shift;
            read_fallback    <= zero_wait & ~ahb_hwrite & is_fallback;
        end
    end

    // Access held for the core
    always @(posedge clk) begin
        if (taken & ~refused & to_core) begin
            access_write <= ahb_hwrite;
            access_kind  <= kind;
            access_high  <= ahb_haddr[2];
            access_index <= index;
        end
    end

    // Write data enters with the request, read data leaves with the acknowledge.
    // The low half of the access word is LO_HOLD copied with the request: the
    // copy has no reset, so a fabric reset that clears LO_HOLD while the core
    // loads the word leaves the word intact.
    always @(posedge clk) begin
        if (waiting & ~abort & handshake_free & access_write)
            transfer_data <= ahb_hwdata;
        else if (waiting & ~abort & request & acknowledge_sync & ~access_write)
            transfer_data <= core_response;
    end

    always @(posedge clk) begin
        if (waiting & ~abort & handshake_free)
            transfer_low <= lo_hold;
    end

    // Registers written at the end of the data phase
    // A CTRL write that ends on the edge where the synchronized reset asserts
    // leaves HOLD alone, and the reset clears HOLD on the next edge together
    // with the configuration. HOLD thus never falls one edge ahead of a
    // configuration change, which the core would sample as it changes.
    always @(posedge clk) begin
        if (rst) begin
            hold       <= 1'b0;
            threshold  <= 20'd0;
            bit_cost   <= 16'd0;
            dist_shift <= 4'd0;
            lo_hold    <= 32'd0;
        end else begin
            if (write_ctrl & ~rst_next)
                hold <= ahb_hwdata[0];
            if (write_threshold)
                threshold <= ahb_hwdata[19:0];
            if (write_bit_cost)
                bit_cost <= ahb_hwdata[15:0];
            if (write_dist_shift)
                dist_shift <= ahb_hwdata[3:0];
            if (write_lo)
                lo_hold <= ahb_hwdata;
        end
    end

    // IDLE blank and fallback count copy
    always @(posedge clk) begin
        if (rst | ~hold)
            blank <= BLANK_CYCLES;
        else if (blank != 3'd0)
            blank <= blank - 3'd1;
    end

    // The core's counter is static while the block is held idle.  It clears
    // with a core reset, and so does this copy.
    always @(posedge clk) begin
        if (rst | ~core_up)
            fallback_copy <= 32'd0;
        else if (status_idle)
            fallback_copy <= core_fallback;
    end

    assign access_wdata  = {transfer_data, transfer_low};

    // ------------------------------------------------------------------------
    // Response outputs
    // ------------------------------------------------------------------------
    assign ahb_hreadyout = ready_q & ~rst;
    assign ahb_hresp     = resp_q & ~rst;

    assign ahb_hrdata    = ({32{read_ctrl}}       & {31'd0, hold})
                         | ({32{read_status}}     & {30'd0, core_up, status_idle})
                         | ({32{read_threshold}}  & {12'd0, threshold})
                         | ({32{read_bit_cost}}   & {16'd0, bit_cost})
                         | ({32{read_dist_shift}} & {28'd0, dist_shift})
                         | ({32{read_fallback}}   & fallback_copy)
                         | ({32{read_transfer}}   & transfer_data);

endmodule
