// ----------------------------------------------------------------------------
// rdoq_slot_context.v  Neighbour gather and context classes of a slot
// ----------------------------------------------------------------------------
module rdoq_slot_context (
    input  wire [185:0] window,          // decided levels at offsets 3..64
    input  wire [2:0]   newer_level,     // initial level at offset 1
    input  wire [2:0]   older_level,     // initial level at offset 2
    input  wire [24:0]  geometry,        // rdoq_geometry less the end-of-block context
    output wire [4:0]   base_context,
    output wire [3:0]   range_context
);

    wire [4:0] pair_index;
    wire [5:0] triple_index;
    wire [4:0] neighbour_valid;
    wire       one_dimensional;
    wire [4:0] context_offset;
    wire       magnitude_enable;
    wire [1:0] range_group;

    assign pair_index       = geometry[4:0];
    assign triple_index     = geometry[10:5];
    assign neighbour_valid  = geometry[15:11];
    assign one_dimensional  = geometry[16];
    assign context_offset   = geometry[21:17];
    assign magnitude_enable = geometry[22];
    assign range_group      = geometry[24:23];

    // Extended window: entry n holds the level at offset n+1
    wire [191:0] extended;

    assign extended = {window, older_level, newer_level};

    // Pair and triple of adjacent entries, by log shifters that keep only
    // what reaches their outputs
    wire [98:0]  pair_stage   [0:5];
    wire [191:0] triple_stage [0:6];

    assign pair_stage[0]   = extended[98:0];
    assign triple_stage[0] = extended;

    genvar l;
    generate
        for (l = 0; l < 5; l = l + 1) begin : g_pair
            assign pair_stage[l+1] = pair_index[l] ? (pair_stage[l] >> (3 << l)) : pair_stage[l];
        end
        for (l = 0; l < 6; l = l + 1) begin : g_triple
            assign triple_stage[l+1] = triple_index[l] ? (triple_stage[l] >> (3 << l)) : triple_stage[l];
        end
    endgenerate

    // Neighbours a..e, zero when outside the block or at or beyond e
    wire [2:0] level_a;
    wire [2:0] level_b;
    wire [2:0] level_c;
    wire [2:0] level_d;
    wire [2:0] level_e;

    assign level_a = {3{neighbour_valid[0]}} & (one_dimensional ? newer_level : pair_stage[5][2:0]);
    assign level_b = {3{neighbour_valid[1]}} & pair_stage[5][5:3];
    assign level_c = {3{neighbour_valid[2]}} & triple_stage[6][2:0];
    assign level_d = {3{neighbour_valid[3]}} & triple_stage[6][5:3];
    assign level_e = {3{neighbour_valid[4]}} & triple_stage[6][8:6];

    // Base context: levels capped at 3 over all five
    function [1:0] cap3;
        input [2:0] level;
        begin
            cap3 = level[2] ? 2'd3 : level[1:0];
        end
    endfunction

    wire [3:0] base_sum;
    wire [2:0] base_class;

    assign base_sum     = {2'd0, cap3(level_a)} + {2'd0, cap3(level_b)} + {2'd0, cap3(level_c)}
                        + {2'd0, cap3(level_d)} + {2'd0, cap3(level_e)};
    assign base_class   = (base_sum >= 4'd7) ? 3'd4 : base_sum[3:1] + {2'd0, base_sum[0]};
    assign base_context = context_offset + (magnitude_enable ? {2'd0, base_class} : 5'd0);

    // Range context: three nearest neighbours, capped at 7 already
    wire [4:0] range_sum;
    wire [2:0] range_class;

    assign range_sum     = {2'd0, level_a} + {2'd0, level_b}
                         + {2'd0, one_dimensional ? level_c : level_d};
    assign range_class   = (range_sum >= 5'd7) ? 3'd4 : range_sum[3:1] + {2'd0, range_sum[0]};
    assign range_context = {range_group, 2'd0} + {2'd0, range_group} + {1'd0, range_class};

endmodule
