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
    input  wire [SURVIVORS*56-1:0]        table_rates,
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

    integer slot;
    always @(posedge state_clk) begin
        for (slot = 0; slot < SURVIVORS; slot = slot + 1) begin
            pointer[slot*POINTER_BITS +: POINTER_BITS] <= init_step ? {POINTER_BITS{1'b0}}
                                                        : encode(next_parent[slot*SURVIVORS +: SURVIVORS]);
        end
    end

    // Route by the registered pointers first, while the live selection
    // settles, so that only one multiplexer follows the live selection
    wire [SURVIVORS*56-1:0] routed;
    reg  [SURVIVORS*56-1:0] next_rates;

    genvar y;
    generate
        for (y = 0; y < SURVIVORS; y = y + 1) begin : g_route
            wire [POINTER_BITS-1:0] source;
            reg  [55:0]             picked;

            assign source = pointer[y*POINTER_BITS +: POINTER_BITS];

            integer n;
            always @* begin
                picked = 56'd0;
                for (n = 0; n < SURVIVORS; n = n + 1) begin
                    picked = picked | ({56{source == n[POINTER_BITS-1:0]}} & table_rates[n*56 +: 56]);
                end
            end

            assign routed[y*56 +: 56] = picked;
        end
    endgenerate

    integer x;
    integer k;
    reg [55:0] chosen;
    always @* begin
        for (x = 0; x < SURVIVORS; x = x + 1) begin
            chosen = 56'd0;
            for (k = 0; k < SURVIVORS; k = k + 1) begin
                chosen = chosen | ({56{next_parent[x*SURVIVORS+k]}} & routed[k*56 +: 56]);
            end
            next_rates[x*56 +: 56] = chosen;
        end
    end

    always @(posedge rate_clk) begin
        rates <= next_rates;
    end

endmodule
