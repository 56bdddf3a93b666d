// ----------------------------------------------------------------------------
// rdoq_relative_cost.v  Candidate cost and threshold compare
// ----------------------------------------------------------------------------
module rdoq_relative_cost (
    input  wire [19:0] cost,
    input  wire [19:0] best,
    input  wire [19:0] rate,
    input  wire [19:0] distortion,
    input  wire [19:0] threshold,
    output wire [19:0] value,
    output wire [19:0] raw,              // low bits of the unsaturated sum
    output wire        top,              // value is the saturated maximum
    output wire        below
);

    localparam [19:0] MAX_COST = 20'hFFFFF;

    wire        saturated;
    wire [22:0] cost_sum;
    wire [22:0] cost_carry;
    wire [22:0] total_sum;
    wire [22:0] total_carry;
    wire [22:0] margin_sum;
    wire [22:0] margin_carry;
    wire [21:0] total;
    wire        margin_carry_high;
    wire        margin_sign;

    assign saturated = &cost;

    // cost - best + rate, then + distortion, as one carry-save sum
    rdoq_carry_save #(
        .WIDTH (23)
    ) u_cost (
        .a        ({3'b000, cost}),
        .b        ({3'b111, ~best}),
        .c        ({3'b000, rate}),
        .carry_in (1'b1),
        .sum      (cost_sum),
        .carry    (cost_carry)
    );

    rdoq_carry_save #(
        .WIDTH (23)
    ) u_total (
        .a        (cost_sum),
        .b        (cost_carry),
        .c        ({3'b000, distortion}),
        .carry_in (1'b0),
        .sum      (total_sum),
        .carry    (total_carry)
    );

    // Same sum less the threshold, for its sign only
    rdoq_carry_save #(
        .WIDTH (23)
    ) u_margin (
        .a        (total_sum),
        .b        (total_carry),
        .c        ({3'b111, ~threshold}),
        .carry_in (1'b1),
        .sum      (margin_sum),
        .carry    (margin_carry)
    );

    // Saturating value
    // The true sum is below 3 * 2^20, so 22 bits hold it exactly.
    assign total = total_sum[21:0] + total_carry[21:0];
    assign raw   = total[19:0];
    assign top   = saturated | total[21] | total[20] | (&total[19:0]);
    assign value = top ? MAX_COST : total[19:0];

    // Margin sign by a carry chain alone
    assign margin_carry_high = margin_sum[21:0] > ~margin_carry[21:0];
    assign margin_sign       = margin_sum[22] ^ margin_carry[22] ^ margin_carry_high;
    assign below             = margin_sign & ~saturated;

endmodule
