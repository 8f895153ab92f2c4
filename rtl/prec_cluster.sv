// ---------------------------------------------------------------------
// prec_cluster.sv   precoder cluster top level
// ---------------------------------------------------------------------

module prec_cluster (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_axi_n,
    output logic         clk_axi_phase,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         chl_valid,
    output logic         chl_ready,
    input  logic [1:0]   chl_node,
    input  logic [9:0]   chl_addr,
    input  logic [127:0] chl_data,

    input  logic         sym_valid,
    output logic         sym_ready,
    input  logic [255:0] sym_data,

    output logic         xout0_valid,
    input  logic         xout0_ready,
    output logic         xout0_last,
    output logic [127:0] xout0_data,

    output logic         xout1_valid,
    input  logic         xout1_ready,
    output logic         xout1_last,
    output logic [127:0] xout1_data,

    output logic         xout2_valid,
    input  logic         xout2_ready,
    output logic         xout2_last,
    output logic [127:0] xout2_data,

    output logic         xout3_valid,
    input  logic         xout3_ready,
    output logic         xout3_last,
    output logic [127:0] xout3_data,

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

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [7:0]   axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [7:0]   axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp
);

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    logic clk_axi;
    logic core_reset_n;
    logic axi_reset_n;
    logic axi_reset_core_n;
    logic axi_reset_divider_n;

    // Each unit, port slice and node branch registers the synchronized core
    // reset once more for itself, so the gates on the port handshakes are
    // driven from a flop near their pins.
    prec_reset_sync u_core_reset_sync (
        .clk         (clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    // rst_axi_n has this one synchronizer
    prec_reset_sync u_axi_reset_core_sync (
        .clk         (clk),
        .scan_mode   (scan_mode),
        .reset_in_n  (rst_axi_n),
        .reset_out_n (axi_reset_core_n)
    );

    // The AXI block's reset is re-timed on clk_axi from the clk copy, not
    // taken from the pin. Its release then comes two clk_axi rises after
    // the divider has started, so the block never runs a 943 ps cycle.
    prec_reset_sync u_axi_reset_sync (
        .clk         (clk_axi),
        .scan_mode   (scan_mode),
        .reset_in_n  (axi_reset_core_n),
        .reset_out_n (axi_reset_n)
    );

    // The divider sees the AXI reset asserted only once both copies are,
    // so its gate opens after the AXI block has entered reset and closes
    // before the block leaves it.
    assign axi_reset_divider_n = axi_reset_core_n | axi_reset_n;

    prec_clock_divider u_clock_divider (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .core_reset_n  (core_reset_n),
        .axi_reset_n   (axi_reset_divider_n),
        .clk_axi       (clk_axi),
        .clk_axi_phase (clk_axi_phase)
    );

    // ==================================================================
    // Registers
    // ==================================================================

    logic        ctrl_enable;
    logic        ctrl_epoch;
    logic        abort_request;
    logic        stop_request;
    logic [1:0]  iter_count;
    logic [11:0] step_shift;
    logic        chain_head;
    logic        chain_tail;
    logic [9:0]  nsc;
    logic        busy;
    logic        tag_error;
    logic        link_stall;
    logic [31:0] done_count;

    prec_axi_regs u_axi_regs (
        .clk_axi           (clk_axi),
        .axi_reset_n       (axi_reset_n),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .status_busy       (busy),
        .status_tag_error  (tag_error),
        .status_link_stall (link_stall),
        .done_count        (done_count),
        .ctrl_enable       (ctrl_enable),
        .ctrl_epoch        (ctrl_epoch),
        .abort_request     (abort_request),
        .stop_request      (stop_request),
        .iter_count        (iter_count),
        .step_shift        (step_shift),
        .chain_head        (chain_head),
        .chain_tail        (chain_tail),
        .nsc               (nsc)
    );

    // ==================================================================
    // Sequencer
    // ==================================================================

    logic        start;
    logic        aborting;
    logic        aborting_next;
    logic        shadow_epoch;
    logic [1:0]  shadow_iter_last;
    logic [11:0] shadow_step;
    logic        shadow_head;
    logic        shadow_tail;
    logic        symbols_ready;
    logic        symbol_claim;
    logic        broadcast_valid;
    logic [3:0]  broadcast_slot;
    logic [255:0] broadcast_data;
    logic [3:0]  done_valid;
    logic [15:0] done_slot;
    logic        cmd_valid;
    logic [1:0]  cmd_op;
    logic [3:0]  cmd_slot;
    logic [5:0]  cmd_group;
    logic        cmd_first;
    logic        cmd_last;

    prec_sequencer u_sequencer (
        .clk              (clk),
        .reset_in_n       (core_reset_n),
        .ctrl_enable      (ctrl_enable),
        .ctrl_epoch       (ctrl_epoch),
        .abort_request    (abort_request),
        .stop_request     (stop_request),
        .iter_count       (iter_count),
        .step_shift       (step_shift),
        .chain_head       (chain_head),
        .chain_tail       (chain_tail),
        .nsc              (nsc),
        .start            (start),
        .aborting         (aborting),
        .aborting_next    (aborting_next),
        .busy             (busy),
        .done_count       (done_count),
        .shadow_epoch     (shadow_epoch),
        .shadow_iter_last (shadow_iter_last),
        .shadow_step      (shadow_step),
        .shadow_head      (shadow_head),
        .shadow_tail      (shadow_tail),
        .symbols_ready    (symbols_ready),
        .symbol_claim     (symbol_claim),
        .error_valid      (broadcast_valid),
        .error_slot       (broadcast_slot),
        .node_done_valid  (done_valid),
        .node_done_slot   (done_slot),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_slot         (cmd_slot),
        .cmd_group        (cmd_group),
        .cmd_first        (cmd_first),
        .cmd_last         (cmd_last)
    );

    // ==================================================================
    // Symbol buffer and error unit
    // ==================================================================

    logic [255:0] target_data;
    logic         target_take;
    logic         local_valid;
    logic [319:0] local_data;

    prec_symbol_buffer u_symbol_buffer (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .start         (start),
        .tail          (shadow_tail),
        .iter_last     (shadow_iter_last),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
        .sym_data      (sym_data),
        .symbols_ready (symbols_ready),
        .symbol_claim  (symbol_claim),
        .target_data   (target_data),
        .target_take   (target_take)
    );

    prec_error_unit u_error_unit (
        .clk             (clk),
        .reset_in_n      (core_reset_n),
        .flush           (aborting),
        .start           (start),
        .running         (busy),
        .head            (shadow_head),
        .tail            (shadow_tail),
        .epoch           (shadow_epoch),
        .iter_last       (shadow_iter_last),
        .step_shift      (shadow_step),
        .local_valid     (local_valid),
        .local_data      (local_data),
        .target_data     (target_data),
        .target_take     (target_take),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready),
        .chain_in_tag    (chain_in_tag),
        .chain_in_data   (chain_in_data),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready),
        .chain_out_tag   (chain_out_tag),
        .chain_out_data  (chain_out_data),
        .err_in_valid    (err_in_valid),
        .err_in_ready    (err_in_ready),
        .err_in_tag      (err_in_tag),
        .err_in_data     (err_in_data),
        .err_out_valid   (err_out_valid),
        .err_out_ready   (err_out_ready),
        .err_out_tag     (err_out_tag),
        .err_out_data    (err_out_data),
        .broadcast_valid (broadcast_valid),
        .broadcast_slot  (broadcast_slot),
        .broadcast_data  (broadcast_data),
        .tag_error       (tag_error),
        .link_stall      (link_stall)
    );

    // ==================================================================
    // Channel load
    // ==================================================================

    logic [3:0]   node_chl_valid;
    logic [3:0]   node_chl_ready;
    logic [9:0]   node_chl_addr;
    logic [127:0] node_chl_data;
    logic [9:0]   node3_chl_addr;
    logic [127:0] node3_chl_data;

    prec_channel_distributor u_channel_distributor (
        .clk        (clk),
        .reset_in_n (core_reset_n),
        .hold_next  (aborting_next),
        .chl_valid  (chl_valid),
        .chl_ready  (chl_ready),
        .chl_node   (chl_node),
        .chl_addr   (chl_addr),
        .chl_data   (chl_data),
        .node_valid (node_chl_valid),
        .node_ready (node_chl_ready),
        .node_addr  (node_chl_addr),
        .node_data  (node_chl_data),
        .node3_addr (node3_chl_addr),
        .node3_data (node3_chl_data)
    );

    // ==================================================================
    // Node branches
    // ==================================================================

    logic [3:0]   node_rst_n;
    logic [3:0]   node_cmd_valid;
    logic [1:0]   node_cmd_op [4];
    logic [3:0]   node_cmd_slot [4];
    logic [5:0]   node_cmd_group [4];
    logic [3:0]   node_cmd_first;
    logic [3:0]   node_cmd_last;
    logic [3:0]   node_err_valid;
    logic [3:0]   node_err_slot [4];
    logic [255:0] node_err_data [4];
    logic [3:0]   node_done_valid;
    logic [3:0]   node_done_slot [4];
    logic [4:0]   chain_valid;
    logic [319:0] chain_data [5];
    logic [7:0]   scan_chain [5];
    logic [3:0]   node_xout_valid;
    logic [3:0]   node_xout_ready;
    logic [3:0]   node_xout_last;
    logic [127:0] node_xout_data [4];

    // Node 0 starts the chain
    assign chain_valid[0]  = 1'b0;
    assign chain_data[0]   = 320'd0;
    assign local_valid     = chain_valid[4];
    assign local_data      = chain_data[4];
    assign scan_chain[0]   = scan_in;
    assign scan_out        = scan_chain[4];

    prec_branch_bank u_bank0 (
        .clk             (clk),
        .reset_in_n      (core_reset_n),
        .node_rst_n      (node_rst_n[0]),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_slot        (cmd_slot),
        .cmd_group       (cmd_group),
        .cmd_first       (cmd_first),
        .cmd_last        (cmd_last),
        .node_cmd_valid  (node_cmd_valid[0]),
        .node_cmd_op     (node_cmd_op[0]),
        .node_cmd_slot   (node_cmd_slot[0]),
        .node_cmd_group  (node_cmd_group[0]),
        .node_cmd_first  (node_cmd_first[0]),
        .node_cmd_last   (node_cmd_last[0]),
        .err_valid       (broadcast_valid),
        .err_slot        (broadcast_slot),
        .err_data        (broadcast_data),
        .node_err_valid  (node_err_valid[0]),
        .node_err_slot   (node_err_slot[0]),
        .node_err_data   (node_err_data[0]),
        .node_done_valid (node_done_valid[0]),
        .node_done_slot  (node_done_slot[0]),
        .done_valid      (done_valid[0]),
        .done_slot       (done_slot[3:0])
    );

    prec_node u_node0 (
        .clk             (clk),
        .rst_n           (node_rst_n[0]),
        .position        (2'd0),
        .scan_en         (scan_en),
        .scan_in         (scan_chain[0]),
        .scan_out        (scan_chain[1]),
        .cmd_valid       (node_cmd_valid[0]),
        .cmd_op          (node_cmd_op[0]),
        .cmd_slot        (node_cmd_slot[0]),
        .cmd_group       (node_cmd_group[0]),
        .cmd_first       (node_cmd_first[0]),
        .cmd_last        (node_cmd_last[0]),
        .err_valid       (node_err_valid[0]),
        .err_slot        (node_err_slot[0]),
        .err_data        (node_err_data[0]),
        .done_valid      (node_done_valid[0]),
        .done_slot       (node_done_slot[0]),
        .chain_in_valid  (chain_valid[0]),
        .chain_in_data   (chain_data[0]),
        .chain_out_valid (chain_valid[1]),
        .chain_out_data  (chain_data[1]),
        .chl_valid       (node_chl_valid[0]),
        .chl_ready       (node_chl_ready[0]),
        .chl_addr        (node_chl_addr),
        .chl_data        (node_chl_data),
        .xout_valid      (node_xout_valid[0]),
        .xout_ready      (node_xout_ready[0]),
        .xout_last       (node_xout_last[0]),
        .xout_data       (node_xout_data[0])
    );

    prec_branch_bank u_bank1 (
        .clk             (clk),
        .reset_in_n      (core_reset_n),
        .node_rst_n      (node_rst_n[1]),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_slot        (cmd_slot),
        .cmd_group       (cmd_group),
        .cmd_first       (cmd_first),
        .cmd_last        (cmd_last),
        .node_cmd_valid  (node_cmd_valid[1]),
        .node_cmd_op     (node_cmd_op[1]),
        .node_cmd_slot   (node_cmd_slot[1]),
        .node_cmd_group  (node_cmd_group[1]),
        .node_cmd_first  (node_cmd_first[1]),
        .node_cmd_last   (node_cmd_last[1]),
        .err_valid       (broadcast_valid),
        .err_slot        (broadcast_slot),
        .err_data        (broadcast_data),
        .node_err_valid  (node_err_valid[1]),
        .node_err_slot   (node_err_slot[1]),
        .node_err_data   (node_err_data[1]),
        .node_done_valid (node_done_valid[1]),
        .node_done_slot  (node_done_slot[1]),
        .done_valid      (done_valid[1]),
        .done_slot       (done_slot[7:4])
    );

    prec_node u_node1 (
        .clk             (clk),
        .rst_n           (node_rst_n[1]),
        .position        (2'd1),
        .scan_en         (scan_en),
        .scan_in         (scan_chain[1]),
        .scan_out        (scan_chain[2]),
        .cmd_valid       (node_cmd_valid[1]),
        .cmd_op          (node_cmd_op[1]),
        .cmd_slot        (node_cmd_slot[1]),
        .cmd_group       (node_cmd_group[1]),
        .cmd_first       (node_cmd_first[1]),
        .cmd_last        (node_cmd_last[1]),
        .err_valid       (node_err_valid[1]),
        .err_slot        (node_err_slot[1]),
        .err_data        (node_err_data[1]),
        .done_valid      (node_done_valid[1]),
        .done_slot       (node_done_slot[1]),
        .chain_in_valid  (chain_valid[1]),
        .chain_in_data   (chain_data[1]),
        .chain_out_valid (chain_valid[2]),
        .chain_out_data  (chain_data[2]),
        .chl_valid       (node_chl_valid[1]),
        .chl_ready       (node_chl_ready[1]),
        .chl_addr        (node_chl_addr),
        .chl_data        (node_chl_data),
        .xout_valid      (node_xout_valid[1]),
        .xout_ready      (node_xout_ready[1]),
        .xout_last       (node_xout_last[1]),
        .xout_data       (node_xout_data[1])
    );

    prec_branch_bank u_bank2 (
        .clk             (clk),
        .reset_in_n      (core_reset_n),
        .node_rst_n      (node_rst_n[2]),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_slot        (cmd_slot),
        .cmd_group       (cmd_group),
        .cmd_first       (cmd_first),
        .cmd_last        (cmd_last),
        .node_cmd_valid  (node_cmd_valid[2]),
        .node_cmd_op     (node_cmd_op[2]),
        .node_cmd_slot   (node_cmd_slot[2]),
        .node_cmd_group  (node_cmd_group[2]),
        .node_cmd_first  (node_cmd_first[2]),
        .node_cmd_last   (node_cmd_last[2]),
        .err_valid       (broadcast_valid),
        .err_slot        (broadcast_slot),
        .err_data        (broadcast_data),
        .node_err_valid  (node_err_valid[2]),
        .node_err_slot   (node_err_slot[2]),
        .node_err_data   (node_err_data[2]),
        .node_done_valid (node_done_valid[2]),
        .node_done_slot  (node_done_slot[2]),
        .done_valid      (done_valid[2]),
        .done_slot       (done_slot[11:8])
    );

    prec_node u_node2 (
        .clk             (clk),
        .rst_n           (node_rst_n[2]),
        .position        (2'd2),
        .scan_en         (scan_en),
        .scan_in         (scan_chain[2]),
        .scan_out        (scan_chain[3]),
        .cmd_valid       (node_cmd_valid[2]),
        .cmd_op          (node_cmd_op[2]),
        .cmd_slot        (node_cmd_slot[2]),
        .cmd_group       (node_cmd_group[2]),
        .cmd_first       (node_cmd_first[2]),
        .cmd_last        (node_cmd_last[2]),
        .err_valid       (node_err_valid[2]),
        .err_slot        (node_err_slot[2]),
        .err_data        (node_err_data[2]),
        .done_valid      (node_done_valid[2]),
        .done_slot       (node_done_slot[2]),
        .chain_in_valid  (chain_valid[2]),
        .chain_in_data   (chain_data[2]),
        .chain_out_valid (chain_valid[3]),
        .chain_out_data  (chain_data[3]),
        .chl_valid       (node_chl_valid[2]),
        .chl_ready       (node_chl_ready[2]),
        .chl_addr        (node_chl_addr),
        .chl_data        (node_chl_data),
        .xout_valid      (node_xout_valid[2]),
        .xout_ready      (node_xout_ready[2]),
        .xout_last       (node_xout_last[2]),
        .xout_data       (node_xout_data[2])
    );

    prec_branch_bank u_bank3 (
        .clk             (clk),
        .reset_in_n      (core_reset_n),
        .node_rst_n      (node_rst_n[3]),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_slot        (cmd_slot),
        .cmd_group       (cmd_group),
        .cmd_first       (cmd_first),
        .cmd_last        (cmd_last),
        .node_cmd_valid  (node_cmd_valid[3]),
        .node_cmd_op     (node_cmd_op[3]),
        .node_cmd_slot   (node_cmd_slot[3]),
        .node_cmd_group  (node_cmd_group[3]),
        .node_cmd_first  (node_cmd_first[3]),
        .node_cmd_last   (node_cmd_last[3]),
        .err_valid       (broadcast_valid),
        .err_slot        (broadcast_slot),
        .err_data        (broadcast_data),
        .node_err_valid  (node_err_valid[3]),
        .node_err_slot   (node_err_slot[3]),
        .node_err_data   (node_err_data[3]),
        .node_done_valid (node_done_valid[3]),
        .node_done_slot  (node_done_slot[3]),
        .done_valid      (done_valid[3]),
        .done_slot       (done_slot[15:12])
    );

    prec_node u_node3 (
        .clk             (clk),
        .rst_n           (node_rst_n[3]),
        .position        (2'd3),
        .scan_en         (scan_en),
        .scan_in         (scan_chain[3]),
        .scan_out        (scan_chain[4]),
        .cmd_valid       (node_cmd_valid[3]),
        .cmd_op          (node_cmd_op[3]),
        .cmd_slot        (node_cmd_slot[3]),
        .cmd_group       (node_cmd_group[3]),
        .cmd_first       (node_cmd_first[3]),
        .cmd_last        (node_cmd_last[3]),
        .err_valid       (node_err_valid[3]),
        .err_slot        (node_err_slot[3]),
        .err_data        (node_err_data[3]),
        .done_valid      (node_done_valid[3]),
        .done_slot       (node_done_slot[3]),
        .chain_in_valid  (chain_valid[3]),
        .chain_in_data   (chain_data[3]),
        .chain_out_valid (chain_valid[4]),
        .chain_out_data  (chain_data[4]),
        .chl_valid       (node_chl_valid[3]),
        .chl_ready       (node_chl_ready[3]),
        .chl_addr        (node3_chl_addr),
        .chl_data        (node3_chl_data),
        .xout_valid      (node_xout_valid[3]),
        .xout_ready      (node_xout_ready[3]),
        .xout_last       (node_xout_last[3]),
        .xout_data       (node_xout_data[3])
    );

    // ==================================================================
    // Precoded outputs
    // ==================================================================

    // Node 3 stands in the northwest, so its stream gets a second slice
    // in the cap before the long route to the south edge.
    logic         xout3_route_valid;
    logic         xout3_route_ready;
    logic [128:0] xout3_route;

    prec_port_slice #(
        .WIDTH       (129),
        .PORT_INPUT  (1'b0),
        .PORT_OUTPUT (1'b0)
    ) u_xout3_route_slice (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .accept_enable (1'b1),
        .accept_if_push(1'b1),
        .in_valid      (node_xout_valid[3]),
        .in_ready      (node_xout_ready[3]),
        .in_data       ({node_xout_last[3], node_xout_data[3]}),
        .out_valid     (xout3_route_valid),
        .out_ready     (xout3_route_ready),
        .out_data      (xout3_route)
    );

    prec_port_slice #(
        .WIDTH      (129),
        .PORT_INPUT (1'b0)
    ) u_xout0_slice (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .accept_enable (1'b1),
        .accept_if_push(1'b1),
        .in_valid      (node_xout_valid[0]),
        .in_ready      (node_xout_ready[0]),
        .in_data       ({node_xout_last[0], node_xout_data[0]}),
        .out_valid     (xout0_valid),
        .out_ready     (xout0_ready),
        .out_data      ({xout0_last, xout0_data})
    );

    prec_port_slice #(
        .WIDTH      (129),
        .PORT_INPUT (1'b0)
    ) u_xout1_slice (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .accept_enable (1'b1),
        .accept_if_push(1'b1),
        .in_valid      (node_xout_valid[1]),
        .in_ready      (node_xout_ready[1]),
        .in_data       ({node_xout_last[1], node_xout_data[1]}),
        .out_valid     (xout1_valid),
        .out_ready     (xout1_ready),
        .out_data      ({xout1_last, xout1_data})
    );

    prec_port_slice #(
        .WIDTH      (129),
        .PORT_INPUT (1'b0)
    ) u_xout2_slice (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .accept_enable (1'b1),
        .accept_if_push(1'b1),
        .in_valid      (node_xout_valid[2]),
        .in_ready      (node_xout_ready[2]),
        .in_data       ({node_xout_last[2], node_xout_data[2]}),
        .out_valid     (xout2_valid),
        .out_ready     (xout2_ready),
        .out_data      ({xout2_last, xout2_data})
    );

    prec_port_slice #(
        .WIDTH      (129),
        .PORT_INPUT (1'b0)
    ) u_xout3_slice (
        .clk           (clk),
        .reset_in_n    (core_reset_n),
        .flush         (aborting),
        .accept_enable (1'b1),
        .accept_if_push(1'b1),
        .in_valid      (xout3_route_valid),
        .in_ready      (xout3_route_ready),
        .in_data       (xout3_route),
        .out_valid     (xout3_valid),
        .out_ready     (xout3_ready),
        .out_data      ({xout3_last, xout3_data})
    );

endmodule
