// ----------------------------------------------------------------------------
// rdoq_scan_start.v  Row and column of the first scan position
// ----------------------------------------------------------------------------
module rdoq_scan_start (
    input  wire [1:0] wcode,
    input  wire [1:0] hcode,
    input  wire [1:0] mode,              // 0 given, 1 first triangle, 2 last triangle
    input  wire [9:0] index,             // position inside its triangle
    input  wire [4:0] given_row,
    input  wire [4:0] given_column,
    input  wire [5:0] given_diagonal,
    output reg  [4:0] row,
    output reg  [4:0] column,
    output reg  [5:0] diagonal
);

    // Triangle root: the diagonal d with d(d+1)/2 <= index < (d+1)(d+2)/2
    wire [32:0]  reached;
    wire [159:0] root_terms;
    wire [159:0] triangle_terms;
    reg  [4:0]   root;
    reg  [4:0]   triangle;

    genvar k;
    generate
        for (k = 0; k < 33; k = k + 1) begin : g_reached
            if (k == 0) begin : g_zero
                assign reached[k] = 1'b1;
            end else if (k == 32) begin : g_end
                assign reached[k] = 1'b0;
            end else begin : g_compare
                localparam [9:0] START = k * (k + 1) / 2;
                assign reached[k] = index >= START;
            end
        end

        // Only the low bits of d(d+1)/2 matter: index less it is at most d
        for (k = 0; k < 32; k = k + 1) begin : g_root
            localparam integer  START = k * (k + 1) / 2;
            localparam [4:0]    ROOT  = k;
            localparam [4:0]    LOW   = START[4:0];
            wire hit;

            assign hit                    = reached[k] & ~reached[k+1];
            assign root_terms[5*k +: 5]     = {5{hit}} & ROOT;
            assign triangle_terms[5*k +: 5] = {5{hit}} & LOW;
        end
    endgenerate

    integer n;
    always @* begin
        root     = 5'd0;
        triangle = 5'd0;
        for (n = 0; n < 32; n = n + 1) begin
            root     = root | root_terms[5*n +: 5];
            triangle = triangle | triangle_terms[5*n +: 5];
        end
    end

    // Start in the first or the mirrored last triangle
    wire [4:0] step;
    wire [5:0] width_less_one;
    wire [5:0] height_less_one;

    assign step            = index[4:0] - triangle;
    assign width_less_one  = (6'd4 << wcode) - 6'd1;
    assign height_less_one = (6'd4 << hcode) - 6'd1;

    always @* begin
        case (mode)
            2'd1: begin
                diagonal = {1'b0, root};
                row      = root - step;
                column   = step;
            end
            2'd2: begin
                diagonal = width_less_one + height_less_one - {1'b0, root};
                row      = height_less_one[4:0] - root + step;
                column   = width_less_one[4:0] - step;
            end
            default: begin
                diagonal = given_diagonal;
                row      = given_row;
                column   = given_column;
            end
        endcase
    end

endmodule
