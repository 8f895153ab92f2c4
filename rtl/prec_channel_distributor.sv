// ---------------------------------------------------------------------
// prec_channel_distributor.sv   channel-load port register and node select
// ---------------------------------------------------------------------

module prec_channel_distributor (
    input  logic         clk,
    input  logic         reset_in_n,
    input  logic         hold_next,

    input  logic         chl_valid,
    output logic         chl_ready,
    input  logic [1:0]   chl_node,
    input  logic [9:0]   chl_addr,
    input  logic [127:0] chl_data,

    output logic [3:0]   node_valid,
    input  logic [3:0]   node_ready,
    output logic [9:0]   node_addr,
    output logic [127:0] node_data,
    output logic [9:0]   node3_addr,
    output logic [127:0] node3_data
);

    logic         row_valid;
    logic         row_ready;
    logic [139:0] row;

    // Local copy of the abort state
    // The sequencer stands far from the channel-load pins and the nodes, so
    // the distributor keeps its own copy of aborting, loaded from the
    // sequencer's next value and reset by its own reset copy.
    logic rst_n;
    logic hold;

    always_ff @(posedge clk) begin
        rst_n <= reset_in_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= hold_next;
        end
    end

    prec_port_slice #(
        .WIDTH       (140),
        .PORT_OUTPUT (1'b0)
    ) u_port_slice (
        .clk           (clk),
        .reset_in_n    (reset_in_n),
        .flush         (1'b0),
        .accept_enable (~hold),
        .accept_if_push(~hold),
        .in_valid      (chl_valid),
        .in_ready      (chl_ready),
        .in_data       ({chl_node, chl_addr, chl_data}),
        .out_valid     (row_valid),
        .out_ready     (row_ready),
        .out_data      (row)
    );

    // Node select
    // Rows wait in the port register during an abort and are delivered
    // after it, because the nodes' abort command clears their load register.
    logic [3:0] select;
    logic       node3_in_ready;

    always_comb begin
        for (int node = 0; node < 4; node++) begin
            select[node] = row_valid & ~hold & (row[139:138] == node[1:0]);
        end
    end

    assign node_valid[2:0] = select[2:0];
    assign row_ready       = ((row[139:138] == 2'd3) ? node3_in_ready : node_ready[row[139:138]]) & ~hold;
    assign node_addr       = row[137:128];
    assign node_data       = row[127:0];

    // Node 3 link
    // Node 3 lies across the west leg, and its load pins face the cap,
    // 330 um or more of routing from the port register. The rows cross
    // that distance on a credit-counted link with a register at each
    // end: the sender stands by the port register and forms the ready
    // from its credit count, and the receiver stands above node 3's pins
    // and drives them from registers. No combinational path crosses the
    // link. Rows on the link or in the receiver when an abort starts are
    // discarded, as the interface allows for rows in flight; the rows in
    // the port register wait, as for the other nodes.
    localparam int NODE3_DEPTH = 5;

    logic         node3_link_valid;
    logic [137:0] node3_link_data;
    logic         node3_link_credit;

    prec_link_sender #(
        .WIDTH (138),
        .DEPTH (NODE3_DEPTH)
    ) u_node3_sender (
        .clk         (clk),
        .reset_in_n  (reset_in_n),
        .flush       (hold),
        .in_valid    (select[3]),
        .in_ready    (node3_in_ready),
        .in_data     (row[137:0]),
        .link_valid  (node3_link_valid),
        .link_data   (node3_link_data),
        .link_credit (node3_link_credit)
    );

    prec_link_receiver #(
        .WIDTH (138),
        .DEPTH (NODE3_DEPTH)
    ) u_node3_receiver (
        .clk         (clk),
        .reset_in_n  (reset_in_n),
        .flush_next  (hold_next),
        .link_valid  (node3_link_valid),
        .link_data   (node3_link_data),
        .link_credit (node3_link_credit),
        .out_valid   (node_valid[3]),
        .out_ready   (node_ready[3]),
        .out_data    ({node3_addr, node3_data})
    );

endmodule
