// ----------------------------------------------------------------------------
// rdoq_eob_costs.v  End-of-block cost array
// ----------------------------------------------------------------------------
module rdoq_eob_costs (
    input  wire           clk,
    input  wire           scan_en,
    input  wire           eob_we,
    input  wire [6:0]     eob_addr,
    input  wire [15:0]    eob_wdata,
    output wire [15:0]    eob_rdata,
    output wire [1375:0]  entries
);

    localparam ENTRIES = 86;

    // One clock gate an entry, so an entry's flops need no hold multiplexer
    genvar j;
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : g_entry
            localparam [6:0] INDEX = j;

            wire       entry_clk;
            reg [15:0] entry;

            rdoq_clock_gate u_gate (
                .clk         (clk),
                .enable      (eob_we & (eob_addr == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= eob_wdata;
            end

            assign entries[16*j +: 16] = entry;
        end
    endgenerate

    assign eob_rdata = (eob_addr < 7'd86) ? entries[{eob_addr, 4'd0} +: 16] : 16'd0;

endmodule
