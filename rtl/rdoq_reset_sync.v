// ----------------------------------------------------------------------------
// rdoq_reset_sync.v  Reset catch and synchronous release
// ----------------------------------------------------------------------------
module rdoq_reset_sync (
    input  wire clk,
    input  wire rst_n_raw,
    input  wire scan_mode,
    output wire rst,
    output wire rst_next
);

    reg catch1;
    reg catch2;
    reg stage1;
    reg stage2;

    // Catch stages
    // These clear asynchronously so that a reset pulse shorter than a clock
    // period is still seen.  Their outputs are never used directly.
    always @(posedge clk or negedge rst_n_raw) begin
        if (!rst_n_raw) begin
            catch1 <= 1'b0;
            catch2 <= 1'b0;
        end else begin
            catch1 <= 1'b1;
            catch2 <= catch1;
        end
    end

    // Synchronous stages
    // Assertion and release both reach the logic on a clock edge, so no
    // running register or port sees a reset edge between clock edges.
    always @(posedge clk) begin
        stage1 <= catch2;
        stage2 <= stage1;
    end

    // Test bypass
    // The select is a kit cell of its own, so that synthesis cannot fold the
    // raw reset into the logic that the reset drives, where a held scan_mode
    // would no longer visibly cut it off.
    wire functional_mode;
    wire raw_asserted;
    wire synchronized_asserted;

    assign functional_mode       = !scan_mode;
    assign raw_asserted          = !rst_n_raw;
    assign synchronized_asserted = !stage2;

    // The synchronized reset asserts on the next edge
    assign rst_next = !stage1;

    AO22x2_ASAP7_75t_L u_select (
        .A1 (scan_mode),
        .A2 (raw_asserted),
        .B1 (functional_mode),
        .B2 (synchronized_asserted),
        .Y  (rst)
    );

endmodule
