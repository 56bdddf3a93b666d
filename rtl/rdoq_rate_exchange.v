// ----------------------------------------------------------------------------
// rdoq_rate_exchange.v  Table rates routed to the slots of the step
// ----------------------------------------------------------------------------
module rdoq_rate_exchange #(
    parameter SURVIVORS = 8
) (
    input  wire                           state_clk,
    input  wire                           rate_clk,
    input  wire                           init_step,
    input  wire [SURVIVORS*SURVIVORS-1:0] next_parent,   // live, one-hot per new slot
    input  wire [SURVIVORS-1:0]           next_nonzero,  // live
    input  wire [SURVIVORS*56-1:0]        table_rates,
    input  wire [39:0]                    zero_rates,
    output reg  [SURVIVORS*56-1:0]        rates
);

    localparam POINTER_BITS = (SURVIVORS > 8) ? 4 : 3;

    // Parent of each slot in the step before the live one. The tables were
    // addressed from the windows before that step, so a slot's words belong
    // to its grandparent. After an init every slot points at slot 0.
    reg  [SURVIVORS*POINTER_BITS-1:0] pointer;

    function [POINTER_BITS-1:0] encode;
        input [SURVIVORS-1:0] onehot;
        integer n;
        begin
            encode = {POINTER_BITS{1'b0}};
            for (n = 0; n < SURVIVORS; n = n + 1) begin
                if (onehot[n]) begin
                    encode = encode | n[POINTER_BITS-1:0];
                end
            end
        end
    endfunction

    integer y;
    always @(posedge state_clk) begin
        for (y = 0; y < SURVIVORS; y = y + 1) begin
            pointer[y*POINTER_BITS +: POINTER_BITS] <= init_step ? {POINTER_BITS{1'b0}}
                                                     : encode(next_parent[y*SURVIVORS +: SURVIVORS]);
        end
    end

    // Route by the registered pointers, then by the live selection; a slot
    // whose path has no nonzero level takes the all-zero path's rates
    wire [SURVIVORS*56-1:0] routed;
    reg  [SURVIVORS*56-1:0] next_rates;

    genvar x;
    genvar j;
    generate
        for (x = 0; x < SURVIVORS; x = x + 1) begin : g_route
            wire [POINTER_BITS-1:0] source;
            wire [SURVIVORS*56-1:0] terms;

            assign source = pointer[x*POINTER_BITS +: POINTER_BITS];

            for (j = 0; j < SURVIVORS; j = j + 1) begin : g_term
                localparam [POINTER_BITS-1:0] INDEX = j;

                assign terms[j*56 +: 56] = {56{source == INDEX}} & table_rates[j*56 +: 56];
            end

            assign routed[x*56 +: 56] = or_reduce(terms);
        end
    endgenerate

    function [55:0] or_reduce;
        input [SURVIVORS*56-1:0] terms;
        integer n;
        begin
            or_reduce = 56'd0;
            for (n = 0; n < SURVIVORS; n = n + 1) begin
                or_reduce = or_reduce | terms[n*56 +: 56];
            end
        end
    endfunction

    integer n;
    integer k;
    reg [55:0] chosen;
    always @* begin
        for (n = 0; n < SURVIVORS; n = n + 1) begin
            chosen = 56'd0;
            for (k = 0; k < SURVIVORS; k = k + 1) begin
                chosen = chosen | ({56{next_parent[n*SURVIVORS+k]}} & routed[k*56 +: 56]);
            end
            next_rates[n*56 +: 56] = next_nonzero[n] ? chosen : {16'd0, zero_rates};
        end
    end

    always @(posedge rate_clk) begin
        rates <= next_rates;
    end

endmodule
