// ---------------------------------------------------------------------
// prec_sequencer.sv   subcarrier schedule, slots and shadow registers
// ---------------------------------------------------------------------

module prec_sequencer (
    input  logic        clk,
    input  logic        reset_in_n,

    input  logic        ctrl_enable,
    input  logic        ctrl_epoch,
    input  logic        abort_request,
    input  logic        stop_request,
    input  logic [1:0]  iter_count,
    input  logic [11:0] step_shift,
    input  logic        chain_head,
    input  logic        chain_tail,
    input  logic [9:0]  nsc,

    output logic        start,
    output logic        aborting,
    output logic        aborting_next,
    output logic        busy,
    output logic [31:0] done_count,
    output logic        shadow_epoch,
    output logic [1:0]  shadow_iter_last,
    output logic [11:0] shadow_step,
    output logic        shadow_head,
    output logic        shadow_tail,

    input  logic        symbols_ready,
    output logic        symbol_claim,

    input  logic        error_valid,
    input  logic [3:0]  error_slot,

    input  logic [3:0]  node_done_valid,
    input  logic [15:0] node_done_slot,

    output logic        cmd_valid,
    output logic [1:0]  cmd_op,
    output logic [3:0]  cmd_slot,
    output logic [5:0]  cmd_group,
    output logic        cmd_first,
    output logic        cmd_last
);

    localparam logic [1:0] OP_FORWARD  = 2'd0;
    localparam logic [1:0] OP_BACKWARD = 2'd1;
    localparam logic [1:0] OP_ABORT    = 2'd3;

    // Local reset copy
    logic rst_n;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    // ==================================================================
    // Abort
    // ==================================================================

    // Requests are clk_axi pulses that last two core cycles
    logic       abort_seen_q;
    logic       abort_start;
    logic       stop_seen_q;
    logic       stop_start;
    logic       aborting_q;
    logic [3:0] abort_count_q;

    assign abort_start = abort_request & ~abort_seen_q;
    assign stop_start  = stop_request & ~stop_seen_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abort_seen_q  <= 1'b0;
            stop_seen_q   <= 1'b0;
            aborting_q    <= 1'b0;
            abort_count_q <= 4'd0;
        end else begin
            abort_seen_q <= abort_request;
            stop_seen_q  <= stop_request;
            if (abort_start) begin
                aborting_q    <= 1'b1;
                abort_count_q <= 4'd15;
            end else if (aborting_q) begin
                if (abort_count_q == 4'd0) begin
                    aborting_q <= 1'b0;
                end else begin
                    abort_count_q <= abort_count_q - 4'd1;
                end
            end
        end
    end

    assign aborting = aborting_q;

    // The value aborting takes at the next edge, for copies of it that
    // stand beside distant units
    always_comb begin
        aborting_next = aborting_q;
        if (!rst_n) begin
            aborting_next = 1'b0;
        end else if (abort_start) begin
            aborting_next = 1'b1;
        end else if (aborting_q && abort_count_q == 4'd0) begin
            aborting_next = 1'b0;
        end
    end

    // ==================================================================
    // Start and shadow copies
    // ==================================================================

    logic        active_q;
    logic        group_active_q;
    logic [4:0]  slots_in_use_q;
    logic        start_now;
    logic        start_q;
    logic        epoch_q;
    logic [1:0]  iter_last_q;
    logic [11:0] step_q;
    logic        head_q;
    logic        tail_q;
    logic [8:0]  index_last_q;

    assign busy      = active_q | group_active_q | (slots_in_use_q != 5'd0);
    assign start_now = ctrl_enable & ~busy & ~aborting_q & ~abort_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch_q      <= 1'b0;
            iter_last_q  <= 2'd0;
            step_q       <= 12'd0;
            head_q       <= 1'b1;
            tail_q       <= 1'b1;
            index_last_q <= 9'd511;
        end else if (start_now) begin
            epoch_q      <= ctrl_epoch;
            iter_last_q  <= (iter_count == 2'd0) ? 2'd0 : iter_count - 2'd1;
            step_q       <= step_shift;
            head_q       <= chain_head;
            tail_q       <= chain_tail;
            if ((nsc == 10'd0) || (nsc > 10'd512)) begin
                index_last_q <= 9'd511;
            end else begin
                index_last_q <= nsc[8:0] - 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || aborting_q) begin
            start_q <= 1'b0;
        end else begin
            start_q <= start_now;
        end
    end

    assign start            = start_q;
    assign shadow_epoch     = epoch_q;
    assign shadow_iter_last = iter_last_q;
    assign shadow_step      = step_q;
    assign shadow_head      = head_q;
    assign shadow_tail      = tail_q;

    // ==================================================================
    // Pass issue
    // ==================================================================

    logic        forward_q;
    logic [1:0]  pass_q;
    logic [1:0]  iteration_q;
    logic [3:0]  spacing_q;
    logic [1:0]  slot_group_q;
    logic [8:0]  index_q;
    logic [5:0]  group_of_q [4];
    logic [15:0] error_ready_q;

    logic [3:0]  pass_slot;
    logic        open_group;
    logic        issue;
    logic        last_iteration;

    assign pass_slot      = {slot_group_q, pass_q};
    assign last_iteration = (iteration_q == iter_last_q);
    assign open_group     = ~group_active_q & active_q &
                            (slots_in_use_q <= 5'd12) & (~tail_q | symbols_ready);
    assign issue          = (spacing_q == 4'd0) & ~aborting_q & ~abort_start &
                            (open_group |
                             (group_active_q & (forward_q | error_ready_q[pass_slot])));
    assign symbol_claim   = issue & open_group & tail_q;

    always_ff @(posedge clk) begin
        if (!rst_n || aborting_q) begin
            active_q       <= 1'b0;
            group_active_q <= 1'b0;
            forward_q      <= 1'b1;
            pass_q         <= 2'd0;
            iteration_q    <= 2'd0;
            spacing_q      <= 4'd0;
            slot_group_q   <= 2'd0;
            index_q        <= 9'd0;
        end else begin
            if (start_now) begin
                active_q <= 1'b1;
            end else if (stop_start) begin
                active_q <= 1'b0;
            end

            if (start_now) begin
                slot_group_q <= 2'd0;
                index_q      <= 9'd0;
            end

            if (spacing_q != 4'd0) begin
                spacing_q <= spacing_q - 4'd1;
            end

            if (issue) begin
                spacing_q <= 4'd15;
                if (open_group) begin
                    group_active_q <= 1'b1;
                end
                if (forward_q && (iteration_q == 2'd0)) begin
                    index_q <= (index_q == index_last_q) ? 9'd0 : index_q + 9'd1;
                end
                pass_q <= pass_q + 2'd1;
                if (pass_q == 2'd3) begin
                    forward_q <= ~forward_q;
                    if (!forward_q) begin
                        if (last_iteration) begin
                            iteration_q    <= 2'd0;
                            group_active_q <= 1'b0;
                            slot_group_q   <= slot_group_q + 2'd1;
                        end else begin
                            iteration_q <= iteration_q + 2'd1;
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue && forward_q && (iteration_q == 2'd0)) begin
            group_of_q[pass_q] <= index_q[8:3];
        end
    end

    // Errors that have reached the broadcast
    always_ff @(posedge clk) begin
        if (!rst_n || aborting_q) begin
            error_ready_q <= 16'd0;
        end else begin
            if (issue && !forward_q) begin
                error_ready_q[pass_slot] <= 1'b0;
            end
            if (error_valid) begin
                error_ready_q[error_slot] <= 1'b1;
            end
        end
    end

    // Command register
    logic       cmd_valid_q;
    logic [1:0] cmd_op_q;
    logic [3:0] cmd_slot_q;
    logic [5:0] cmd_group_q;
    logic       cmd_first_q;
    logic       cmd_last_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid_q <= 1'b0;
            cmd_op_q    <= OP_FORWARD;
        end else begin
            cmd_valid_q <= issue | abort_start;
            if (abort_start) begin
                cmd_op_q <= OP_ABORT;
            end else if (forward_q) begin
                cmd_op_q <= OP_FORWARD;
            end else begin
                cmd_op_q <= OP_BACKWARD;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            cmd_slot_q  <= pass_slot;
            cmd_first_q <= (iteration_q == 2'd0);
            cmd_last_q  <= last_iteration;
            if (forward_q && (iteration_q == 2'd0)) begin
                cmd_group_q <= index_q[8:3];
            end else begin
                cmd_group_q <= group_of_q[pass_q];
            end
        end
    end

    assign cmd_valid = cmd_valid_q;
    assign cmd_op    = cmd_op_q;
    assign cmd_slot  = cmd_slot_q;
    assign cmd_group = cmd_group_q;
    assign cmd_first = cmd_first_q;
    assign cmd_last  = cmd_last_q;

    // ==================================================================
    // Slot release
    // ==================================================================

    // Every node streams its slots in order, so slots complete in order
    // and at most one completes in a cycle.
    logic [15:0] done_mask_q [4];
    logic [3:0]  free_slot_q;
    logic [31:0] done_count_q;
    logic        release_slot;
    logic        abort_last;

    always_comb begin
        release_slot = 1'b1;
        for (int node = 0; node < 4; node++) begin
            release_slot = release_slot & done_mask_q[node][free_slot_q];
        end
    end

    // A node's done pulse reaches the masks three cycles after its hand-off,
    // and a node can still hand over a beat in the first cycle of an abort.
    // The masks and the release pointer therefore run on through the abort
    // and clear in its last cycle, so that DONE counts those subcarriers.
    assign abort_last = aborting_q & (abort_count_q == 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n || abort_last) begin
            for (int node = 0; node < 4; node++) begin
                done_mask_q[node] <= 16'd0;
            end
            free_slot_q <= 4'd0;
        end else begin
            if (start_now) begin
                free_slot_q <= 4'd0;
            end else if (release_slot) begin
                free_slot_q <= free_slot_q + 4'd1;
            end

            for (int node = 0; node < 4; node++) begin
                if (release_slot) begin
                    done_mask_q[node][free_slot_q] <= 1'b0;
                end
                if (node_done_valid[node]) begin
                    done_mask_q[node][node_done_slot[4*node +: 4]] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || aborting_q) begin
            slots_in_use_q <= 5'd0;
        end else begin
            case ({issue & open_group, release_slot})
                2'b10:   slots_in_use_q <= slots_in_use_q + 5'd4;
                2'b01:   slots_in_use_q <= slots_in_use_q - 5'd1;
                2'b11:   slots_in_use_q <= slots_in_use_q + 5'd3;
                default: slots_in_use_q <= slots_in_use_q;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_count_q <= 32'd0;
        end else if (release_slot) begin
            done_count_q <= done_count_q + 32'd1;
        end
    end

    assign done_count = done_count_q;

endmodule
