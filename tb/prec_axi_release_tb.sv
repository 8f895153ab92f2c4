// ---------------------------------------------------------------------
// prec_axi_release_tb.sv   AXI domain reset release against clk_axi
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module prec_axi_release_tb;

  localparam real        HIGH_NS        = 0.471;
  localparam real        LOW_NS         = 0.472;
  localparam real        AXI_PERIOD_NS  = 1.886;
  localparam int         BOTH_CYCLES    = 10;
  localparam int         AXI_CYCLES     = 8;
  localparam int         CASE_CYCLES    = 60;
  localparam logic [7:0] CHAIN_ADDRESS  = 8'h0C;
  localparam logic [31:0] CHAIN_RESET   = 32'h0000_0003;

  // The bus master's outputs reach the AXI registers 1,100 ps after its
  // edge (940 ps outside the cluster and the input path inside), and the
  // cluster's outputs reach the master 600 ps after a clk_axi rise. Both
  // fit the 1,886 ps cycle of the constraints, and the inputs do not fit
  // a 943 ps cycle, which is how a short clk_axi cycle is seen here.
  localparam real        INPUT_DELAY_NS  = 1.100;
  localparam real        OUTPUT_DELAY_NS = 0.600;

  // =================================================================
  // Clock and pins
  // =================================================================

  logic clk = 1'b0;
  always begin
    #(LOW_NS) clk = 1'b1;
    #(HIGH_NS) clk = 1'b0;
  end

  logic rst_n     = 1'b0;
  logic rst_axi_n = 1'b0;

  wire         clk_axi_phase;
  wire [7:0]   scan_out;
  wire         chl_ready;
  wire         sym_ready;
  wire         xout0_valid;
  wire         xout0_last;
  wire [127:0] xout0_data;
  wire         xout1_valid;
  wire         xout1_last;
  wire [127:0] xout1_data;
  wire         xout2_valid;
  wire         xout2_last;
  wire [127:0] xout2_data;
  wire         xout3_valid;
  wire         xout3_last;
  wire [127:0] xout3_data;
  wire         chain_in_ready;
  wire         chain_out_valid;
  wire [6:0]   chain_out_tag;
  wire [319:0] chain_out_data;
  wire         err_in_ready;
  wire         err_out_valid;
  wire [6:0]   err_out_tag;
  wire [255:0] err_out_data;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  // Master side and cluster side of the AXI read channels
  logic        master_arvalid = 1'b0;
  logic [7:0]  master_araddr  = 8'd0;
  logic        master_rready  = 1'b0;
  logic        pin_arvalid    = 1'b0;
  logic [7:0]  pin_araddr     = 8'd0;
  logic        pin_rready     = 1'b0;
  logic        seen_arready   = 1'b0;
  logic        seen_rvalid    = 1'b0;
  logic [31:0] seen_rdata     = 32'd0;
  logic [1:0]  seen_rresp     = 2'd0;

  // Transport delays, so that no pulse is swallowed
  always @(master_arvalid) pin_arvalid <= #(INPUT_DELAY_NS) master_arvalid;
  always @(master_araddr)  pin_araddr  <= #(INPUT_DELAY_NS) master_araddr;
  always @(master_rready)  pin_rready  <= #(INPUT_DELAY_NS) master_rready;
  always @(axi_arready)    seen_arready <= #(OUTPUT_DELAY_NS) axi_arready;
  always @(axi_rvalid)     seen_rvalid  <= #(OUTPUT_DELAY_NS) axi_rvalid;
  always @(axi_rdata)      seen_rdata   <= #(OUTPUT_DELAY_NS) axi_rdata;
  always @(axi_rresp)      seen_rresp   <= #(OUTPUT_DELAY_NS) axi_rresp;

  // Core ports idle
  prec_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .clk_axi_phase   (clk_axi_phase),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .chl_valid       (1'b0),
    .chl_ready       (chl_ready),
    .chl_node        (2'd0),
    .chl_addr        (10'd0),
    .chl_data        (128'd0),
    .sym_valid       (1'b0),
    .sym_ready       (sym_ready),
    .sym_data        (256'd0),
    .xout0_valid     (xout0_valid),
    .xout0_ready     (1'b0),
    .xout0_last      (xout0_last),
    .xout0_data      (xout0_data),
    .xout1_valid     (xout1_valid),
    .xout1_ready     (1'b0),
    .xout1_last      (xout1_last),
    .xout1_data      (xout1_data),
    .xout2_valid     (xout2_valid),
    .xout2_ready     (1'b0),
    .xout2_last      (xout2_last),
    .xout2_data      (xout2_data),
    .xout3_valid     (xout3_valid),
    .xout3_ready     (1'b0),
    .xout3_last      (xout3_last),
    .xout3_data      (xout3_data),
    .chain_in_valid  (1'b0),
    .chain_in_ready  (chain_in_ready),
    .chain_in_tag    (7'd0),
    .chain_in_data   (320'd0),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (1'b0),
    .chain_out_tag   (chain_out_tag),
    .chain_out_data  (chain_out_data),
    .err_in_valid    (1'b0),
    .err_in_ready    (err_in_ready),
    .err_in_tag      (7'd0),
    .err_in_data     (256'd0),
    .err_out_valid   (err_out_valid),
    .err_out_ready   (1'b0),
    .err_out_tag     (err_out_tag),
    .err_out_data    (err_out_data),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (8'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (pin_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (pin_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (pin_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // The AXI block's own reset input and clock
  wire axi_block_reset_n = dut.u_axi_regs.axi_reset_n;
  wire axi_clock         = dut.clk_axi;

  // =================================================================
  // Bus master
  // =================================================================

  // The master acts on the core edges that end a cycle with
  // clk_axi_phase high, which are the clk_axi rises. It launches one read
  // of CHAIN at the AXI block's first clk_axi rise after its release.
  int   errors = 0;
  logic launch_armed = 1'b0;
  int   master_reads = 0;
  int   master_responses = 0;
  int   cluster_reads = 0;
  int   cluster_responses = 0;

  function automatic void report(input string text);
    $display("ERROR: %s at %0.3f ns", text, $realtime);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (clk_axi_phase === 1'b1) begin
      if (master_arvalid && seen_arready === 1'b1) begin
        master_reads++;
        master_arvalid <= 1'b0;
      end

      if (master_rready && seen_rvalid === 1'b1) begin
        master_responses++;
        master_rready <= 1'b0;
        if (seen_rdata !== CHAIN_RESET || seen_rresp !== 2'b00) begin
          report($sformatf("read of CHAIN returned %h, response %b", seen_rdata, seen_rresp));
        end
      end

      if (launch_armed && axi_block_reset_n === 1'b1) begin
        launch_armed = 1'b0;
        master_arvalid <= 1'b1;
        master_araddr  <= CHAIN_ADDRESS;
        master_rready  <= 1'b1;
      end
    end
  end

  // =================================================================
  // Cluster side: handshakes, clk_axi cycles and the reset window
  // =================================================================

  realtime last_rise = -1.0;
  int      rises_since_fall = 0;
  int      rises_since_rise = 0;
  int      edges_since_fall = 0;
  int      edges_since_rise = 0;
  logic    fall_open = 1'b0;
  logic    rise_open = 1'b0;
  int      low_from = -1;
  int      low_from_edge = -1;
  int      release_at = -1;
  int      release_at_edge = -1;
  int      high_at = -1;
  int      high_at_edge = -1;

  // From power-on, both pins low: the core edge after which every AXI
  // valid and ready output is a known 0
  int   power_up_edges = 0;
  int   power_up_low = -1;
  wire  axi_outputs_low = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} === 5'b00000;

  always @(posedge clk) begin
    edges_since_fall++;
    edges_since_rise++;
    power_up_edges++;
    #(0.2);
    if (power_up_low < 0 && axi_outputs_low) power_up_low = power_up_edges;
  end

  always @(posedge axi_clock) begin
    if (pin_arvalid === 1'b1 && axi_arready === 1'b1) cluster_reads++;
    if (pin_rready === 1'b1 && axi_rvalid === 1'b1) cluster_responses++;

    // The AXI block acts at this rise when its reset input is high before it
    if (axi_block_reset_n === 1'b1 && last_rise >= 0.0 && $realtime - last_rise < AXI_PERIOD_NS - 0.0005) begin
      report($sformatf("AXI block out of reset on a clk_axi cycle of %0.0f ps",
                       ($realtime - last_rise) * 1000.0));
    end
    last_rise = $realtime;

    rises_since_fall++;
    rises_since_rise++;

    // Outputs as they stand after this rise
    #(0.2);
    if (fall_open && axi_arready === 1'b0) begin
      low_from      = rises_since_fall;
      low_from_edge = edges_since_fall;
      fall_open     = 1'b0;
    end
    if (rise_open && release_at < 0 && axi_block_reset_n === 1'b1) begin
      release_at      = rises_since_rise;
      release_at_edge = edges_since_rise;
    end
    if (rise_open && axi_arready === 1'b1) begin
      high_at      = rises_since_rise;
      high_at_edge = edges_since_rise;
      rise_open    = 1'b0;
    end
  end

  // =================================================================
  // Steps
  // =================================================================

  // Pins change 10 ps after a core edge, as a late arrival would
  task automatic after_edge();
    @(posedge clk);
    #(0.010);
  endtask

  function automatic string phase_name(input int phase);
    return phase ? "pin after a clk_axi edge" : "pin between clk_axi edges";
  endfunction

  // Core edge whose cycle ends with clk_axi_phase at the given value
  task automatic after_phase(input logic phase);
    forever begin
      @(posedge clk);
      if (clk_axi_phase === phase) break;
    end
    #(0.010);
  endtask

  task automatic axi_pin_low();
    rst_axi_n        = 1'b0;
    rises_since_fall = 0;
    edges_since_fall = 0;
    low_from         = -1;
    fall_open        = 1'b1;
  endtask

  task automatic axi_pin_high();
    rst_axi_n        = 1'b1;
    rises_since_rise = 0;
    edges_since_rise = 0;
    release_at       = -1;
    high_at          = -1;
    rise_open        = 1'b1;
    launch_armed     = 1'b1;
  endtask

  // A first stage holds its old value across the next core edge
  task automatic resolve_late(input int stage);
    if (stage == 1) force dut.u_axi_reset_core_sync.stage1_q = 1'b0;
    if (stage == 2) force dut.u_axi_reset_sync.stage1_q = 1'b0;
    @(posedge clk);
    #(0.100);
    if (stage == 1) release dut.u_axi_reset_core_sync.stage1_q;
    if (stage == 2) release dut.u_axi_reset_sync.stage1_q;
  endtask

  task automatic both_low();
    after_edge();
    rst_n = 1'b0;
    axi_pin_low();
    master_arvalid = 1'b0;
    master_rready  = 1'b0;
    repeat (BOTH_CYCLES) @(posedge clk);
  endtask

  task automatic begin_case();
    errors            = 0;
    master_reads      = 0;
    master_responses  = 0;
    cluster_reads     = 0;
    cluster_responses = 0;
  endtask

  int passed = 0;
  int failed = 0;

  task automatic end_case(input string name, input logic window_fall);
    repeat (CASE_CYCLES) @(posedge clk);
    if (master_reads != 1 || cluster_reads != 1) begin
      report($sformatf("read address taken %0d times by the master and %0d times by the cluster",
                       master_reads, cluster_reads));
    end
    if (master_responses != 1 || cluster_responses != 1) begin
      report($sformatf("read answered %0d times at the master and %0d times at the cluster",
                       master_responses, cluster_responses));
    end
    if (window_fall) begin
      $display("axi release: %s: outputs low from clk_axi rise %0d (core edge %0d) after rst_axi_n falls",
               name, low_from, low_from_edge);
    end
    $display("axi release: %s: AXI block released at clk_axi rise %0d (core edge %0d), outputs high from rise %0d (core edge %0d) after rst_axi_n rises",
             name, release_at, release_at_edge, high_at, high_at_edge);
    if (errors == 0) begin
      passed++;
      $display("axi release: %s passed", name);
    end else begin
      failed++;
      $display("axi release: %s FAILED", name);
    end
  endtask

  // =================================================================
  // Cases
  // =================================================================

  // The first case starts from the power-on state. Every later one that
  // holds both pins low starts with both falling together while the core
  // runs, so the AXI block's entry into reset is checked there too.
  initial begin
    // Power-up, rst_axi_n first, the clk first stage late
    begin_case();
    repeat (BOTH_CYCLES) @(posedge clk);
    after_edge();
    axi_pin_high();
    resolve_late(1);
    $display("axi release: power-on: outputs low from core edge %0d", power_up_low);
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    end_case("power-up, rst_axi_n first, clk stage late", 1'b0);

    // Power-up, rst_axi_n first, the clk_axi first stage late
    begin_case();
    both_low();
    after_edge();
    axi_pin_high();
    resolve_late(2);
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    end_case("power-up, rst_axi_n first, clk_axi stage late", 1'b0);

    // Power-up, rst_axi_n first, both stages together
    begin_case();
    both_low();
    after_edge();
    axi_pin_high();
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    end_case("power-up, rst_axi_n first", 1'b0);

    // Power-up, both pins at the same edge
    begin_case();
    both_low();
    after_edge();
    rst_n = 1'b1;
    axi_pin_high();
    end_case("power-up, both together", 1'b0);

    // Power-up, rst_n first, rst_axi_n in each phase of the divider
    for (int phase = 0; phase < 2; phase++) begin
      begin_case();
      both_low();
      after_edge();
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      after_phase(phase[0]);
      axi_pin_high();
      end_case($sformatf("power-up, rst_n first, %s", phase_name(phase)), 1'b0);
    end

    // rst_axi_n alone while the core runs, in each phase
    for (int phase = 0; phase < 2; phase++) begin
      begin_case();
      after_phase(phase[0]);
      axi_pin_low();
      master_rready = 1'b0;
      repeat (AXI_CYCLES) @(posedge clk);
      #(0.010);
      axi_pin_high();
      end_case($sformatf("rst_axi_n alone, %s", phase_name(phase)), 1'b1);
    end

    // Both pins fall together while running, rst_axi_n released first
    for (int phase = 0; phase < 2; phase++) begin
      begin_case();
      after_phase(phase[0]);
      rst_n = 1'b0;
      axi_pin_low();
      repeat (BOTH_CYCLES) @(posedge clk);
      #(0.010);
      axi_pin_high();
      repeat (30) @(posedge clk);
      rst_n = 1'b1;
      end_case($sformatf("both fall, rst_axi_n first, %s", phase_name(phase)), 1'b1);
    end

    $display("axi release: %0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  // Watchdog
  initial begin
    #(20000.0);
    $display("axi release: watchdog expired");
    $finish(1);
  end

endmodule
