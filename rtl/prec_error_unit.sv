// ---------------------------------------------------------------------
// prec_error_unit.sv   chain sum pairing, error and link ports
// ---------------------------------------------------------------------

module prec_error_unit (
    input  logic         clk,
    input  logic         reset_in_n,
    input  logic         flush,
    input  logic         start,
    input  logic         running,

    input  logic         head,
    input  logic         tail,
    input  logic         epoch,
    input  logic [1:0]   iter_last,
    input  logic [11:0]  step_shift,

    input  logic         local_valid,
    input  logic [319:0] local_data,

    input  logic [255:0] target_data,
    output logic         target_take,

    input  logic         chain_in_valid,
    output logic         chain_in_ready,
    input  logic [6:0]   chain_in_tag,
    input  logic [319:0] chain_in_data,

    output logic         chain_out_valid,
    input  logic         chain_out_ready,
    output logic [6:0]   chain_out_tag,
    output logic [319:0] chain_out_data,

    input  logic         err_in_valid,
    output logic         err_in_ready,
    input  logic [6:0]   err_in_tag,
    input  logic [255:0] err_in_data,

    output logic         err_out_valid,
    input  logic         err_out_ready,
    output logic [6:0]   err_out_tag,
    output logic [255:0] err_out_data,

    output logic         broadcast_valid,
    output logic [3:0]   broadcast_slot,
    output logic [255:0] broadcast_data,

    output logic         tag_error,
    output logic         link_stall
);

    localparam int DEPTH = 4;

    // Local reset copy
    logic rst_n;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    // ==================================================================
    // Arithmetic
    // ==================================================================

    // Tags run through the slots of a group, then its iterations
    function automatic logic [6:0] next_tag(input logic [6:0] tag, input logic [1:0] last);
        logic [3:0] slot;
        logic [1:0] iteration;
        slot      = tag[3:0];
        iteration = tag[5:4];
        if (slot[1:0] != 2'd3) begin
            slot = slot + 4'd1;
        end else if (iteration != last) begin
            slot[1:0] = 2'd0;
            iteration = iteration + 2'd1;
        end else begin
            slot      = slot + 4'd1;
            iteration = 2'd0;
        end
        next_tag = {tag[6], iteration, slot};
    endfunction

    function automatic logic [21:0] saturate_20(input logic [21:0] value);
        if (!value[21] && (value[20:19] != 2'b00)) begin
            saturate_20 = 22'h07FFFF;
        end else if (value[21] && (value[20:19] != 2'b11)) begin
            saturate_20 = 22'h380000;
        end else begin
            saturate_20 = value;
        end
    endfunction

    // sat_16(round_k(d)), with round_k(d) = (d >>> k) + d[k-1]
    function automatic logic [15:0] error_value(input logic [21:0] d, input logic [3:0] k);
        logic [22:0] extended;
        logic [21:0] shifted;
        logic [21:0] rounded;
        extended = {d, 1'b0};
        shifted  = $signed(d) >>> k;
        rounded  = shifted + {21'd0, extended[{1'b0, k}]};
        if (!rounded[21] && (rounded[20:15] != 6'b000000)) begin
            error_value = 16'h7FFF;
        end else if (rounded[21] && (rounded[20:15] != 6'b111111)) begin
            error_value = 16'h8000;
        end else begin
            error_value = rounded[15:0];
        end
    endfunction

    // ==================================================================
    // Link acceptance
    // ==================================================================

    logic        tag_error_q;
    logic        chain_in_ready_q;
    logic        err_in_ready_q;
    logic [6:0]  local_tag_q;
    logic [6:0]  upstream_tag_q;
    logic [6:0]  downstream_tag_q;

    logic        upstream_take;
    logic        upstream_word;
    logic        upstream_mismatch;
    logic        downstream_take;
    logic        downstream_word;
    logic        downstream_mismatch;

    assign upstream_take       = chain_in_valid & chain_in_ready_q;
    assign upstream_word       = upstream_take & (chain_in_tag == upstream_tag_q);
    assign upstream_mismatch   = upstream_take & (chain_in_tag != upstream_tag_q);
    assign downstream_take     = err_in_valid & err_in_ready_q;
    assign downstream_word     = downstream_take & (err_in_tag == downstream_tag_q);
    assign downstream_mismatch = downstream_take & (err_in_tag != downstream_tag_q);

    // ==================================================================
    // Pairing FIFOs
    // ==================================================================

    // Local entries hold L, or L - s in the tail, as 21-bit fields
    logic [335:0] local_fifo_q [DEPTH];
    logic [6:0]   local_fifo_tag_q [DEPTH];
    logic [1:0]   local_read_q;
    logic [1:0]   local_write_q;
    logic [2:0]   local_count_q;
    logic [319:0] upstream_fifo_q [DEPTH];
    logic [1:0]   upstream_read_q;
    logic [1:0]   upstream_write_q;
    logic [2:0]   upstream_count_q;

    logic         local_waiting;
    logic         upstream_waiting;
    logic [335:0] local_operand_direct;
    logic [335:0] local_operand;
    logic         subtract;
    logic [351:0] negated_target;
    logic [319:0] upstream_operand;
    logic [6:0]   pair_tag;

    assign local_waiting    = local_count_q != 3'd0;
    assign upstream_waiting = upstream_count_q != 3'd0;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            if (tail) begin
                local_operand_direct[21*c +: 21] = {local_data[20*c+19], local_data[20*c +: 20]} -
                                                   {{5{target_data[16*c+15]}}, target_data[16*c +: 16]};
            end else begin
                local_operand_direct[21*c +: 21] = {local_data[20*c+19], local_data[20*c +: 20]};
            end
        end
    end

    // The sum's local operand: the FIFO entry, which holds L - s in the
    // tail, or L itself, from which the sum subtracts s in the tail
    always_comb begin
        for (int c = 0; c < 16; c++) begin
            local_operand[21*c +: 21] = local_waiting ? local_fifo_q[local_read_q][21*c +: 21] :
                                                        {local_data[20*c+19], local_data[20*c +: 20]};
        end
    end
    assign subtract         = tail & ~local_waiting;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            negated_target[22*c +: 22] = subtract ? ~{{6{target_data[16*c+15]}}, target_data[16*c +: 16]} : 22'd0;
        end
    end
    assign pair_tag         = local_waiting ? local_fifo_tag_q[local_read_q] : local_tag_q;
    assign upstream_operand = head ? 320'd0 :
                              (upstream_waiting ? upstream_fifo_q[upstream_read_q] : chain_in_data);

    // ==================================================================
    // Sum register
    // ==================================================================

    // In the tail it holds d = U + L - s, elsewhere U + L. The link input
    // arrives late in the cycle, so sat_20 is taken after the register, on
    // the way to chain_out.
    logic         sum_valid_q;
    logic         chain_out_valid_q;
    logic [351:0] sum_q;
    logic [6:0]   sum_tag_q;
    logic         err_pending_q;
    logic         error_free;
    logic         sum_free;
    logic         pair;
    logic         local_push;
    logic         local_pop;
    logic         upstream_push;
    logic         upstream_pop;
    logic [351:0] sum_next;

    assign error_free = ~err_pending_q | err_out_ready;
    assign sum_free   = ~sum_valid_q | (tail ? error_free : chain_out_ready);
    assign pair       = (local_waiting | local_valid) &
                        (head | upstream_waiting | upstream_word) &
                        sum_free & ~flush;

    assign local_push    = local_valid & ~(pair & ~local_waiting) & ~flush;
    assign local_pop     = pair & local_waiting;
    assign upstream_push = upstream_word & ~(pair & ~upstream_waiting) & ~flush;
    assign upstream_pop  = pair & upstream_waiting & ~head;
    assign target_take   = local_valid & tail & ~flush;

    // The sixteen adds are mapped in a module of their own
    // (prec_error_sum), for their own critical path. In the tail's direct
    // case the module takes L and s and subtracts s itself, so that node
    // 3's chain output meets a single add; the FIFO keeps L - s.
    prec_error_sum u_sum (
        .upstream_operand (upstream_operand),
        .local_operand    (local_operand),
        .negated_target   (negated_target),
        .subtract         (subtract),
        .sum_next         (sum_next)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || flush || start) begin
            sum_valid_q       <= 1'b0;
            chain_out_valid_q <= 1'b0;
        end else if (pair) begin
            sum_valid_q       <= 1'b1;
            chain_out_valid_q <= ~tail;
        end else if (sum_free) begin
            sum_valid_q       <= 1'b0;
            chain_out_valid_q <= 1'b0;
        end
    end

    // The data registers load whenever they are free, so that the late tag
    // compare on the link inputs drives only the valid bits and pointers.
    always_ff @(posedge clk) begin
        if (sum_free) begin
            sum_q     <= sum_next;
            sum_tag_q <= pair_tag;
        end
    end

    // FIFO pointers and tag counters
    always_ff @(posedge clk) begin
        if (!rst_n || flush || start) begin
            local_read_q     <= 2'd0;
            local_write_q    <= 2'd0;
            local_count_q    <= 3'd0;
            upstream_read_q  <= 2'd0;
            upstream_write_q <= 2'd0;
            upstream_count_q <= 3'd0;
            local_tag_q      <= {epoch, 6'd0};
            upstream_tag_q   <= {epoch, 6'd0};
            downstream_tag_q <= {epoch, 6'd0};
        end else begin
            if (local_push) begin
                local_write_q <= local_write_q + 2'd1;
            end
            if (local_pop) begin
                local_read_q <= local_read_q + 2'd1;
            end
            local_count_q <= local_count_q + {2'd0, local_push} - {2'd0, local_pop};

            if (upstream_push) begin
                upstream_write_q <= upstream_write_q + 2'd1;
            end
            if (upstream_pop) begin
                upstream_read_q <= upstream_read_q + 2'd1;
            end
            upstream_count_q <= upstream_count_q + {2'd0, upstream_push} - {2'd0, upstream_pop};

            if (local_valid) begin
                local_tag_q <= next_tag(local_tag_q, iter_last);
            end
            if (upstream_word) begin
                upstream_tag_q <= next_tag(upstream_tag_q, iter_last);
            end
            if (downstream_word) begin
                downstream_tag_q <= next_tag(downstream_tag_q, iter_last);
            end
        end
    end

    // An entry is written at every arrival and kept only if the pointer moves
    always_ff @(posedge clk) begin
        if (local_valid && (local_count_q != 3'd4)) begin
            local_fifo_q[local_write_q]     <= local_operand_direct;
            local_fifo_tag_q[local_write_q] <= local_tag_q;
        end
        if (upstream_take) begin
            upstream_fifo_q[upstream_write_q] <= chain_in_data;
        end
    end

    // ==================================================================
    // Error register
    // ==================================================================

    // Loaded from the tail's sum register, or from err_in elsewhere
    logic         error_load;
    logic         broadcast_q;
    logic [6:0]   error_tag_q;
    logic [255:0] error_q;
    logic [3:0]   step;
    logic [255:0] error_next;

    assign error_load = tail ? (sum_valid_q & error_free & ~flush) : (downstream_word & ~flush);

    // Local copy of the steps
    // The sequencer's shadow copy stands away from the rounding logic, and
    // the path from it missed setup by 65 ps after the tree (run 010). The
    // copy lags the shadow copy by one cycle, and no error is formed in the
    // first 16 cycles after a start, since every sum waits for a node pass.
    logic [11:0] step_shift_q;
    logic [15:0] step_table;

    always_ff @(posedge clk) begin
        step_shift_q <= step_shift;
    end

    assign step_table = {4'd0, step_shift_q};
    assign step       = step_table[4*sum_tag_q[5:4] +: 4];

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            error_next[16*c +: 16] = error_value(sum_q[22*c +: 22], step);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush || start) begin
            err_pending_q <= 1'b0;
            broadcast_q   <= 1'b0;
        end else begin
            broadcast_q <= error_load;
            if (error_load) begin
                err_pending_q <= ~head;
            end else if (err_out_ready) begin
                err_pending_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (error_free) begin
            if (tail) begin
                error_tag_q <= sum_tag_q;
                error_q     <= error_next;
            end else begin
                error_tag_q <= err_in_tag;
                error_q     <= err_in_data;
            end
        end
    end

    // ==================================================================
    // Ready registers and status
    // ==================================================================

    logic       tag_error_next;
    logic       err_pending_next;
    logic [2:0] upstream_count_next;

    assign tag_error_next      = tag_error_q | upstream_mismatch | downstream_mismatch;
    assign err_pending_next    = error_load ? ~head : (err_pending_q & ~err_out_ready);
    assign upstream_count_next = upstream_count_q + {2'd0, upstream_push} - {2'd0, upstream_pop};

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            tag_error_q      <= 1'b0;
            chain_in_ready_q <= 1'b0;
            err_in_ready_q   <= 1'b0;
        end else begin
            tag_error_q      <= tag_error_next;
            chain_in_ready_q <= running & ~head & ~tag_error_next & ~start &
                                (upstream_count_next != 3'd4);
            err_in_ready_q   <= running & ~tail & ~tag_error_next & ~start & ~err_pending_next;
        end
    end

    // Output links held for 1,024 cycles
    logic [9:0] chain_stall_q;
    logic [9:0] error_stall_q;
    logic       link_stall_q;
    logic       chain_stalled;
    logic       error_stalled;

    assign chain_stalled = chain_out_valid_q & ~chain_out_ready;
    assign error_stalled = err_pending_q & ~err_out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            chain_stall_q <= 10'd0;
            error_stall_q <= 10'd0;
            link_stall_q  <= 1'b0;
        end else begin
            chain_stall_q <= chain_stalled ? chain_stall_q + 10'd1 : 10'd0;
            error_stall_q <= error_stalled ? error_stall_q + 10'd1 : 10'd0;
            if ((chain_stalled && (chain_stall_q == 10'd1023)) ||
                (error_stalled && (error_stall_q == 10'd1023))) begin
                link_stall_q <= 1'b1;
            end
        end
    end

    // ==================================================================
    // Outputs
    // ==================================================================

    assign chain_in_ready  = chain_in_ready_q & rst_n;
    assign chain_out_valid = chain_out_valid_q & rst_n;
    assign chain_out_tag   = sum_tag_q;
    assign err_in_ready    = err_in_ready_q & rst_n;
    assign err_out_valid   = err_pending_q & rst_n;
    assign err_out_tag     = error_tag_q;
    assign err_out_data    = error_q;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            logic [21:0] limited;
            limited = saturate_20(sum_q[22*c +: 22]);
            chain_out_data[20*c +: 20] = limited[19:0];
        end
    end

    assign broadcast_valid = broadcast_q;
    assign broadcast_slot  = error_tag_q[3:0];
    assign broadcast_data  = error_q;
    assign tag_error       = tag_error_q;
    assign link_stall      = link_stall_q;

endmodule
