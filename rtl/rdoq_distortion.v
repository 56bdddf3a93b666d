// ----------------------------------------------------------------------------
// rdoq_distortion.v  Squared error of the three candidate levels
// ----------------------------------------------------------------------------
module rdoq_distortion (
    input  wire        pipe_clk,
    input  wire [3:0]  shift,
    input  wire [17:0] abs_coef,         // multiply stage
    input  wire [13:0] magnitude,
    input  wire [15:0] dequant_step,
    output reg  [59:0] distortion        // step stage, choice c at [20c+19:20c]
);

    localparam [17:0] ERROR_MAX = 18'h3FFFF;
    localparam [19:0] DIST_MAX  = 20'hFFFFF;

    // Multiply stage: magnitude times step
    wire [29:0] product;

    assign product = {16'd0, magnitude} * {14'd0, dequant_step};

    reg  [29:0] product_context;
    reg  [17:0] coef_context;
    reg  [15:0] step_context;

    always @(posedge pipe_clk) begin
        product_context <= product;
        coef_context    <= abs_coef;
        step_context    <= dequant_step;
    end

    // Context stage: errors of levels M0 and M0-1, clamped
    wire [31:0] error0;
    wire [31:0] error1;
    wire [31:0] size0;
    wire [31:0] size1;
    wire [17:0] clamp0;
    wire [17:0] clamp1;

    assign error0 = {14'd0, coef_context} - {2'd0, product_context};
    assign error1 = error0 + {16'd0, step_context};
    assign size0  = error0[31] ? (32'd0 - error0) : error0;
    assign size1  = error1[31] ? (32'd0 - error1) : error1;
    assign clamp0 = (size0[31:18] != 14'd0) ? ERROR_MAX : size0[17:0];
    assign clamp1 = (size1[31:18] != 14'd0) ? ERROR_MAX : size1[17:0];

    reg  [53:0] clamp_rate;

    always @(posedge pipe_clk) begin
        clamp_rate <= {coef_context, clamp1, clamp0};
    end

    // Rate stage: square, shift, saturate
    reg  [59:0] distortion_rate;

    integer c;
    reg  [35:0] square;
    reg  [35:0] scaled;
    always @* begin
        for (c = 0; c < 3; c = c + 1) begin
            square = {18'd0, clamp_rate[18*c +: 18]} * {18'd0, clamp_rate[18*c +: 18]};
            scaled = square >> shift;
            distortion_rate[20*c +: 20] = (scaled[35:20] != 16'd0) ? DIST_MAX : scaled[19:0];
        end
    end

    always @(posedge pipe_clk) begin
        distortion <= distortion_rate;
    end

endmodule
