// ----------------------------------------------------------------------------
// rdoq_slot_rate.v  Candidate rates from a slot's two table words
// ----------------------------------------------------------------------------
module rdoq_slot_rate (
    input  wire [63:0] base_word,
    input  wire [63:0] range_word,
    input  wire [15:0] choice_code,      // {choice 1, choice 0}, as rdoq_level_code
    input  wire [41:0] literal_costs,    // {choice 1, choice 0}
    output wire [55:0] rates             // {choice 2 (16), choice 1 (20), choice 0 (20)}
);

    localparam [19:0] RATE_MAX = 20'hFFFFF;

    wire [15:0] range_cost3;

    assign range_cost3 = range_word[63:48];

    // Base cost, quotient terms, tail cost and literal cost as one
    // carry-save sum; the whole fits in 21 bits. A quotient of 4 comes with
    // no other quotient bit, so it shares a term with the quotient's bit 0.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_choice
            wire [7:0]  code;
            reg  [15:0] symbol_cost;
            reg  [15:0] tail_cost;
            wire [20:0] term_symbol;
            wire [20:0] term_odd;
            wire [20:0] term_twice;
            wire [20:0] term_tail;
            wire [20:0] term_literal;
            wire [20:0] sum1;
            wire [20:0] carry1;
            wire [20:0] sum2;
            wire [20:0] carry2;
            wire [20:0] sum3;
            wire [20:0] carry3;
            wire [20:0] total;

            assign code = choice_code[8*c +: 8];

            always @* begin
                case (code[1:0])
                    2'd0:    symbol_cost = base_word[15:0];
                    2'd1:    symbol_cost = base_word[31:16];
                    2'd2:    symbol_cost = base_word[47:32];
                    default: symbol_cost = base_word[63:48];
                endcase
                case (code[6:5])
                    2'd0:    tail_cost = range_word[15:0];
                    2'd1:    tail_cost = range_word[31:16];
                    default: tail_cost = range_word[47:32];
                endcase
            end

            assign term_symbol  = {5'd0, symbol_cost};
            assign term_odd     = code[4] ? {3'd0, range_cost3, 2'b00}
                                : code[2] ? {5'd0, range_cost3}
                                :           21'd0;
            assign term_twice   = code[3] ? {4'd0, range_cost3, 1'b0} : 21'd0;
            assign term_tail    = code[7] ? {5'd0, tail_cost} : 21'd0;
            assign term_literal = literal_costs[21*c +: 21];

            rdoq_carry_save #(
                .WIDTH (21)
            ) u_first (
                .a        (term_symbol),
                .b        (term_odd),
                .c        (term_twice),
                .carry_in (1'b0),
                .sum      (sum1),
                .carry    (carry1)
            );

            rdoq_carry_save #(
                .WIDTH (21)
            ) u_second (
                .a        (sum1),
                .b        (carry1),
                .c        (term_tail),
                .carry_in (1'b0),
                .sum      (sum2),
                .carry    (carry2)
            );

            rdoq_carry_save #(
                .WIDTH (21)
            ) u_third (
                .a        (sum2),
                .b        (carry2),
                .c        (term_literal),
                .carry_in (1'b0),
                .sum      (sum3),
                .carry    (carry3)
            );

            assign total = sum3 + carry3;
            assign rates[20*c +: 20] = total[20] ? RATE_MAX : total[19:0];
        end
    endgenerate

    // Choice 2 is level 0: the base cost of symbol 0 alone
    assign rates[55:40] = base_word[15:0];

endmodule
