// ----------------------------------------------------------------------------
// rdoq_final_choice.v  Least total cost slot at the block end
// ----------------------------------------------------------------------------
module rdoq_final_choice #(
    parameter SURVIVORS = 8
) (
    input  wire [SURVIVORS-1:0]    slot_valid,
    input  wire [SURVIVORS*20-1:0] cost,
    input  wire [SURVIVORS-1:0]    nonzero,
    input  wire [SURVIVORS*11-1:0] eob,
    input  wire [SURVIVORS*24-1:0] acc_rate,
    input  wire [SURVIVORS*30-1:0] acc_dist,
    input  wire [15:0]             zero_block_cost,
    input  wire [15:0]             coded_block_cost,
    output reg  [3:0]              chosen_slot,
    output reg  [10:0]             chosen_eob,
    output reg  [23:0]             chosen_rate,
    output wire [31:0]             chosen_dist
);

    localparam [23:0] RATE_MAX = 24'hFFFFFF;

    // Totals and end-of-block rates by slot, beside the compare
    wire [SURVIVORS*21-1:0] total;
    wire [SURVIVORS*24-1:0] rate_with_end;
    wire [SURVIVORS-1:0]    least;

    genvar j;
    generate
        for (j = 0; j < SURVIVORS; j = j + 1) begin : g_slot
            wire [15:0] end_cost;
            wire [24:0] rate_sum;

            assign end_cost   = nonzero[j] ? coded_block_cost : zero_block_cost;
            assign total[j*21 +: 21] = {1'b0, cost[j*20 +: 20]} + {5'd0, end_cost};
            assign rate_sum   = {1'b0, acc_rate[j*24 +: 24]} + {9'd0, end_cost};
            assign rate_with_end[j*24 +: 24] = rate_sum[24] ? RATE_MAX : rate_sum[23:0];
        end
    endgenerate

    rdoq_least_cost #(
        .COUNT (SURVIVORS),
        .WIDTH (21)
    ) u_least (
        .value (total),
        .top   ({SURVIVORS{1'b0}}),
        .valid (slot_valid),
        .least (least)
    );

    reg [29:0] path_dist;

    integer n;
    always @* begin
        chosen_slot = 4'd0;
        chosen_eob  = 11'd0;
        chosen_rate = 24'd0;
        path_dist   = 30'd0;
        for (n = 0; n < SURVIVORS; n = n + 1) begin
            chosen_slot = chosen_slot | ({4{least[n]}} & n[3:0]);
            chosen_eob  = chosen_eob | ({11{least[n]}} & eob[n*11 +: 11]);
            chosen_rate = chosen_rate | ({24{least[n]}} & rate_with_end[n*24 +: 24]);
            path_dist   = path_dist | ({30{least[n]}} & acc_dist[n*30 +: 30]);
        end
    end

    // A path's distortion stays below 1024 * 2^20, so 30 bits never saturate
    assign chosen_dist = {2'd0, path_dist};

endmodule
