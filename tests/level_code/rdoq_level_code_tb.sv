// ----------------------------------------------------------------------------
// rdoq_level_code_tb.sv  Every level through the level code
// ----------------------------------------------------------------------------
// The rate adder of a slot (rdoq_slot_rate.v) sums the odd and twice terms
// of the range quotient in one carry-save stage. Bit 17 of that stage's
// carry is the AND of code bits 4 and 3, the quotient's bits 2 and 1, since
// the symbol term has no bit 16. The code register between the level code
// and the adder (code_rate in rdoq_trellis.v) loads the code on every pipe
// clock. This bench drives all 16,384 levels and fails on any code whose
// quotient is above 4 or has bits 2 and 1 both set, so that the carry bit
// is 0 for every code that reaches the adder.
`timescale 1ns/1ps

module rdoq_level_code_tb;

    reg  [13:0] level;
    wire [7:0]  code;
    wire [4:0]  literal;

    integer count;
    integer misses;

    rdoq_level_code u_code (
        .level   (level),
        .code    (code),
        .literal (literal)
    );

    initial begin
        count  = 0;
        misses = 0;
        for (count = 0; count < 16384; count = count + 1) begin
            level = count[13:0];
            #1;
            if ((^code === 1'bx) || (code[4:2] > 3'd4) || (code[4] & code[3])) begin
                if (misses < 10) begin
                    $display("ERROR level %0d: code %b, quotient %0d", level, code, code[4:2]);
                end
                misses = misses + 1;
            end
        end
        $display("FIGURE levels %0d", count);
        $display("FIGURE misses %0d", misses);
        if (count == 16384 && misses == 0) begin
            $display("LEVEL_CODE PASS: no quotient above 4 or with bits 2 and 1 set");
        end else begin
            $display("LEVEL_CODE FAIL: %0d of %0d levels", misses, count);
        end
        $finish;
    end

endmodule
