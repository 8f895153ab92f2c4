// ---------------------------------------------------------------------
// prec_error_prefix.sv   sixteen 22-bit Kogge-Stone adds of the chain sum
// ---------------------------------------------------------------------

// sum = a + b for each of the 16 fields of 22 bits, modulo 2^22, as a
// Kogge-Stone prefix adder written out. It is a module of its own so that
// synthesis maps it apart from the carry-save row ahead of it: mapped
// together with that row, the mapper folded the prefix tree into a chain
// of 18 cells (613 ps at SS); mapped alone it takes 284 ps.
module prec_error_prefix (
    input  logic [351:0] a,
    input  logic [351:0] b,
    output logic [351:0] sum
);

    function automatic logic [21:0] prefix_sum(input logic [21:0] x, input logic [21:0] y);
        logic [21:0] generate_bits;
        logic [21:0] propagate_bits;
        logic [21:0] group_generate;
        logic [21:0] group_propagate;
        logic [21:0] next_generate;
        logic [21:0] next_propagate;
        generate_bits   = x & y;
        propagate_bits  = x ^ y;
        group_generate  = generate_bits;
        group_propagate = propagate_bits;
        for (int span = 1; span < 22; span = span * 2) begin
            next_generate  = group_generate;
            next_propagate = group_propagate;
            for (int i = span; i < 22; i++) begin
                next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
                next_propagate[i] = group_propagate[i] & group_propagate[i-span];
            end
            group_generate  = next_generate;
            group_propagate = next_propagate;
        end
        prefix_sum = propagate_bits ^ {group_generate[20:0], 1'b0};
    endfunction

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            sum[22*c +: 22] = prefix_sum(a[22*c +: 22], b[22*c +: 22]);
        end
    end

endmodule
