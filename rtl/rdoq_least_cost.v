// ----------------------------------------------------------------------------
// rdoq_least_cost.v  All-pairs least value, ties to lowest
// ----------------------------------------------------------------------------
module rdoq_least_cost #(
    parameter COUNT = 24,
    parameter WIDTH = 20
) (
    input  wire [COUNT*WIDTH-1:0] value,
    input  wire [COUNT-1:0]       top,     // value stands for the maximum
    input  wire [COUNT-1:0]       valid,
    output wire [COUNT-1:0]       least
);

    // Bit a*COUNT+b (a < b) is set when value a is not above value b. A
    // value flagged top compares as the maximum whatever its bits, which
    // keeps the saturation multiplexer off the compare path.
    wire [COUNT*COUNT-1:0] not_above;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < COUNT; a = a + 1) begin : g_row
            for (b = 0; b < COUNT; b = b + 1) begin : g_column
                if (a < b) begin : g_compare
                    assign not_above[a*COUNT+b] = top[b]
                                                | (~top[a] & (value[a*WIDTH +: WIDTH] <= value[b*WIDTH +: WIDTH]));
                end else begin : g_none
                    assign not_above[a*COUNT+b] = 1'b0;
                end
            end
        end

        // Candidate i wins against every valid a < i by being strictly lower,
        // and against every valid b > i by being not higher
        for (a = 0; a < COUNT; a = a + 1) begin : g_least
            wire [COUNT-1:0] beats;
            for (b = 0; b < COUNT; b = b + 1) begin : g_beats
                if (b < a) begin : g_lower
                    assign beats[b] = ~valid[b] | ~not_above[b*COUNT+a];
                end else if (b > a) begin : g_higher
                    assign beats[b] = ~valid[b] | not_above[a*COUNT+b];
                end else begin : g_self
                    assign beats[b] = valid[a];
                end
            end
            assign least[a] = &beats;
        end
    endgenerate

endmodule
