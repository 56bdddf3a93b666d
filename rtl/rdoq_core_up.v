// ----------------------------------------------------------------------------
// rdoq_core_up.v  Core-out-of-reset flag for the fabric domain
// ----------------------------------------------------------------------------
module rdoq_core_up (
    input  wire clk,
    input  wire core_rst_n_raw,
    input  wire scan_mode,
    output wire core_up
);

    reg catch1;
    reg catch2;
    reg stage1;
    reg stage2;

    // Catch stages
    // The raw core reset clears these at once, so that even a short core
    // reset takes the flag down.
    always @(posedge clk or negedge core_rst_n_raw) begin
        if (!core_rst_n_raw) begin
            catch1 <= 1'b0;
            catch2 <= 1'b0;
        end else begin
            catch1 <= 1'b1;
            catch2 <= catch1;
        end
    end

    // Synchronous stages
    always @(posedge clk) begin
        stage1 <= catch2;
        stage2 <= stage1;
    end

    // Test bypass, a kit cell of its own as in rdoq_reset_sync
    wire functional_mode;

    assign functional_mode = !scan_mode;

    AO22x2_ASAP7_75t_L u_select (
        .A1 (scan_mode),
        .A2 (core_rst_n_raw),
        .B1 (functional_mode),
        .B2 (stage2),
        .Y  (core_up)
    );

endmodule
