// ----------------------------------------------------------------------------
// rdoq_carry_save.v  Three-to-two carry-save compressor
// ----------------------------------------------------------------------------
module rdoq_carry_save #(
    parameter WIDTH = 23
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                    | (a[WIDTH-2:0] & c[WIDTH-2:0])
                    | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    // The free carry position takes an extra unit, used for two's complements
    assign carry    = {majority, carry_in};

endmodule
