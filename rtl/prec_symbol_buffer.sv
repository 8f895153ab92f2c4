// ---------------------------------------------------------------------
// prec_symbol_buffer.sv   target symbol buffer of 128 symbols
// ---------------------------------------------------------------------

module prec_symbol_buffer (
    input  logic         clk,
    input  logic         reset_in_n,
    input  logic         flush,
    input  logic         start,
    input  logic         tail,
    input  logic [1:0]   iter_last,

    input  logic         sym_valid,
    output logic         sym_ready,
    input  logic [255:0] sym_data,

    output logic         symbols_ready,
    input  logic         symbol_claim,

    output logic [255:0] target_data,
    input  logic         target_take
);

    localparam logic [7:0] CAPACITY = 8'd128;

    // Local reset copy
    logic rst_n;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    // ==================================================================
    // Port register
    // ==================================================================

    // Occupancy counts the port register's words too, so a tail's sym_ready
    // falls once 128 symbols are held. Any other role takes a word in every
    // cycle and discards it at the port, whatever the SRAMs keep.
    logic         port_valid;
    logic         port_ready;
    logic         port_push;
    logic         slice_ready;
    logic [255:0] port_data;
    logic         accept_enable;
    logic         accept_if_push;
    logic         retire;
    logic [7:0]   occupancy_q;
    logic [7:0]   occupancy_next;

    // Role of the ready in force
    // The ready of each cycle is formed in the cycle before, under the role
    // of that cycle, and a word is kept or discarded by that role. A word
    // taken on a tail's ready enters the port register and is written
    // whole, whatever role a start loads meanwhile. Any other word is
    // discarded before the port register, so one is taken in every cycle.
    logic         ready_tail_q;
    logic         discard_ready_q;

    always_ff @(posedge clk) begin
        ready_tail_q <= tail;
        if (!rst_n || flush) begin
            discard_ready_q <= 1'b0;
        end else begin
            discard_ready_q <= ~tail;
        end
    end

    assign sym_ready = slice_ready | (discard_ready_q & rst_n);
    assign port_push = sym_valid & slice_ready & ready_tail_q;

    // sym_valid arrives late, so both outcomes of a push are formed from
    // registered state and the push only selects between them, here for
    // the occupancy and in the slice for its ready.
    logic [7:0]   occupancy_held;
    logic [7:0]   occupancy_pushed;

    always_comb begin
        occupancy_held = occupancy_q;
        if (retire) begin
            occupancy_held = occupancy_held - 8'd4;
        end
    end

    assign occupancy_pushed = occupancy_held + 8'd1;
    assign occupancy_next   = port_push ? occupancy_pushed : occupancy_held;
    assign accept_if_push   = occupancy_pushed < CAPACITY;
    assign accept_enable    = occupancy_held < CAPACITY;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            occupancy_q <= 8'd0;
        end else begin
            occupancy_q <= occupancy_next;
        end
    end

    prec_port_slice #(
        .WIDTH (256)
    ) u_port_slice (
        .clk           (clk),
        .reset_in_n    (reset_in_n),
        .flush         (flush),
        .accept_enable (accept_enable),
        .accept_if_push(accept_if_push),
        .in_valid      (sym_valid & ready_tail_q),
        .in_ready      (slice_ready),
        .in_data       (sym_data),
        .out_valid     (port_valid),
        .out_ready     (port_ready),
        .out_data      (port_data)
    );

    // ==================================================================
    // SRAM access
    // ==================================================================

    // A symbol is two rows in each SRAM, row {index, half}. A target read
    // takes both halves in consecutive cycles and has priority over writes.
    logic [6:0]   write_index_q;
    logic         write_half_q;
    logic [6:0]   base_index_q;
    logic [7:0]   stored_q;
    logic [7:0]   unclaimed_q;
    logic [1:0]   read_offset_q;
    logic [1:0]   read_iteration_q;
    logic         target_valid_q;
    logic         read_first_q;
    logic         read_second_q;
    logic [127:0] target_low_q;
    logic [127:0] target_high_q;

    logic         read_start;
    logic         reading;
    logic         write_cycle;
    logic         write_done;
    logic [6:0]   read_index;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [127:0] sram_read_data;

    assign read_index  = base_index_q + {5'd0, read_offset_q};
    assign read_start  = tail & ~target_valid_q & ~read_first_q & ~read_second_q &
                         (stored_q > {6'd0, read_offset_q});
    assign reading     = read_start | read_first_q;
    assign write_cycle = port_valid & ~reading;
    assign write_done  = write_cycle & write_half_q;
    assign port_ready  = write_done;

    always_comb begin
        if (reading) begin
            sram_address = {read_index, read_first_q};
        end else begin
            sram_address = {write_index_q, write_half_q};
        end
    end

    assign sram_write_data = write_half_q ? port_data[255:128] : port_data[127:0];

    prec_sram_256x64 u_sram_low (
        .clk        (clk),
        .enable     (reading | write_cycle),
        .write      (write_cycle),
        .address    (sram_address),
        .write_data (sram_write_data[63:0]),
        .read_data  (sram_read_data[63:0])
    );

    prec_sram_256x64 u_sram_high (
        .clk        (clk),
        .enable     (reading | write_cycle),
        .write      (write_cycle),
        .address    (sram_address),
        .write_data (sram_write_data[127:64]),
        .read_data  (sram_read_data[127:64])
    );

    // ==================================================================
    // Pointers and counts
    // ==================================================================

    logic target_last;

    assign target_last = (read_offset_q == 2'd3) && (read_iteration_q == iter_last);
    assign retire      = target_take & target_last;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_index_q    <= 7'd0;
            write_half_q     <= 1'b0;
            base_index_q     <= 7'd0;
            stored_q         <= 8'd0;
            unclaimed_q      <= 8'd0;
            read_offset_q    <= 2'd0;
            read_iteration_q <= 2'd0;
        end else begin
            if (write_cycle) begin
                write_half_q <= ~write_half_q;
            end
            if (write_done) begin
                write_index_q <= write_index_q + 7'd1;
            end

            stored_q    <= stored_q + {7'd0, write_done} - (retire ? 8'd4 : 8'd0);
            unclaimed_q <= unclaimed_q + {7'd0, write_done} - (symbol_claim ? 8'd4 : 8'd0);

            if (start) begin
                read_offset_q    <= 2'd0;
                read_iteration_q <= 2'd0;
            end else if (target_take) begin
                read_offset_q <= read_offset_q + 2'd1;
                if (read_offset_q == 2'd3) begin
                    if (target_last) begin
                        read_iteration_q <= 2'd0;
                        base_index_q     <= base_index_q + 7'd4;
                    end else begin
                        read_iteration_q <= read_iteration_q + 2'd1;
                    end
                end
            end
        end
    end

    // Target register
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            target_valid_q  <= 1'b0;
            read_first_q    <= 1'b0;
            read_second_q   <= 1'b0;
        end else begin
            read_first_q    <= read_start;
            read_second_q   <= read_first_q;
            if (target_take) begin
                target_valid_q <= 1'b0;
            end else if (read_second_q) begin
                target_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_first_q) begin
            target_low_q <= sram_read_data;
        end
        if (read_second_q) begin
            target_high_q <= sram_read_data;
        end
    end

    assign symbols_ready = unclaimed_q >= 8'd4;
    assign target_data   = {target_high_q, target_low_q};

endmodule
