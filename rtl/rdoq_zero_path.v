// ----------------------------------------------------------------------------
// rdoq_zero_path.v  Rates of the first nonzero level, literal costs
// ----------------------------------------------------------------------------
module rdoq_zero_path (
    input  wire          pipe_clk,
    input  wire [1119:0] entries,        // end-of-block entries 0 to 69
    input  wire [15:0]   bit_cost,

    input  wire [9:0]    position,       // multiply stage
    input  wire          plane_multiply,

    input  wire          plane_context,  // context stage
    input  wire [1:0]    eob_context,
    input  wire [1:0]    range_group,
    input  wire [15:0]   choice_code,    // {choice 1, choice 0}, as rdoq_level_code
    input  wire [9:0]    literal,        // {choice 1, choice 0}

    input  wire          first_nonzero,  // rate stage: choice 0 is a nonzero level
    output reg  [41:0]   literal_costs,  // rate stage, {choice 1, choice 0}
    output reg  [39:0]   zero_rates      // step stage, {choice 1, choice 0}
);

    localparam [19:0] RATE_MAX = 20'hFFFFF;

    // Array regions
    // Position class costs (22 entries), last-coefficient base costs (24,
    // three a context) and last-coefficient range words (24, four a group).
    wire [351:0] class_costs;
    wire [383:0] symbol_costs;
    wire [383:0] last_words;

    assign class_costs  = entries[351:0];
    assign symbol_costs = entries[735:352];
    assign last_words   = entries[1119:736];

    // Multiply stage: position class cost and its extra bits.
    // The class is the bit length of the position (end of block less one).
    reg  [3:0]  eob_class;
    wire [3:0]  extra_bits;
    wire [4:0]  class_index;
    wire [15:0] class_entry;
    wire [19:0] class_cost;

    integer n;
    always @* begin
        eob_class = 4'd0;
        for (n = 0; n < 10; n = n + 1) begin
            if (position[n]) begin
                eob_class = n[3:0] + 4'd1;
            end
        end
    end

    assign extra_bits  = (eob_class == 4'd0) ? 4'd0 : eob_class - 4'd1;
    assign class_index = (plane_multiply ? 5'd11 : 5'd0) + {1'b0, eob_class};
    assign class_entry = class_costs[{class_index, 4'd0} +: 16];
    assign class_cost  = {4'd0, class_entry} + ({16'd0, extra_bits} * {4'd0, bit_cost});

    reg  [19:0] class_cost_context;

    always @(posedge pipe_clk) begin
        class_cost_context <= class_cost;
    end

    // Context stage: last-coefficient base symbol and range part
    wire [47:0] symbol_triple;
    wire [63:0] last_word;
    wire [2:0]  word_index;

    assign symbol_triple = symbol_costs[48*{plane_context, eob_context} +: 48];
    assign word_index    = (plane_context ? 3'd3 : 3'd0) + {1'b0, range_group};
    assign last_word     = last_words[64*word_index +: 64];

    integer c;
    reg  [7:0]  code;
    reg  [15:0] symbol_cost;
    reg  [17:0] quotient_cost;
    reg  [15:0] tail_cost;
    reg  [41:0] partial;
    reg  [41:0] literal_cost;
    always @* begin
        for (c = 0; c < 2; c = c + 1) begin
            code = choice_code[8*c +: 8];
            case (code[1:0])
                2'd2:    symbol_cost = symbol_triple[31:16];
                2'd3:    symbol_cost = symbol_triple[47:32];
                default: symbol_cost = symbol_triple[15:0];
            endcase
            quotient_cost = {2'd0, last_word[63:48]} * {15'd0, code[4:2]};
            case (code[6:5])
                2'd0:    tail_cost = last_word[15:0];
                2'd1:    tail_cost = last_word[31:16];
                default: tail_cost = last_word[47:32];
            endcase
            partial[21*c +: 21] = {1'd0, class_cost_context}
                                + {5'd0, symbol_cost}
                                + {3'd0, quotient_cost}
                                + (code[7] ? {5'd0, tail_cost} : 21'd0);
            literal_cost[21*c +: 21] = {16'd0, literal[5*c +: 5]} * {5'd0, bit_cost};
        end
    end

    reg  [41:0] partial_rate;

    always @(posedge pipe_clk) begin
        partial_rate  <= partial;
        literal_costs <= literal_cost;
    end

    // Rate stage: add the literal cost and saturate
    wire [21:0] sum0;
    wire [21:0] sum1;
    wire [19:0] rate0;
    wire [19:0] rate1;

    assign sum0  = {1'd0, partial_rate[20:0]} + {1'd0, literal_costs[20:0]};
    assign sum1  = {1'd0, partial_rate[41:21]} + {1'd0, literal_costs[41:21]};
    assign rate0 = (sum0[21:20] != 2'd0) ? RATE_MAX : sum0[19:0];
    assign rate1 = (sum1[21:20] != 2'd0) ? RATE_MAX : sum1[19:0];

    // A zero level costs nothing on the all-zero path
    always @(posedge pipe_clk) begin
        zero_rates <= {rate1, first_nonzero ? rate0 : 20'd0};
    end

endmodule
