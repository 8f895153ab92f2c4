// ---------------------------------------------------------------------
// prec_error_sum.sv   chain sum of the error unit, sixteen 22-bit adds
// ---------------------------------------------------------------------

// The sum register's input for each of the 16 channel fields: U + L, or
// U + L - s where subtract is set (the tail's direct case), with U as
// 20-bit, L as 21-bit and s as 16-bit two's complement fields. The result
// is exact in 22 bits.
//
// A carry-save row takes U, L and ~s (or 0, as negated_target gives it),
// and the prefix adds of prec_error_prefix add its two words, with the +1
// of the subtract in the free low bit of the carry word. Node 3's chain
// output, which is L, so meets one carry-save cell and one add.
//
// The sum is a module of its own so that synthesis maps it for its own
// critical path. Inside the error unit, as a ripple subtract ahead of four
// carry-select blocks of '+', the adds were mapped for area up to that
// unit's longer paths: 17 cells and 540 ps from chain_in_data to sum_q,
// -52.5 ps when placed (run 017). Mapped alone by the project's synthesis
// script at SS, those blocks take 443 ps and the prefix adds 284 ps. The
// select of ~s is made outside, so that every input of the module drives
// only its own field.
module prec_error_sum (
    input  logic [319:0] upstream_operand,
    input  logic [335:0] local_operand,
    input  logic [351:0] negated_target,
    input  logic         subtract,
    output logic [351:0] sum_next
);

    logic [351:0] save_sum;
    logic [351:0] save_carry;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            logic [21:0] upstream;
            logic [21:0] local_word;
            logic [21:0] negated;
            upstream   = {{2{upstream_operand[20*c+19]}}, upstream_operand[20*c +: 20]};
            local_word = {local_operand[21*c+20], local_operand[21*c +: 21]};
            negated    = negated_target[22*c +: 22];
            save_sum[22*c +: 22]   = upstream ^ local_word ^ negated;
            save_carry[22*c +: 22] = {(upstream[20:0] & local_word[20:0]) | (upstream[20:0] & negated[20:0]) |
                                      (local_word[20:0] & negated[20:0]), subtract};
        end
    end

    prec_error_prefix u_prefix (
        .a   (save_sum),
        .b   (save_carry),
        .sum (sum_next)
    );

endmodule
