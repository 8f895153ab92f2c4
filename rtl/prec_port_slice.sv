// ---------------------------------------------------------------------
// prec_port_slice.sv   two-entry skid register with registered ready
// ---------------------------------------------------------------------

module prec_port_slice #(
    parameter int WIDTH      = 32,
    parameter bit PORT_INPUT  = 1'b1,
    parameter bit PORT_OUTPUT = 1'b1
) (
    input  logic             clk,
    input  logic             reset_in_n,
    input  logic             flush,
    input  logic             accept_enable,
    input  logic             accept_if_push,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             main_valid_q;
    logic [WIDTH-1:0] main_data_q;
    logic             skid_valid_q;
    logic [WIDTH-1:0] skid_data_q;
    logic             ready_q;

    logic             push;
    logic             pop;
    logic             main_free;
    logic             skid_valid_next;
    logic             ready_if_push;
    logic             ready_if_hold;

    // Local reset copy
    // The synchronized reset is registered again here, so that the gate on
    // the handshakes is driven from a flop beside the slice.
    logic             rst_n;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    assign push      = in_valid & ready_q;
    assign pop       = main_valid_q & out_ready;
    assign main_free = ~main_valid_q | pop;

    // Entry valid bits
    always_comb begin
        if (main_free) begin
            skid_valid_next = skid_valid_q & push;
        end else begin
            skid_valid_next = skid_valid_q | push;
        end
    end

    // Ready for the next cycle, formed for both outcomes of this cycle's
    // push from registered state, so that in_valid only selects between
    // them. A push leaves room only if both entries are free after the pop;
    // without one, room is left unless the skid entry stays full.
    assign ready_if_push = main_free & ~skid_valid_q & accept_if_push;
    assign ready_if_hold = (main_free | ~skid_valid_q) & accept_enable;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            ready_q      <= 1'b0;
        end else begin
            main_valid_q <= ~main_free | skid_valid_q | push;
            skid_valid_q <= skid_valid_next;
            ready_q      <= push ? ready_if_push : ready_if_hold;
        end
    end

    // Entry data
    always_ff @(posedge clk) begin
        if (main_free) begin
            if (skid_valid_q) begin
                main_data_q <= skid_data_q;
            end else begin
                main_data_q <= in_data;
            end
        end
        if (push && (skid_valid_q || !main_free)) begin
            skid_data_q <= in_data;
        end
    end

    // Handshake outputs, low while in reset
    // Only a side that faces a cluster port is gated by the reset. A side
    // that faces a node or another slice keeps its bare register, which
    // clears in the first reset cycle, to keep the gate off the node's
    // input budget.
    assign in_ready  = PORT_INPUT  ? ready_q & rst_n      : ready_q;
    assign out_valid = PORT_OUTPUT ? main_valid_q & rst_n : main_valid_q;
    assign out_data  = main_data_q;

endmodule
