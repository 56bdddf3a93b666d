// ----------------------------------------------------------------------------
// rdoq_input.v  Coefficient port, header queue and coefficient buffer
// ----------------------------------------------------------------------------
module rdoq_input (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,
    input  wire           hold,

    input  wire           coef_valid,
    output wire           coef_ready,
    input  wire           coef_first,
    input  wire [127:0]   coef_data,

    output wire           hdr_valid,
    output wire [1:0]     hdr_wcode,
    output wire [1:0]     hdr_hcode,
    output wire [1:0]     hdr_class,
    output wire           hdr_plane,
    output wire [10:0]    hdr_e,
    output wire [15:0]    hdr_dc_step,
    output wire [15:0]    hdr_ac_step,
    input  wire           hdr_take,

    output wire [8:0]     words_ready,
    input  wire           rd_en,
    input  wire [7:0]     rd_addr,
    output wire [127:0]   rd_data,
    input  wire           buf_release,

    output wire           empty
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Beat register
    reg           beat_valid;
    reg           beat_first;
    reg  [127:0]  beat_data;
    reg           ready_q;

    // Framing
    reg           expect_header;
    reg  [7:0]    write_row;

    // Buffers and header queue, one entry a buffer
    reg           write_buf;
    reg           take_buf;
    reg           read_buf;
    reg           data_buf;
    reg  [1:0]    busy;
    reg  [1:0]    hdr_pending;
    reg  [8:0]    words0;
    reg  [8:0]    words1;
    reg  [49:0]   header0;
    reg  [49:0]   header1;

    // ------------------------------------------------------------------------
    // Beat classes
    // ------------------------------------------------------------------------
    wire          accept;
    wire          beat_header;
    wire          beat_drop;
    wire          beat_coef;
    wire          coef_buf;
    wire          collide;
    wire          header_go;
    wire          coef_go;
    wire          beat_leave;

    assign accept      = coef_valid & coef_ready;
    assign beat_header = beat_valid & expect_header & beat_first;
    assign beat_drop   = beat_valid & expect_header & ~beat_first;
    assign beat_coef   = beat_valid & ~expect_header;

    // Coefficient beats go to the buffer of the last header taken
    assign coef_buf    = ~write_buf;
    assign collide     = rd_en & (read_buf == coef_buf);
    assign header_go   = beat_header & ~busy[write_buf];
    assign coef_go     = beat_coef & ~collide;
    assign beat_leave  = beat_drop | header_go | coef_go;

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    wire [1:0]    beat_wcode;
    wire [1:0]    beat_hcode;
    wire [1:0]    beat_class;
    wire [10:0]   beat_e;
    wire [2:0]    area_log;
    wire [10:0]   area;
    wire [10:0]   e_limited;
    wire [8:0]    group_count;
    wire [49:0]   header_word;

    assign beat_wcode  = beat_data[1:0];
    assign beat_hcode  = beat_data[3:2];
    assign beat_class  = (beat_data[5:4] == 2'd3) ? 2'd0 : beat_data[5:4];
    assign beat_e      = beat_data[17:7];
    assign area_log    = {1'b0, beat_wcode} + {1'b0, beat_hcode};
    assign area        = 11'd16 << area_log;
    assign e_limited   = (beat_e > area) ? area : beat_e;
    assign group_count = e_limited[10:2] + {8'd0, (e_limited[1:0] != 2'd0)};

    assign header_word = {beat_data[49:18], e_limited, beat_data[6], beat_class, beat_hcode, beat_wcode};

    // ------------------------------------------------------------------------
    // Next state of the framing and buffers
    // ------------------------------------------------------------------------
    reg           expect_header_next;
    reg  [7:0]    write_row_next;
    reg           write_buf_next;
    reg           read_buf_next;
    reg  [1:0]    busy_next;

    always @* begin
        expect_header_next = expect_header;
        write_row_next     = write_row;
        write_buf_next     = write_buf;
        read_buf_next      = read_buf;
        busy_next          = busy;

        if (header_go) begin
            busy_next[write_buf] = 1'b1;
            write_buf_next       = ~write_buf;
            expect_header_next   = (group_count == 9'd0);
            write_row_next       = group_count[7:0] - 8'd1;
        end

        if (coef_go) begin
            write_row_next     = write_row - 8'd1;
            expect_header_next = (write_row == 8'd0);
        end

        if (buf_release) begin
            busy_next[read_buf] = 1'b0;
            read_buf_next       = ~read_buf;
        end
    end

    // ------------------------------------------------------------------------
    // Ready, one cycle ahead
    // ------------------------------------------------------------------------
    // coef_ready is a register, so the beat that will sit in the beat register
    // next cycle must be known to leave it then.  A coefficient beat for the
    // buffer that the trellis may read can be held up by that read, which is
    // not known a cycle ahead, so no beat is taken behind it.
    wire          next_valid;
    wire          next_first;
    wire          next_e_zero;
    wire          next_header;
    wire          next_drop;
    wire          next_coef;
    wire          next_leaves;
    wire          header_after;
    wire          ready_next;

    assign next_valid   = accept | (beat_valid & ~beat_leave);
    assign next_first   = accept ? coef_first : beat_first;
    assign next_e_zero  = accept ? (coef_data[17:7] == 11'd0) : (beat_e == 11'd0);
    assign next_header  = expect_header_next & next_first;
    assign next_drop    = expect_header_next & ~next_first;
    assign next_coef    = ~expect_header_next;
    assign next_leaves  = next_drop
                        | (next_header & ~busy_next[write_buf_next])
                        | (next_coef & (write_buf_next == read_buf_next));

    // HOLD refuses every beat once a header is expected
    assign header_after = ~next_valid ? expect_header_next
                        : next_coef   ? (write_row_next == 8'd0)
                        :               (next_drop | next_e_zero);
    assign ready_next   = (~next_valid | next_leaves) & ~(hold & header_after);

    assign coef_ready   = ready_q & ~rst;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            beat_valid    <= 1'b0;
            ready_q       <= ~hold;
            expect_header <= 1'b1;
            write_row     <= 8'd0;
            write_buf     <= 1'b0;
            take_buf      <= 1'b0;
            read_buf      <= 1'b0;
            busy          <= 2'b00;
            hdr_pending   <= 2'b00;
            words0        <= 9'd0;
            words1        <= 9'd0;
        end else begin
            beat_valid    <= next_valid;
            ready_q       <= ready_next;
            expect_header <= expect_header_next;
            write_row     <= write_row_next;
            write_buf     <= write_buf_next;
            read_buf      <= read_buf_next;

            busy          <= busy_next;

            if (header_go)
                hdr_pending[write_buf] <= 1'b1;
            if (hdr_take) begin
                hdr_pending[take_buf] <= 1'b0;
                take_buf              <= ~take_buf;
            end

            // Words written, cleared when the buffer is released
            if (buf_release & ~read_buf)
                words0 <= 9'd0;
            else if (coef_go & ~coef_buf)
                words0 <= words0 + 9'd1;

            if (buf_release & read_buf)
                words1 <= 9'd0;
            else if (coef_go & coef_buf)
                words1 <= words1 + 9'd1;
        end
    end

    // Buffer that the read data comes from
    always @(posedge clk) begin
        data_buf <= read_buf;
    end

    // ------------------------------------------------------------------------
    // Data registers behind clock gates
    // ------------------------------------------------------------------------
    wire          beat_clk;
    wire          header0_clk;
    wire          header1_clk;

    rdoq_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    rdoq_clock_gate u_header0_gate (
        .clk         (clk),
        .enable      (header_go & ~write_buf),
        .test_enable (scan_en),
        .gated_clk   (header0_clk)
    );

    rdoq_clock_gate u_header1_gate (
        .clk         (clk),
        .enable      (header_go & write_buf),
        .test_enable (scan_en),
        .gated_clk   (header1_clk)
    );

    always @(posedge beat_clk) begin
        beat_first <= coef_first;
        beat_data  <= coef_data;
    end

    always @(posedge header0_clk) begin
        header0 <= header_word;
    end

    always @(posedge header1_clk) begin
        header1 <= header_word;
    end

    // ------------------------------------------------------------------------
    // Header to the trellis
    // ------------------------------------------------------------------------
    wire [49:0]   header_out;

    assign header_out  = take_buf ? header1 : header0;
    assign hdr_valid   = hdr_pending[take_buf];
    assign hdr_wcode   = header_out[1:0];
    assign hdr_hcode   = header_out[3:2];
    assign hdr_class   = header_out[5:4];
    assign hdr_plane   = header_out[6];
    assign hdr_e       = header_out[17:7];
    assign hdr_dc_step = header_out[33:18];
    assign hdr_ac_step = header_out[49:34];

    assign words_ready = read_buf ? words1 : words0;

    // ------------------------------------------------------------------------
    // Coefficient buffer macros
    // ------------------------------------------------------------------------
    // The trellis read goes first; the beat then stays in its register.
    wire          read0;
    wire          read1;
    wire          write0;
    wire          write1;
    wire [127:0]  rdata0;
    wire [127:0]  rdata1;

    assign read0  = rd_en & ~read_buf;
    assign read1  = rd_en & read_buf;
    assign write0 = coef_go & ~coef_buf;
    assign write1 = coef_go & coef_buf;

    rdoq_sram_256x128 u_buffer0 (
        .clk   (clk),
        .ce    (read0 | write0),
        .we    (write0),
        .addr  (read0 ? rd_addr : write_row),
        .wdata (beat_data),
        .rdata (rdata0)
    );

    rdoq_sram_256x128 u_buffer1 (
        .clk   (clk),
        .ce    (read1 | write1),
        .we    (write1),
        .addr  (read1 ? rd_addr : write_row),
        .wdata (beat_data),
        .rdata (rdata1)
    );

    assign rd_data = data_buf ? rdata1 : rdata0;

    assign empty   = ~beat_valid & (busy == 2'b00);

endmodule
