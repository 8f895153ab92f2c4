// ---------------------------------------------------------------------
// prec_link_receiver.sv   receiving end of a credit-counted long link
// ---------------------------------------------------------------------

// The far end of a prec_link_sender link. Each word is caught in a
// register without an enable, then kept in a buffer of DEPTH entries
// that shifts towards its head, so that out_valid and out_data are
// register outputs. Each word taken at the output returns one credit
// from a register. The sender never has more than DEPTH words out, so
// the buffer cannot overflow; an assertion says so in simulation.
//
// The abort copy is loaded from the same next value as the sender's,
// so both ends see the flush in the same cycles.

module prec_link_receiver #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 5
) (
    input  logic             clk,
    input  logic             reset_in_n,
    input  logic             flush_next,

    input  logic             link_valid,
    input  logic [WIDTH-1:0] link_data,
    output logic             link_credit,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // Local reset and flush copies
    logic rst_n;
    logic flush;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= flush_next;
        end
    end

    // Capture register
    logic             catch_valid_q;
    logic [WIDTH-1:0] catch_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            catch_valid_q <= 1'b0;
        end else begin
            catch_valid_q <= link_valid;
        end
    end

    always_ff @(posedge clk) begin
        catch_data_q <= link_data;
    end

    // Buffer: entry 0 is the head, and valid is a thermometer code
    logic [DEPTH-1:0] valid_q;
    logic [WIDTH-1:0] data_q [DEPTH];
    logic             push;
    logic             pop;
    logic             credit_q;

    assign push = catch_valid_q;
    assign pop  = valid_q[0] & out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            valid_q <= '0;
        end else if (pop && !push) begin
            valid_q <= valid_q >> 1;
        end else if (push && !pop) begin
            valid_q <= {valid_q[DEPTH-2:0], 1'b1};
        end
    end

    // With a pop the entries shift down and a pushed word goes to the
    // last valid entry; without one it goes to the first free entry.
    logic [DEPTH-1:0] last;
    logic [DEPTH-1:0] first_free;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            last[entry]       = valid_q[entry] & ((entry == DEPTH - 1) ? 1'b1 : ~valid_q[(entry + 1) % DEPTH]);
            first_free[entry] = ~valid_q[entry] & ((entry == 0) ? 1'b1 : valid_q[(entry + DEPTH - 1) % DEPTH]);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (pop) begin
                if (push && last[entry]) begin
                    data_q[entry] <= catch_data_q;
                end else if (entry < DEPTH - 1) begin
                    data_q[entry] <= data_q[(entry + 1) % DEPTH];
                end
            end else if (push && first_free[entry]) begin
                data_q[entry] <= catch_data_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pop;
        end
    end

    assign link_credit = credit_q;
    assign out_valid   = valid_q[0];
    assign out_data    = data_q[0];

    // No word arrives while every entry is full
    always_ff @(posedge clk) begin
        if (rst_n && !flush && push && !pop) begin
            assert (!valid_q[DEPTH-1]);
        end
    end

endmodule
