// ----------------------------------------------------------------------------
// rdoq_zero_path.v  Rates of the first nonzero level, literal costs
// ----------------------------------------------------------------------------
module rdoq_zero_path (
    input  wire          pipe_clk,
    input  wire [1375:0] entries,
    input  wire [15:0]   bit_cost,

    input  wire [9:0]    position,       // multiply stage
    input  wire          plane_multiply,

    input  wire          plane_context,  // context stage
    input  wire [1:0]    eob_context,
    input  wire [1:0]    range_group,
    input  wire [15:0]   choice_code,    // {choice 1, choice 0}, as rdoq_level_code
    input  wire [9:0]    literal,        // {choice 1, choice 0}

    input  wire          first_nonzero,  // rate stage: choice 0 is a nonzero level
    output wire [39:0]   zero_rates,     // {choice 1, choice 0}
    output reg  [41:0]   literal_costs   // {choice 1, choice 0}
);

    localparam [19:0] RATE_MAX = 20'hFFFFF;

    function [15:0] entry;
        input [1375:0] array;
        input [6:0]    index;
        begin
            entry = array[{index, 4'd0} +: 16];
        end
    endfunction

    // Multiply stage: position class cost and its extra bits.
    // The class is the bit length of the position (end of block less one).
    reg  [3:0]  eob_class;
    wire [3:0]  extra_bits;
    wire [6:0]  class_index;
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
    assign class_index = (plane_multiply ? 7'd11 : 7'd0) + {3'd0, eob_class};
    assign class_cost  = {4'd0, entry(entries, class_index)}
                       + ({16'd0, extra_bits} * {4'd0, bit_cost});

    reg  [19:0] class_cost_context;

    always @(posedge pipe_clk) begin
        class_cost_context <= class_cost;
    end

    // Context stage: last-coefficient base symbol and range part
    wire [6:0]  symbol_start;
    wire [6:0]  word_start;
    wire [15:0] last_word0;
    wire [15:0] last_word1;
    wire [15:0] last_word2;
    wire [15:0] last_word3;
    reg  [41:0] partial;
    reg  [41:0] literal_cost;

    assign symbol_start = 7'd22 + (plane_context ? 7'd12 : 7'd0) + {3'd0, eob_context, 2'd0}
                        - {5'd0, eob_context};
    assign word_start   = 7'd46 + (plane_context ? 7'd12 : 7'd0) + {3'd0, range_group, 2'd0};
    assign last_word0   = entry(entries, word_start);
    assign last_word1   = entry(entries, word_start + 7'd1);
    assign last_word2   = entry(entries, word_start + 7'd2);
    assign last_word3   = entry(entries, word_start + 7'd3);

    integer c;
    reg  [7:0]  code;
    reg  [15:0] symbol_cost;
    reg  [17:0] quotient_cost;
    reg  [15:0] tail_cost;
    always @* begin
        for (c = 0; c < 2; c = c + 1) begin
            code          = choice_code[8*c +: 8];
            symbol_cost   = entry(entries, symbol_start + {5'd0, code[1:0]} - 7'd1);
            quotient_cost = {2'd0, last_word3} * {15'd0, code[4:2]};
            case (code[6:5])
                2'd0:    tail_cost = last_word0;
                2'd1:    tail_cost = last_word1;
                default: tail_cost = last_word2;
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
    assign zero_rates = {rate1, first_nonzero ? rate0 : 20'd0};

endmodule
