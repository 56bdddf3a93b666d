// ----------------------------------------------------------------------------
// rdoq_slot_select.v  Slot k takes the k-th marked candidate
// ----------------------------------------------------------------------------
module rdoq_slot_select #(
    parameter COUNT = 24,
    parameter SLOTS = 8
) (
    input  wire [COUNT-1:0]           mask,
    output wire [(SLOTS-1)*COUNT-1:0] pick
);

    // Counts are thermometer codes, bit n-1 set when at least n are marked.
    // They saturate at SLOTS-1, the most any slot needs to tell apart.
    localparam TOP    = SLOTS - 1;
    localparam LEVELS = 5;

    function [TOP-1:0] merge;
        input [TOP-1:0] left;
        input [TOP-1:0] right;
        integer n;
        integer u;
        begin
            for (n = 1; n <= TOP; n = n + 1) begin
                merge[n-1] = left[n-1] | right[n-1];
                for (u = 1; u < n; u = u + 1) begin
                    merge[n-1] = merge[n-1] | (left[u-1] & right[n-u-1]);
                end
            end
        end
    endfunction

    // Marks before each candidate, in log depth. Level l adds the count
    // 2^(l-1) places back.
    genvar i;
    genvar l;
    genvar k;
    generate
        for (l = 0; l <= LEVELS; l = l + 1) begin : g_level
            wire [COUNT*TOP-1:0] count;

            for (i = 0; i < COUNT; i = i + 1) begin : g_node
                if (l == 0 && i == 0) begin : g_start
                    assign count[i*TOP +: TOP] = {TOP{1'b0}};
                end else if (l == 0) begin : g_leaf
                    assign count[i*TOP +: TOP] = {{(TOP-1){1'b0}}, mask[i-1]};
                end else if (i >= (1 << (l - 1))) begin : g_merge
                    assign count[i*TOP +: TOP] = merge(g_level[l-1].count[i*TOP +: TOP],
                                                       g_level[l-1].count[(i-(1<<(l-1)))*TOP +: TOP]);
                end else begin : g_pass
                    assign count[i*TOP +: TOP] = g_level[l-1].count[i*TOP +: TOP];
                end
            end
        end

        // Candidate i goes to slot k when it is marked and exactly k-1 come before it
        for (i = 0; i < COUNT; i = i + 1) begin : g_pick
            wire [TOP:0] earlier;

            assign earlier = {g_level[LEVELS].count[i*TOP +: TOP], 1'b1};

            for (k = 1; k < SLOTS; k = k + 1) begin : g_slot
                assign pick[(k-1)*COUNT+i] = mask[i] & earlier[k-1] & ~earlier[k];
            end
        end
    endgenerate

endmodule
