// ---------------------------------------------------------------------
// prec_link_sender.sv   credit-counted sending end of a long link
// ---------------------------------------------------------------------

// The sending end of a link that is too long for a handshake to cross
// in one cycle. Words leave from a register here and are caught by a
// register at the far end (prec_link_receiver), which holds DEPTH of
// them and returns one credit a cycle from a register of its own. Every
// wire of the link therefore runs from a register to a register, and
// the ready seen by the upstream side is formed from the local credit
// count alone.
//
// A credit comes back five cycles after the word that spent it was sent
// when the far side takes the word at once (register here, capture
// there, buffer, credit register, count here), so DEPTH = 5 keeps the
// link at one word a cycle.
//
// While reset or flush is high the count returns to DEPTH and nothing
// is sent. The receiver clears at the same edges, from its own copies of
// the same reset and flush, so the two ends restart together. A credit
// in flight when they start is dropped by both.

module prec_link_sender #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 5
) (
    input  logic             clk,
    input  logic             reset_in_n,
    input  logic             flush,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             link_valid,
    output logic [WIDTH-1:0] link_data,
    input  logic             link_credit
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // Local reset copy, as in the port slices
    logic rst_n;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    logic [COUNT_BITS-1:0] credits_q;
    logic                  valid_q;
    logic [WIDTH-1:0]      data_q;
    logic                  send;

    assign in_ready = (credits_q != '0) & ~flush;
    assign send     = in_valid & in_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            credits_q <= COUNT_BITS'(DEPTH);
            valid_q   <= 1'b0;
        end else begin
            credits_q <= credits_q - COUNT_BITS'(send) + COUNT_BITS'(link_credit);
            valid_q   <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            data_q <= in_data;
        end
    end

    assign link_valid = valid_q;
    assign link_data  = data_q;

endmodule
