// ----------------------------------------------------------------------------
// rdoq_level_code.v  Symbol, range split and literal bits
// ----------------------------------------------------------------------------
module rdoq_level_code (
    input  wire [13:0] level,
    output wire [7:0]  code,       // {range_tail, range_remainder, range_quotient, base_symbol}
    output wire [4:0]  literal
);

    wire       ranged;
    wire [1:0] base_symbol;
    wire [3:0] range_steps;
    reg  [2:0] range_quotient;
    reg  [1:0] range_remainder;
    wire       range_tail;
    wire [12:0] excess;
    reg  [3:0] excess_msb;

    // Base symbol and range part
    assign ranged       = level >= 14'd3;
    assign base_symbol = ranged ? 2'd3 : level[1:0];
    assign range_steps = (level >= 14'd15) ? 4'd12 : (level[3:0] - 4'd3);

    always @* begin
        case (range_steps)
            4'd0:    {range_quotient, range_remainder} = {3'd0, 2'd0};
            4'd1:    {range_quotient, range_remainder} = {3'd0, 2'd1};
            4'd2:    {range_quotient, range_remainder} = {3'd0, 2'd2};
            4'd3:    {range_quotient, range_remainder} = {3'd1, 2'd0};
            4'd4:    {range_quotient, range_remainder} = {3'd1, 2'd1};
            4'd5:    {range_quotient, range_remainder} = {3'd1, 2'd2};
            4'd6:    {range_quotient, range_remainder} = {3'd2, 2'd0};
            4'd7:    {range_quotient, range_remainder} = {3'd2, 2'd1};
            4'd8:    {range_quotient, range_remainder} = {3'd2, 2'd2};
            4'd9:    {range_quotient, range_remainder} = {3'd3, 2'd0};
            4'd10:   {range_quotient, range_remainder} = {3'd3, 2'd1};
            4'd11:   {range_quotient, range_remainder} = {3'd3, 2'd2};
            default: {range_quotient, range_remainder} = {3'd4, 2'd0};
        endcase
    end

    // Below 3 the range part is empty, and at 12 steps only the quotient counts
    assign range_tail = ranged & (range_steps != 4'd12);
    assign code       = {range_tail, range_remainder, ranged ? range_quotient : 3'd0, base_symbol};

    // Literal bits, one from level 1 and 2*floor(log2(level-14))+1 more from level 15
    assign excess = level[12:0] - 13'd14;

    integer n;
    always @* begin
        excess_msb = 4'd0;
        for (n = 0; n < 13; n = n + 1) begin
            if (excess[n]) begin
                excess_msb = n[3:0];
            end
        end
    end

    assign literal = (level >= 14'd15) ? ({excess_msb, 1'b0} + 5'd2)
                   : {4'd0, level != 14'd0};

endmodule
