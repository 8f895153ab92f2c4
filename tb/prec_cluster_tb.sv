// ---------------------------------------------------------------------
// prec_cluster_tb.sv   self-checking testbench of the precoder cluster
// ---------------------------------------------------------------------

module prec_cluster_tb;

  import prec_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_POSITIONS = 640;
  localparam int MAX_LINKS     = 3 * MAX_POSITIONS;

  // Register map
  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] ITER   = 8'h04;
  localparam logic [7:0] STEP   = 8'h08;
  localparam logic [7:0] CHAIN  = 8'h0C;
  localparam logic [7:0] NSC    = 8'h10;
  localparam logic [7:0] STATUS = 8'h14;
  localparam logic [7:0] DONE   = 8'h18;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Ready patterns of the sinks
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int BURSTS = 2;

  // =================================================================
  // Clock, cycle count and resets
  // =================================================================

  real    period_ns;
  real    half_low_ns;
  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    half_low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - half_low_ns) clk = 1'b1;
      #(half_low_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic       rst_n = 1'b1;
  logic       rst_axi_n = 1'b1;
  logic [7:0] core_pin_history = '1;
  logic [7:0] axi_pin_history = '1;
  logic [9:0] both_low_history = '0;
  logic       armed = 1'b0;
  longint     abort_from = -1;
  longint     abort_to = -1;

  always @(posedge clk) begin
    core_pin_history <= {core_pin_history[6:0], rst_n};
    axi_pin_history <= {axi_pin_history[6:0], rst_axi_n};
    both_low_history <= {both_low_history[8:0], !rst_n && !rst_axi_n};
  end

  // Cycles in which each synchronized reset is asserted for certain: three
  // core cycles after the pin for the core, and six for the AXI domain,
  // whose reset passes the core clock's synchronizer and then two clk_axi
  // stages.
  wire core_in_reset = !core_pin_history[2];
  wire axi_in_reset  = !axi_pin_history[3] && !axi_pin_history[4] && !axi_pin_history[5];
  wire abort_quiet   = cycle >= abort_from && cycle <= abort_to;
  wire quiet_core    = core_in_reset || abort_quiet;

  // =================================================================
  // Design under test
  // =================================================================

  logic         clk_axi_phase;
  logic [7:0]   scan_out;

  logic         chl_valid;
  logic         chl_ready;
  logic [143:0] chl_word;
  logic         sym_valid;
  logic         sym_ready;
  logic [255:0] sym_data;

  logic         xout_valid [NODES];
  logic         xout_ready [NODES];
  logic         xout_last [NODES];
  logic [127:0] xout_data [NODES];

  logic         chain_in_valid;
  logic         chain_in_ready;
  logic [326:0] chain_in_word;
  logic         chain_out_valid;
  logic         chain_out_ready;
  logic [6:0]   chain_out_tag;
  logic [319:0] chain_out_data;
  logic         err_in_valid;
  logic         err_in_ready;
  logic [262:0] err_in_word;
  logic         err_out_valid;
  logic         err_out_ready;
  logic [6:0]   err_out_tag;
  logic [255:0] err_out_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  prec_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .clk_axi_phase   (clk_axi_phase),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .chl_valid       (chl_valid),
    .chl_ready       (chl_ready),
    .chl_node        (chl_word[141:140]),
    .chl_addr        (chl_word[137:128]),
    .chl_data        (chl_word[127:0]),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .xout0_valid     (xout_valid[0]),
    .xout0_ready     (xout_ready[0]),
    .xout0_last      (xout_last[0]),
    .xout0_data      (xout_data[0]),
    .xout1_valid     (xout_valid[1]),
    .xout1_ready     (xout_ready[1]),
    .xout1_last      (xout_last[1]),
    .xout1_data      (xout_data[1]),
    .xout2_valid     (xout_valid[2]),
    .xout2_ready     (xout_ready[2]),
    .xout2_last      (xout_last[2]),
    .xout2_data      (xout_data[2]),
    .xout3_valid     (xout_valid[3]),
    .xout3_ready     (xout_ready[3]),
    .xout3_last      (xout_last[3]),
    .xout3_data      (xout_data[3]),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_in_tag    (chain_in_word[326:320]),
    .chain_in_data   (chain_in_word[319:0]),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .chain_out_tag   (chain_out_tag),
    .chain_out_data  (chain_out_data),
    .err_in_valid    (err_in_valid),
    .err_in_ready    (err_in_ready),
    .err_in_tag      (err_in_word[262:256]),
    .err_in_data     (err_in_word[255:0]),
    .err_out_valid   (err_out_valid),
    .err_out_ready   (err_out_ready),
    .err_out_tag     (err_out_tag),
    .err_out_data    (err_out_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // =================================================================
  // Port agents
  // =================================================================

  stream_source #(.WIDTH(144), .NAME("chl")) u_chl (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(chl_valid), .data(chl_word), .ready(chl_ready));

  stream_source #(.WIDTH(256), .NAME("sym")) u_sym (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(sym_valid), .data(sym_data), .ready(sym_ready));

  stream_source #(.WIDTH(327), .NAME("chain_in")) u_chain_in (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(chain_in_valid), .data(chain_in_word), .ready(chain_in_ready));

  stream_source #(.WIDTH(263), .NAME("err_in")) u_err_in (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(err_in_valid), .data(err_in_word), .ready(err_in_ready));

  stream_sink #(.WIDTH(327), .NAME("chain_out")) u_chain_out (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(chain_out_valid), .data({chain_out_tag, chain_out_data}), .ready(chain_out_ready));

  stream_sink #(.WIDTH(263), .NAME("err_out")) u_err_out (
    .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
    .valid(err_out_valid), .data({err_out_tag, err_out_data}), .ready(err_out_ready));

  axi_lite_master u_axi (
    .clk(clk), .cycle(cycle), .clk_axi_phase(clk_axi_phase), .reset_pin_n(rst_axi_n),
    .armed(armed), .quiet(axi_in_reset),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb),
    .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp));

  // =================================================================
  // Scoreboard state
  // =================================================================

  int errors = 0;
  string test_name;
  string role_name;

  // stored channel, [node][group][user][antenna]
  int channel_i [NODES][GROUPS][USERS][NODE_ANTENNAS];
  int channel_q [NODES][GROUPS][USERS][NODE_ANTENNAS];

  // session, from the registers written before its start
  logic s_head;
  logic s_tail;
  int   s_iterations;
  int   s_shift [3];
  int   s_nsc;
  logic s_epoch;
  int   s_positions;
  int   s_links;
  int   s_chain_place;
  int   s_chain_length;
  int   down_extra = 0;
  int   up_gap_max = 0;
  logic up_follow = 1'b0;
  int   upstream_pushed = 0;
  logic from_files = 1'b0;

  logic [255:0] symbols [MAX_POSITIONS];
  logic [319:0] upstream_sum [MAX_LINKS];
  logic [319:0] downstream_partial [MAX_LINKS];
  logic [319:0] expected_chain [MAX_LINKS];
  logic [255:0] expected_error [MAX_LINKS];
  logic [127:0] expected_beat [MAX_POSITIONS * 8];

  // reference model's files
  logic [31:0]  file_config [8];
  logic [143:0] file_channel [4096];
  logic [255:0] file_symbols [MAX_POSITIONS];
  logic [127:0] file_beats [MAX_POSITIONS * 8];
  logic [319:0] file_upstream [MAX_LINKS];
  logic [319:0] file_downstream [MAX_LINKS];
  logic [327:0] file_chain [MAX_LINKS];
  logic [263:0] file_error [MAX_LINKS];

  // progress of the session
  int     beats_seen [NODES];
  int     chain_out_seen = 0;
  int     err_out_seen = 0;
  int     chain_in_taken = 0;
  int     err_in_pushed = 0;
  int     err_in_taken = 0;
  int     symbols_taken = 0;
  int     done_since_reset = 0;
  int     session_counted = 0;
  logic [255:0] taken_symbols [MAX_POSITIONS];
  longint symbol_cycle [MAX_POSITIONS];
  logic [262:0] err_in_words [MAX_LINKS];
  logic [255:0] carried[$];
  longint chain_in_cycle [MAX_LINKS];
  longint chain_out_cycle [MAX_LINKS];
  longint err_out_cycle [MAX_LINKS];
  longint err_in_cycle [MAX_LINKS];
  longint final_cycle [MAX_POSITIONS];
  longint last_beat_cycle [NODES][MAX_POSITIONS];
  logic   session_open = 1'b0;
  logic   discard = 1'b0;
  int     wrong_tag_link = -1;

  // a row loaded while its group is in use
  int   switch_node = -1;
  int   switch_group = 0;
  int   switch_pass = 0;
  int   old_i [USERS][NODE_ANTENNAS];
  int   old_q [USERS][NODE_ANTENNAS];
  logic [127:0] received_beat [MAX_POSITIONS * 8];
  int   defer_below = 0;


  function automatic void fail(input string text);
    $display("ERROR: %s", text);
    errors++;
  endfunction

  function automatic int link_index(input int position, input int iteration);
    return (position / 4) * 4 * s_iterations + iteration * 4 + position % 4;
  endfunction

  function automatic int link_position(input int index);
    return (index / (4 * s_iterations)) * 4 + index % 4;
  endfunction

  function automatic int link_iteration(input int index);
    return (index / 4) % s_iterations;
  endfunction

  // =================================================================
  // Reference arithmetic
  // =================================================================

  function automatic void store_row(input logic [143:0] word);
    int node;
    int sram;
    int group;
    int pair;
    node = int'(word[141:140]);
    sram = int'(word[137:136]);
    group = int'(word[135:130]);
    pair = int'(word[129:128]);
    for (int k = 0; k < 4; k++) begin
      int user;
      int antenna;
      user = 2 * pair + k / 2;
      antenna = 2 * sram + k % 2;
      channel_i[node][group][user][antenna] = field(320'(word[127:0]), 2 * k, 16);
      channel_q[node][group][user][antenna] = field(320'(word[127:0]), 2 * k + 1, 16);
    end
  endfunction

  function automatic logic [143:0] channel_row(input int node, input int group, input int sram,
                                               input int pair);
    logic [319:0] data;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      int user;
      int antenna;
      user = 2 * pair + k / 2;
      antenna = 2 * sram + k % 2;
      data = place(data, 2 * k, 16, channel_i[node][group][user][antenna]);
      data = place(data, 2 * k + 1, 16, channel_q[node][group][user][antenna]);
    end
    return {2'b00, 2'(node), 2'b00, 2'(sram), 6'(group), 2'(pair), data[127:0]};
  endfunction

  // Whether a pass of the first group reads the row from before the load
  function automatic logic old_row(input int node, input int group, input int first, input int pass);
    return node == switch_node && group == switch_group && first == 0 && pass < switch_pass;
  endfunction

  // Computes every link word and output of positions [0, count) of the session
  function automatic void compute_body(input int count);
    int state_i [4][ANTENNAS];
    int state_q [4][ANTENNAS];
    s_positions = count;
    s_links = count * s_iterations;
    /*verilator unroll_disable*/
    for (int first = 0; first < count; first += 4) begin
      /*verilator unroll_disable*/
      for (int iteration = 0; iteration < s_iterations; iteration++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) begin
          int position;
          int group;
          int index;
          longint local_i [USERS];
          longint local_q [USERS];
          longint upper_i;
          longint upper_q;
          longint error_i [USERS];
          longint error_q [USERS];
          logic [319:0] total;
          logic [319:0] error_word;
          position = first + j;
          group = (position % s_nsc) >> 3;
          index = link_index(position, iteration);
          if (iteration == 0) begin
            /*verilator unroll_disable*/
            for (int a = 0; a < ANTENNAS; a++) begin
              state_i[j][a] = 0;
              state_q[j][a] = 0;
            end
          end

          // forward passes and the chain of nodes
          /*verilator unroll_disable*/
          for (int u = 0; u < USERS; u++) begin
            local_i[u] = 0;
            local_q[u] = 0;
          end
          /*verilator unroll_disable*/
          for (int node = 0; node < NODES; node++) begin
            /*verilator unroll_disable*/
            for (int u = 0; u < USERS; u++) begin
              longint sum_i;
              longint sum_q;
              sum_i = 0;
              sum_q = 0;
              /*verilator unroll_disable*/
              for (int a = 0; a < NODE_ANTENNAS; a++) begin
                longint h_i;
                longint h_q;
                longint x_i;
                longint x_q;
                h_i = coefficient(old_row(node, group, first, iteration * 8 + j)
                                  ? old_i[u][a] : channel_i[node][group][u][a]);
                h_q = coefficient(old_row(node, group, first, iteration * 8 + j)
                                  ? old_q[u][a] : channel_q[node][group][u][a]);
                x_i = state_i[j][NODE_ANTENNAS * node + a];
                x_q = state_q[j][NODE_ANTENNAS * node + a];
                sum_i += h_i * x_i - h_q * x_q;
                sum_q += h_i * x_q + h_q * x_i;
              end
              sum_i = sat(round_shift(sum_i, 11), 20);
              sum_q = sat(round_shift(sum_q, 11), 20);
              local_i[u] = (node == 0) ? sum_i : sat(local_i[u] + sum_i, 20);
              local_q[u] = (node == 0) ? sum_q : sat(local_q[u] + sum_q, 20);
            end
          end

          // sums on the links and the error
          total = '0;
          error_word = '0;
          /*verilator unroll_disable*/
          for (int u = 0; u < USERS; u++) begin
            longint symbol_i;
            longint symbol_q;
            symbol_i = field(320'(symbols[position]), 2 * u, 16);
            symbol_q = field(320'(symbols[position]), 2 * u + 1, 16);
            upper_i = s_head ? 0 : field(upstream_sum[index], 2 * u, 20);
            upper_q = s_head ? 0 : field(upstream_sum[index], 2 * u + 1, 20);
            if (s_tail) begin
              error_i[u] = sat(round_shift(upper_i + local_i[u] - symbol_i, s_shift[iteration]), 16);
              error_q[u] = sat(round_shift(upper_q + local_q[u] - symbol_q, s_shift[iteration]), 16);
            end else begin
              longint sum_i;
              longint sum_q;
              sum_i = sat(upper_i + local_i[u], 20);
              sum_q = sat(upper_q + local_q[u], 20);
              total = place(total, 2 * u, 20, sum_i);
              total = place(total, 2 * u + 1, 20, sum_q);
              // the emulated chips below add their partial and form the error
              error_i[u] = sat(round_shift(sum_i + field(downstream_partial[index], 2 * u, 20)
                                           - symbol_i, s_shift[iteration]), 16);
              error_q[u] = sat(round_shift(sum_q + field(downstream_partial[index], 2 * u + 1, 20)
                                           - symbol_q, s_shift[iteration]), 16);
            end
            error_word = place(error_word, 2 * u, 16, error_i[u]);
            error_word = place(error_word, 2 * u + 1, 16, error_q[u]);
          end
          expected_chain[index] = total;
          expected_error[index] = error_word[255:0];

          // backward passes
          /*verilator unroll_disable*/
          for (int node = 0; node < NODES; node++) begin
            /*verilator unroll_disable*/
            for (int a = 0; a < NODE_ANTENNAS; a++) begin
              longint sum_i;
              longint sum_q;
              int antenna;
              antenna = NODE_ANTENNAS * node + a;
              sum_i = 0;
              sum_q = 0;
              /*verilator unroll_disable*/
              for (int u = 0; u < USERS; u++) begin
                longint h_i;
                longint h_q;
                h_i = coefficient(old_row(node, group, first, iteration * 8 + 4 + j)
                                  ? old_i[u][a] : channel_i[node][group][u][a]);
                h_q = coefficient(old_row(node, group, first, iteration * 8 + 4 + j)
                                  ? old_q[u][a] : channel_q[node][group][u][a]);
                sum_i += h_i * error_i[u] + h_q * error_q[u];
                sum_q += h_i * error_q[u] - h_q * error_i[u];
              end
              state_i[j][antenna] = int'(sat(state_i[j][antenna] - round_shift(sum_i, 11), 16));
              state_q[j][antenna] = int'(sat(state_q[j][antenna] - round_shift(sum_q, 11), 16));
            end
          end

          if (iteration == s_iterations - 1) begin
            /*verilator unroll_disable*/
            for (int node = 0; node < NODES; node++) begin
              /*verilator unroll_disable*/
              for (int beat = 0; beat < 2; beat++) begin
                logic [319:0] word;
                word = '0;
                /*verilator unroll_disable*/
                for (int k = 0; k < 4; k++) begin
                  word = place(word, 2 * k, 16, state_i[j][8 * node + 4 * beat + k]);
                  word = place(word, 2 * k + 1, 16, state_q[j][8 * node + 4 * beat + k]);
                end
                expected_beat[(position * 4 + node) * 2 + beat] = word[127:0];
              end
            end
          end
        end
      end
    end
  endfunction

  // =================================================================
  // Random data
  // =================================================================

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic int random_gaussian(input int sigma);
    int total;
    total = 0;
    for (int k = 0; k < 4; k++) total += random_between(-sigma * 866 / 1000, sigma * 866 / 1000);
    return total;
  endfunction

  function automatic logic [319:0] random_sum();
    logic [319:0] word;
    word = '0;
    for (int k = 0; k < 2 * USERS; k++) begin
      if ($urandom_range(7) == 0) word = place(word, k, 20, random_between(-(1 << 19), (1 << 19) - 1));
      else word = place(word, k, 20, random_between(-(1 << 14), 1 << 14));
    end
    return word;
  endfunction

  function automatic logic [255:0] random_symbol();
    logic [319:0] word;
    word = '0;
    for (int k = 0; k < 2 * USERS; k++) begin
      if ($urandom_range(31) == 0) word = place(word, k, 16, random_between(-32768, 32767));
      else word = place(word, k, 16, 1024 * (2 * random_between(0, 3) - 3));
    end
    return word[255:0];
  endfunction

  function automatic int random_coefficient();
    case ($urandom_range(63))
      0: return 32767;
      1: return -32768;
      2: return 32760;
      default: return int'(sat(random_gaussian(4096), 16));
    endcase
  endfunction

  // =================================================================
  // Checking of received words
  // =================================================================

  for (genvar node = 0; node < NODES; node++) begin : g_xout
    stream_sink #(.WIDTH(129), .NAME($sformatf("xout%0d", node))) u_sink (
      .clk(clk), .cycle(cycle), .armed(armed), .quiet(quiet_core),
      .valid(xout_valid[node]), .data({xout_last[node], xout_data[node]}),
      .ready(xout_ready[node]));

    always @(posedge clk) begin
      while (u_sink.received.size() > 0) begin
        logic [128:0] beat;
        longint when;
        int index;
        int position;
        beat = u_sink.received.pop_front();
        when = u_sink.received_cycles.pop_front();
        void'(u_sink.offered_cycles.pop_front());
        index = beats_seen[node];
        position = index / 2;
        beats_seen[node]++;
        if (index % 2 == 1) last_beat_cycle[node][position % MAX_POSITIONS] = when;
        if (discard) begin
        end else if (position < defer_below) begin
          received_beat[(position * 4 + node) * 2 + index % 2] = beat[127:0];
          if (node == 0 && index % 2 == 1) final_cycle[position] = when;
        end else if (!session_open || position >= s_positions) begin
          fail($sformatf("%s: xout%0d beat %0d at cycle %0d is beyond the session's %0d subcarriers",
                         test_name, node, index, when, s_positions));
        end else begin
          logic [127:0] expected;
          expected = expected_beat[(position * 4 + node) * 2 + index % 2];
          if (beat[128] !== logic'(index % 2) || beat[127:0] !== expected) begin
            fail($sformatf("%s: xout%0d subcarrier %0d beat %0d at cycle %0d: expected last %0d data %h, seen last %0d data %h",
                           test_name, node, position, index % 2, when, index % 2, expected,
                           beat[128], beat[127:0]));
          end
          if (from_files && position < int'(file_config[5]) && beat[127:0] !== file_beats[(position * 4 + node) * 2 + index % 2]) begin
            fail($sformatf("%s: xout%0d subcarrier %0d beat %0d differs from the reference model's file",
                           test_name, node, position, index % 2));
          end
          if (node == 0 && index % 2 == 1) final_cycle[position] = when;
        end
      end
    end
  end

  // chain_out, with the emulated downstream chips answering on err_in
  always @(posedge clk) begin
    while (u_chain_out.received.size() > 0) begin
      logic [326:0] word;
      longint when;
      longint offered;
      int index;
      word = u_chain_out.received.pop_front();
      when = u_chain_out.received_cycles.pop_front();
      offered = u_chain_out.offered_cycles.pop_front();
      index = chain_out_seen;
      chain_out_seen++;
      if (discard) begin
      end else if (!session_open || s_tail || index >= s_links) begin
        fail($sformatf("%s: chain_out word %0d at cycle %0d was not expected", test_name, index, when));
      end else begin
        int position;
        int iteration;
        logic [6:0] expected_tag;
        position = link_position(index);
        iteration = link_iteration(index);
        expected_tag = make_tag(position, iteration, s_epoch);
        chain_out_cycle[index] = offered;
        if (word[326:320] !== expected_tag || word[319:0] !== expected_chain[index]) begin
          fail($sformatf("%s: chain_out word %0d (subcarrier %0d, iteration %0d) at cycle %0d: expected tag %h data %h, seen tag %h data %h",
                         test_name, index, position, iteration, when, expected_tag,
                         expected_chain[index], word[326:320], word[319:0]));
        end
        if (from_files && index < int'(file_config[7]) && word !== file_chain[index][326:0]) begin
          fail($sformatf("%s: chain_out word %0d differs from the reference model's file", test_name, index));
        end
        if (up_follow && !s_head) push_upstream(when);
        u_err_in.push({expected_tag, expected_error[index]},
                      when + 2 * (s_chain_length - 1 - s_chain_place) + down_extra);
        err_in_pushed++;
      end
    end

    while (u_err_out.received.size() > 0) begin
      logic [262:0] word;
      longint when;
      longint offered;
      int index;
      word = u_err_out.received.pop_front();
      when = u_err_out.received_cycles.pop_front();
      offered = u_err_out.offered_cycles.pop_front();
      index = err_out_seen;
      err_out_seen++;
      if (discard) begin
      end else if (!session_open || s_head || index >= s_links) begin
        fail($sformatf("%s: err_out word %0d at cycle %0d was not expected", test_name, index, when));
      end else begin
        int position;
        int iteration;
        logic [6:0] expected_tag;
        position = link_position(index);
        iteration = link_iteration(index);
        expected_tag = make_tag(position, iteration, s_epoch);
        err_out_cycle[index] = offered;
        if (up_follow && s_tail) push_upstream(when);

        // a chip between head and tail forwards each error taken on err_in once, in order
        if (!s_tail && index >= err_in_taken) begin
          fail($sformatf("%s: err_out word %0d at cycle %0d left before its err_in word was taken",
                         test_name, index, when));
        end else if (!s_tail && word !== err_in_words[index % MAX_LINKS]) begin
          fail($sformatf("%s: err_out word %0d at cycle %0d is not err_in word %0d: taken tag %h data %h, sent tag %h data %h",
                         test_name, index, when, index, err_in_words[index % MAX_LINKS][262:256],
                         err_in_words[index % MAX_LINKS][255:0], word[262:256], word[255:0]));
        end
        if (word[262:256] !== expected_tag || word[255:0] !== expected_error[index]) begin
          fail($sformatf("%s: err_out word %0d (subcarrier %0d, iteration %0d) at cycle %0d: expected tag %h data %h, seen tag %h data %h",
                         test_name, index, position, iteration, when, expected_tag,
                         expected_error[index], word[262:256], word[255:0]));
        end
        if (from_files && index < int'(file_config[7]) && word !== file_error[index][262:0]) begin
          fail($sformatf("%s: err_out word %0d differs from the reference model's file", test_name, index));
        end
      end
    end

    while (u_chain_in.taken_words.size() > 0) begin
      void'(u_chain_in.taken_words.pop_front());
      chain_in_cycle[chain_in_taken % MAX_LINKS] = u_chain_in.taken_cycles.pop_front();
      chain_in_taken++;
    end

    while (u_err_in.taken_words.size() > 0) begin
      err_in_words[err_in_taken % MAX_LINKS] = u_err_in.taken_words.pop_front();
      err_in_cycle[err_in_taken % MAX_LINKS] = u_err_in.taken_cycles.pop_front();
      err_in_taken++;
    end

    while (u_sym.taken_words.size() > 0) begin
      taken_symbols[symbols_taken % MAX_POSITIONS] = u_sym.taken_words.pop_front();
      symbol_cycle[symbols_taken % MAX_POSITIONS] = u_sym.taken_cycles.pop_front();
      symbols_taken++;
    end

    while (u_chl.taken_words.size() > 0) begin
      store_row(u_chl.taken_words.pop_front());
      void'(u_chl.taken_cycles.pop_front());
    end
  end

  // A slot is reused only once every node has handed its state to the
  // output slices, so no output runs more than 16 subcarriers ahead of
  // another, plus what the slower one's slices hold (one subcarrier, two
  // for node 3).
  logic ahead_reported = 1'b0;
  always @(posedge clk) begin
    if (armed && session_open && !discard && !ahead_reported) begin
      int most;
      most = beats_seen[0];
      for (int node = 1; node < NODES; node++) if (beats_seen[node] > most) most = beats_seen[node];
      for (int node = 0; node < NODES; node++) begin
        if (!ahead_reported && most / 2 > beats_seen[node] / 2 + 16 + (node == 3 ? 2 : 1)) begin
          fail($sformatf("%s: at cycle %0d an output is %0d subcarriers ahead of xout%0d", test_name, cycle,
                         most / 2 - beats_seen[node] / 2, node));
          ahead_reported = 1'b1;
        end
      end
    end
  end

  // err_in offered in the cycle after a transfer while err_out holds a word
  logic err_in_moved = 1'b0;
  int   error_pile_cycles = 0;
  always @(posedge clk) begin
    if (err_in_valid && err_in_moved && err_out_valid && !err_out_ready) error_pile_cycles++;
    err_in_moved <= err_in_valid && err_in_ready;
  end

  // xoutN_last after a core reset
  // The check starts four cycles after the reset window, by which time
  // every slice on the way, xout3's second slice included, has taken the
  // node's cleared value.
  int               reset_age = 4;
  logic [NODES-1:0] before_first_beat = '0;

  always @(negedge clk) begin
    if (core_in_reset) begin
      reset_age = 0;
      before_first_beat = '1;
    end else if (reset_age < 4) begin
      reset_age++;
    end
    for (int node = 0; node < NODES; node++) begin
      if (xout_valid[node]) before_first_beat[node] = 1'b0;
      if (armed && reset_age >= 4 && before_first_beat[node] && xout_last[node] !== 1'b0) begin
        fail($sformatf("%s: xout%0d_last high at cycle %0d, before the output's first beat after a core reset",
                       test_name, node, cycle));
      end
    end
  end

  // Role outputs that must stay low, and the divider's phase
  logic phase_before = 1'b0;
  always @(negedge clk) begin
    if (armed && session_open && !quiet_core) begin
      if (s_head && chain_in_ready) fail($sformatf("%s: chain_in_ready high at cycle %0d in a head", test_name, cycle));
      if (s_head && err_out_valid) fail($sformatf("%s: err_out_valid high at cycle %0d in a head", test_name, cycle));
      if (s_tail && chain_out_valid) fail($sformatf("%s: chain_out_valid high at cycle %0d in a tail", test_name, cycle));
      if (s_tail && err_in_ready) fail($sformatf("%s: err_in_ready high at cycle %0d in a tail", test_name, cycle));
    end
    if (armed && both_low_history == '0 && !(!rst_n && !rst_axi_n)) begin
      if (clk_axi_phase === phase_before) begin
        fail($sformatf("%s: clk_axi_phase did not alternate at cycle %0d", test_name, cycle));
      end
    end

    // Eight cycles into a reset of both domains every synchronized copy is
    // asserted, so the phase register is held at 1.
    if (armed && both_low_history[7:0] == '1 && clk_axi_phase !== 1'b1) begin
      fail($sformatf("%s: clk_axi_phase low at cycle %0d while both domains are in reset", test_name, cycle));
    end
    phase_before = clk_axi_phase;
  end

  // =================================================================
  // Bench tasks
  // =================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Register accesses and model updates run in one service process each,
  // so that the many call sites stay small when the bench is compiled.
  int          axi_kinds[$];
  logic [7:0]  axi_addresses[$];
  logic [31:0] axi_values[$];
  logic [3:0]  axi_strobes[$];
  logic [1:0]  axi_responses[$];
  logic        axi_checks[$];
  logic [31:0] axi_expected[$];
  string       axi_texts[$];
  int          axi_requested = 0;
  int          axi_finished = 0;
  logic [31:0] axi_last_value;
  int          axi_last_id;
  int          compute_requested = 0;
  int          compute_finished = 0;
  int          compute_count = 0;

  initial begin
    forever begin
      wait (compute_requested != compute_finished);
      compute_body(compute_count);
      compute_finished = compute_requested;
    end
  end

  initial begin
    forever begin
      int kind;
      logic [7:0] address;
      logic [31:0] value;
      int id;
      longint limit;
      wait (axi_kinds.size() > 0);
      kind = axi_kinds[0];
      address = axi_addresses[0];
      value = axi_values[0];
      id = u_axi.request(kind, address, value, axi_strobes[0], address);
      limit = cycle + 400;
      while (u_axi.completed <= id && cycle < limit) @(posedge clk);
      if (u_axi.completed <= id) begin
        fail($sformatf("%s: AXI access to %h got no response", test_name, address));
      end else if (!u_axi.lost[id % 4096]) begin
        logic [1:0] response;
        response = (kind == 2) ? u_axi.read_resp[id % 4096] : u_axi.write_resp[id % 4096];
        if (kind == 3 && u_axi.read_resp[id % 4096] !== axi_responses[0]) response = u_axi.read_resp[id % 4096];
        if (response !== axi_responses[0]) begin
          fail($sformatf("%s: %s %h got response %0d, expected %0d", test_name,
                         kind == 1 ? "write to" : "read of", address, response, axi_responses[0]));
        end
        if (kind != 1 && axi_checks[0] && u_axi.read_data[id % 4096] !== axi_expected[0]) begin
          fail($sformatf("%s: register %h reads %h %s, expected %h", test_name, address,
                         u_axi.read_data[id % 4096], axi_texts[0], axi_expected[0]));
        end
      end
      axi_last_value = u_axi.read_data[id % 4096];
      axi_last_id = id;
      void'(axi_kinds.pop_front());
      void'(axi_addresses.pop_front());
      void'(axi_values.pop_front());
      void'(axi_strobes.pop_front());
      void'(axi_responses.pop_front());
      void'(axi_checks.pop_front());
      void'(axi_expected.pop_front());
      void'(axi_texts.pop_front());
      axi_finished++;
    end
  end

  task automatic compute_session(input int count);
    compute_count = count;
    compute_requested++;
    wait (compute_finished == compute_requested);
  endtask

  task automatic axi_operation(input int kind, input logic [7:0] address, input logic [31:0] value,
                               input logic [3:0] strobe, input logic [1:0] response,
                               input logic check, input logic [31:0] expected, input string text);
    int ticket;
    axi_kinds.push_back(kind);
    axi_addresses.push_back(address);
    axi_values.push_back(value);
    axi_strobes.push_back(strobe);
    axi_responses.push_back(response);
    axi_checks.push_back(check);
    axi_expected.push_back(expected);
    axi_texts.push_back(text);
    axi_requested++;
    ticket = axi_requested;
    wait (axi_finished >= ticket);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] expected_resp = OKAY);
    axi_operation(1, address, value, strobe, expected_resp, 1'b0, 0, "");
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] value,
                          input logic [1:0] expected_resp = OKAY);
    axi_operation(2, address, 0, 4'h0, expected_resp, 1'b0, 0, "");
    value = axi_last_value;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string when_text);
    axi_operation(2, address, 0, 4'h0, OKAY, 1'b1, expected, when_text);
  endtask

  // Reset pins, driven at the falling edge by their own process
  logic reset_core_pending = 1'b0;
  logic reset_axi_pending = 1'b0;
  int   reset_length = 0;
  int   resets_requested = 0;
  int   resets_finished = 0;
  longint reset_release_cycle = 0;

  initial begin
    forever begin
      wait (resets_requested != resets_finished);
      @(negedge clk);
      if (reset_core_pending) rst_n = 1'b0;
      if (reset_axi_pending) rst_axi_n = 1'b0;
      repeat (reset_length) @(negedge clk);
      rst_n = 1'b1;
      rst_axi_n = 1'b1;
      reset_release_cycle = cycle;
      resets_finished = resets_requested;
    end
  end

  task automatic start_reset(input logic core, input logic axi, input int length);
    reset_core_pending = core;
    reset_axi_pending = axi;
    reset_length = length;
    resets_requested++;
  endtask

  task automatic drive_reset(input logic core, input logic axi, input int length);
    start_reset(core, axi, length);
    wait (resets_finished == resets_requested);
  endtask

  task automatic hold_sinks(input logic hold);
    for (int node = 0; node < NODES; node++) begin
      case (node)
        0: g_xout[0].u_sink.hold = hold;
        1: g_xout[1].u_sink.hold = hold;
        2: g_xout[2].u_sink.hold = hold;
        default: g_xout[3].u_sink.hold = hold;
      endcase
    end
    u_chain_out.hold = hold;
    u_err_out.hold = hold;
  endtask

  // An abort may withdraw a word that was offered
  task automatic excuse_sinks(input logic excused);
    g_xout[0].u_sink.excused = excused;
    g_xout[1].u_sink.excused = excused;
    g_xout[2].u_sink.excused = excused;
    g_xout[3].u_sink.excused = excused;
    u_chain_out.excused = excused;
    u_err_out.excused = excused;
  endtask

  task automatic set_xout_mode(input int node, input int mode, input int percent, input int longest);
    case (node)
      0: begin g_xout[0].u_sink.mode = mode; g_xout[0].u_sink.percent = percent; g_xout[0].u_sink.longest_stall = longest; end
      1: begin g_xout[1].u_sink.mode = mode; g_xout[1].u_sink.percent = percent; g_xout[1].u_sink.longest_stall = longest; end
      2: begin g_xout[2].u_sink.mode = mode; g_xout[2].u_sink.percent = percent; g_xout[2].u_sink.longest_stall = longest; end
      default: begin g_xout[3].u_sink.mode = mode; g_xout[3].u_sink.percent = percent; g_xout[3].u_sink.longest_stall = longest; end
    endcase
  endtask

  // Forgets the emulated chips' words and the expected outputs
  task automatic flush_links();
    u_sym.flush();
    u_chain_in.flush();
    u_err_in.flush();
    u_chain_out.flush();
    u_err_out.flush();
    g_xout[0].u_sink.flush();
    g_xout[1].u_sink.flush();
    g_xout[2].u_sink.flush();
    g_xout[3].u_sink.flush();
    for (int node = 0; node < NODES; node++) beats_seen[node] = 0;
    chain_out_seen = 0;
    err_out_seen = 0;
    chain_in_taken = 0;
    err_in_pushed = 0;
    err_in_taken = 0;
    symbols_taken = 0;
    session_counted = 0;
  endtask

  // Subcarriers whose beats have left all four nodes
  function automatic int counted_beats();
    int fewest;
    fewest = beats_seen[0];
    for (int node = 1; node < NODES; node++) if (beats_seen[node] < fewest) fewest = beats_seen[node];
    return fewest - fewest % 2;
  endfunction

  task automatic load_channel(input int first_group, input int last_group);
    for (int node = 0; node < NODES; node++) begin
      for (int group = first_group; group <= last_group; group++) begin
        for (int sram = 0; sram < 4; sram++) begin
          for (int pair = 0; pair < 4; pair++) begin
            logic [319:0] data;
            data = '0;
            for (int k = 0; k < 8; k++) data = place(data, k, 16, random_coefficient());
            u_chl.push({2'b00, 2'(node), 2'b00, 2'(sram), 6'(group), 2'(pair), data[127:0]});
          end
        end
      end
    end
    wait_loaded();
  endtask

  task automatic wait_loaded();
    longint limit;
    limit = cycle + 20000;
    while ((u_chl.pending() > 0 || u_chl.taken_words.size() > 0) && cycle < limit) @(posedge clk);
    if (u_chl.pending() > 0) fail($sformatf("%s: channel rows not taken by cycle %0d", test_name, cycle));
    @(posedge clk);
  endtask

  // New coefficients, random or fixed, for groups that the DUT has not been given yet
  function automatic void set_channel(input int first_group, input int last_group, input logic random,
                                      input int value_i = 0, input int value_q = 0);
    /*verilator unroll_disable*/
    for (int node = 0; node < NODES; node++) begin
      /*verilator unroll_disable*/
      for (int group = first_group; group <= last_group; group++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < USERS; u++) begin
          /*verilator unroll_disable*/
          for (int a = 0; a < NODE_ANTENNAS; a++) begin
            channel_i[node][group][u][a] = random ? random_coefficient() : value_i;
            channel_q[node][group][u][a] = random ? random_coefficient() : value_q;
          end
        end
      end
    end
  endfunction

  // The bench's rows of some groups, node by node or dealt to the nodes in turn
  function automatic void push_rows(input int first_group, input int last_group, input logic dealt);
    /*verilator unroll_disable*/
    for (int k = 0; k < NODES * 16 * (last_group - first_group + 1); k++) begin
      int node;
      int group;
      int row;
      node = dealt ? k % NODES : k / (16 * (last_group - first_group + 1));
      group = first_group + (dealt ? k / (16 * NODES) : (k / 16) % (last_group - first_group + 1));
      row = dealt ? (k / NODES) % 16 : k % 16;
      u_chl.push(channel_row(node, group, row / 4, row % 4));
    end
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout,
                             input string what);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout;
    axi_read(STATUS, status);
    while ((status & mask) !== value && cycle < limit) axi_read(STATUS, status);
    if ((status & mask) !== value) fail($sformatf("%s: STATUS is %h at cycle %0d, waiting for %s",
                                                  test_name, status, cycle, what));
  endtask

  // Registers for the next start, and the session they describe
  task automatic configure(input logic [31:0] chain, input logic [31:0] iteration,
                           input logic [31:0] step, input logic [31:0] nsc, input logic epoch,
                           input int place, input int length);
    axi_write(ITER, iteration);
    axi_write(STEP, step);
    axi_write(CHAIN, chain);
    axi_write(NSC, nsc);
    axi_write(CTRL, {23'd0, epoch, 8'd0});
    s_head = chain[0];
    s_tail = chain[1];
    s_iterations = effective_iterations(iteration);
    for (int k = 0; k < 3; k++) s_shift[k] = int'(step[4 * k +: 4]);
    s_nsc = effective_nsc(nsc);
    s_epoch = epoch;
    s_chain_place = place;
    s_chain_length = length;
  endtask

  // The upstream chips' next sum, at once, or a random time after this
  // chip's word for the previous one so that it often arrives last
  function automatic void push_upstream(input longint after = 0);
    logic [6:0] word_tag;
    int k;
    k = upstream_pushed;
    if (k >= s_links) return;
    word_tag = make_tag(link_position(k), link_iteration(k), s_epoch);
    if (k == wrong_tag_link) word_tag[6] = !word_tag[6];
    u_chain_in.push({word_tag, upstream_sum[k]}, up_follow ? after + random_between(0, up_gap_max) : 0);
    upstream_pushed++;
  endfunction

  task automatic make_random_data(input int count);
    for (int p = 0; p < count; p++) symbols[p] = random_symbol();
    for (int k = 0; k < count * s_iterations; k++) begin
      upstream_sum[k] = random_sum();
      downstream_partial[k] = random_sum();
    end
  endtask

  // Starts the core, then plays the emulated chips' words and the symbols
  task automatic start_session(input int count, input int symbol_count, input logic keep_symbols = 1'b0);
    int carried_count;
    logic [255:0] fresh[$];

    // a tail's symbols left at the last stop are the first targets
    carried_count = carried.size();
    for (int p = 0; p < symbol_count; p++) fresh.push_back(symbols[p]);
    for (int p = 0; p < carried_count && p < MAX_POSITIONS; p++) symbols[p] = carried[p];
    for (int p = 0; p < symbol_count && carried_count + p < MAX_POSITIONS; p++) symbols[carried_count + p] = fresh[p];
    carried.delete();
    if (s_tail && carried_count + symbol_count > count) count = carried_count + symbol_count;
    compute_session(count);
    if (keep_symbols) begin
      logic [255:0] waiting[$];
      waiting = u_sym.words;
      flush_links();
      foreach (waiting[k]) u_sym.push(waiting[k]);
    end else begin
      flush_links();
    end
    session_open = 1'b1;
    hold_sinks(1'b0);
    axi_write(CTRL, {23'd0, s_epoch, 8'd1});
    wait_status(32'h1, 32'h1, 400, "busy after the start");
    upstream_pushed = 0;
    if (!s_head) begin
      for (int k = 0; k < (up_follow ? 1 : s_links); k++) push_upstream();
    end
    foreach (fresh[p]) u_sym.push(fresh[p]);
  endtask

  task automatic wait_outputs(input int count, input int timeout);
    longint limit;
    limit = cycle + timeout;
    while ((beats_seen[0] < 2 * count || beats_seen[1] < 2 * count || beats_seen[2] < 2 * count
            || beats_seen[3] < 2 * count) && cycle < limit && errors < 20) @(posedge clk);
    if (beats_seen[0] < 2 * count || beats_seen[1] < 2 * count || beats_seen[2] < 2 * count
        || beats_seen[3] < 2 * count) begin
      fail($sformatf("%s: by cycle %0d only %0d, %0d, %0d, %0d beats of %0d subcarriers had left",
                     test_name, cycle, beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3], count));
    end
  endtask

  // Clears enable, waits for the drain and checks the counts on every port
  task automatic stop_session(input string when_text);
    int finished;
    axi_write(CTRL, {23'd0, s_epoch, 8'd0});
    wait_status(32'h1, 32'h0, 20000, {"busy to fall ", when_text});
    wait_cycles(40);
    finished = beats_seen[0] / 2;
    $display("%s: stopped %s at cycle %0d, %0d subcarriers out", test_name, when_text, cycle, finished);
    if (s_tail) begin
      for (int k = finished; k < symbols_taken; k++) carried.push_back(taken_symbols[k % MAX_POSITIONS]);
    end
    for (int node = 0; node < NODES; node++) begin
      if (beats_seen[node] != 2 * finished || finished % 4 != 0) begin
        fail($sformatf("%s: %s, xout%0d gave %0d beats where xout0 gave %0d, not whole groups",
                       test_name, when_text, node, beats_seen[node], beats_seen[0]));
      end
    end
    if (!s_tail && chain_out_seen != finished * s_iterations) begin
      fail($sformatf("%s: %s, %0d chain_out words for %0d subcarriers of %0d iterations",
                     test_name, when_text, chain_out_seen, finished, s_iterations));
    end
    if (!s_head && err_out_seen != finished * s_iterations) begin
      fail($sformatf("%s: %s, %0d err_out words for %0d subcarriers of %0d iterations",
                     test_name, when_text, err_out_seen, finished, s_iterations));
    end
    done_since_reset += finished - session_counted;
    session_counted = finished;
    expect_register(DONE, 32'(done_since_reset), when_text);
  endtask

  function automatic logic core_outputs_low();
    return !(chl_ready || sym_ready || chain_in_ready || err_in_ready || chain_out_valid
             || err_out_valid || xout_valid[0] || xout_valid[1] || xout_valid[2] || xout_valid[3]);
  endfunction

  // Outcome of the last abort, for the abort sweep
  int abort_alignment = 0;
  int abort_excess = 0;
  int abort_cleared = 0;

  // The emulated chips are aborted with the cluster, so their words go first
  task automatic abort_all();
    int id;
    int left;
    int left_three;
    longint last_left;
    longint written;
    logic [31:0] value;
    discard = 1'b1;
    session_open = 1'b0;
    u_sym.flush();
    u_chain_in.flush();
    u_err_in.flush();
    excuse_sinks(1'b1);
    carried.delete();
    axi_write(CTRL, {23'd0, s_epoch, 8'b0000_0010});
    id = axi_last_id;

    // 16 cycles with every valid and ready output of the core low, from
    // when the write reaches the core
    while (cycle < u_axi.write_cycle[id % 4096] + 10 && !core_outputs_low()) @(negedge clk);
    if (!core_outputs_low()) begin
      fail($sformatf("%s: core outputs not low by cycle %0d after the abort written at cycle %0d",
                     test_name, cycle, u_axi.write_cycle[id % 4096]));
    end else begin
      abort_from = cycle;
      abort_to = cycle + 15;
    end
    while (cycle <= abort_to + 2) @(posedge clk);

    // DONE counts a subcarrier once all four nodes have handed it over,
    // also in the cycles before their abort command, so it may count one
    // that the abort then cleared from the output registers. Every abort
    // here is made with each xoutN_ready high. The nodes then hand over in
    // the same cycles, so a subcarrier seen on xout0 to xout2 was handed
    // over by node 3 too and is counted. A beat handed to an output's
    // registers leaves in the next cycle (two for xout3), and a node hands
    // over a beat at most every second cycle, so the abort clears at most
    // one beat of each output. At most one subcarrier is then counted
    // beyond those seen on all four outputs.
    left = counted_beats() / 2;
    left_three = beats_seen[0];
    for (int node = 1; node < 3; node++) if (beats_seen[node] < left_three) left_three = beats_seen[node];
    left_three = left_three / 2;
    abort_cleared = left_three - left;
    last_left = -1;
    for (int node = 0; node < NODES; node++) begin
      if (left > 0 && last_beat_cycle[node][(left - 1) % MAX_POSITIONS] > last_left)
        last_left = last_beat_cycle[node][(left - 1) % MAX_POSITIONS];
    end
    // The master records the cycle in which it offers the write's last
    // handshake, which completes at the clk_axi rise that ends the next one.
    written = u_axi.write_cycle[id % 4096] + 1;
    abort_alignment = (left > 0) ? int'(last_left - written) : -1000;
    axi_read(DONE, value);
    abort_excess = int'(value) - (done_since_reset + left - session_counted);
    if (abort_excess < abort_cleared || abort_excess > 1) begin
      fail($sformatf("%s: DONE reads %0d after an abort written in cycle %0d, expected %0d to %0d: %0d subcarriers left xout0 to xout2, %0d all four outputs, the last in cycle %0d",
                     test_name, value, written, done_since_reset + left_three - session_counted,
                     done_since_reset + left - session_counted + 1, left_three, left, last_left));
    end
    done_since_reset = int'(value);
    flush_links();
    excuse_sinks(1'b0);
    discard = 1'b0;
  endtask

  // Drops the session's words at a core reset and plays a new session's
  // words from the first cycle of the synchronized reset on
  task automatic reset_core_in_traffic(input int count, input int symbol_count);
    int read_id;
    discard = 1'b1;
    session_open = 1'b0;
    u_sym.flush();
    u_chain_in.flush();
    u_err_in.flush();
    start_reset(1'b1, 1'b0, 4);
    begin
        // the registers stay readable while the core is in reset
        read_id = u_axi.request(2, CTRL);
        while (!core_in_reset) @(posedge clk);
        flush_links();
        carried.delete();
        done_since_reset = 0;
        make_random_data(count);
        compute_session(count);
        upstream_pushed = 0;
        if (!s_head) begin
          for (int k = 0; k < (up_follow ? 1 : s_links); k++) push_upstream();
        end
        for (int p = 0; p < symbol_count; p++) u_sym.push(symbols[p]);
        u_chl.push(channel_row(2, 40, 1, 3));
        @(posedge clk);
        discard = 1'b0;
        session_open = 1'b1;
    end
    wait (resets_finished == resets_requested);
    while (u_axi.completed <= read_id) @(posedge clk);
    if (u_axi.lost[read_id % 4096] || u_axi.read_data[read_id % 4096] !== {23'd0, s_epoch, 8'd1})
      fail($sformatf("%s: CTRL read during a core reset returned %h", test_name, u_axi.read_data[read_id % 4096]));
  endtask

  task automatic check_quiet(input int count, input string when_text);
    repeat (count) begin
      @(negedge clk);
      if (xout_valid[0] || xout_valid[1] || xout_valid[2] || xout_valid[3] || chain_out_valid
          || err_out_valid) begin
        fail($sformatf("%s: an output is valid at cycle %0d %s", test_name, cycle, when_text));
      end
    end
  endtask

  // Core cycles a subcarrier-iteration over whole groups between two positions
  function automatic real iteration_cycles(input int first, input int last);
    return real'(final_cycle[last] - final_cycle[first]) / real'((last - first) * s_iterations);
  endfunction

  task automatic read_files(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_config.mem"}, file_config);
    $readmemh({prefix, "_channel.mem"}, file_channel, 0, file_config[6] - 1);
    $readmemh({prefix, "_symbols.mem"}, file_symbols, 0, file_config[5] - 1);
    $readmemh({prefix, "_xout.mem"}, file_beats, 0, file_config[5] * 8 - 1);
    if (!file_config[0][0]) $readmemh({prefix, "_upstream.mem"}, file_upstream, 0, file_config[7] - 1);
    if (!file_config[0][1]) begin
      $readmemh({prefix, "_downstream.mem"}, file_downstream, 0, file_config[7] - 1);
      $readmemh({prefix, "_chain_out.mem"}, file_chain, 0, file_config[7] - 1);
    end
    if (!file_config[0][0]) $readmemh({prefix, "_err_out.mem"}, file_error, 0, file_config[7] - 1);
  endtask

  // The reference model's case: its channel, data and expected words
  task automatic run_file_case(input string name, input int place, input int length,
                               output int count);
    read_files(name);
    for (int row = 0; row < int'(file_config[6]); row++) u_chl.push(file_channel[row]);
    wait_loaded();
    configure(file_config[0], file_config[1], file_config[2], file_config[3], file_config[4][0],
              place, length);
    count = int'(file_config[5]);
    for (int p = 0; p < count; p++) symbols[p] = file_symbols[p];
    for (int k = 0; k < int'(file_config[7]); k++) begin
      upstream_sum[k] = file_upstream[k];
      downstream_partial[k] = file_downstream[k];
    end
    compute_session(count);
    for (int index = 0; index < count * 8; index++) begin
      if (expected_beat[index] !== file_beats[index]) begin
        fail($sformatf("%s: bench model and reference model differ at output beat %0d", test_name, index));
        break;
      end
    end
    from_files = 1'b1;
  endtask

  // =================================================================
  // Runs
  // =================================================================


  // Round trip, from node 0's chain register to the error buffer write.
  // Parts inside the cluster are not visible at the ports and are taken
  // from the interface's round-trip count: 4 cycles from node 0's chain
  // register to the sum register on chain_out, the upstream chips' sum
  // registers at one cycle each, and 3 cycles from the cycle in which
  // err_in is taken to the error buffer write (err_in register, broadcast
  // bank, buffer), or 2 from the tail's error register on err_out.
  task automatic report_round_trip();
    int measured_in_out;
    int measured_out_err;
    int total;
    measured_in_out = 1000;
    measured_out_err = 0;
    for (int k = 0; k < s_links && k < chain_in_taken; k++) begin
      int seen;
      if (!s_tail && k < chain_out_seen) seen = int'(chain_out_cycle[k] - chain_in_cycle[k]);
      else if (s_tail && k < err_out_seen) seen = int'(err_out_cycle[k] - chain_in_cycle[k]);
      else continue;
      if (seen < measured_in_out) measured_in_out = seen;
    end
    for (int k = 0; k < s_links && k < err_in_taken && k < chain_out_seen; k++) begin
      if (int'(err_in_cycle[k] - chain_out_cycle[k]) > measured_out_err)
        measured_out_err = int'(err_in_cycle[k] - chain_out_cycle[k]);
    end
    if (s_head && s_tail) begin
      total = 4 + 1 + 2;
      $display("%s: a single chip shows no part of its loop at the ports, count taken whole", test_name);
    end else if (s_head) begin
      total = 4 + measured_out_err + 3;
      $display("%s: chain_out to err_in taken %0d cycles, measured", test_name, measured_out_err);
    end else if (s_tail) begin
      total = 3 + s_chain_place + measured_in_out + 2;
      $display("%s: chain_in taken to err_out %0d cycles, measured", test_name, measured_in_out);
    end else begin
      total = 3 + s_chain_place + measured_in_out + measured_out_err + 3;
      $display("%s: chain_in taken to chain_out %0d cycles, chain_out to err_in taken %0d cycles, measured",
               test_name, measured_in_out, measured_out_err);
    end
    $display("FIGURE round_trip_cycles %0d", total);
    if (total > 14) fail($sformatf("%s: round trip of %0d cycles exceeds 14", test_name, total));
  endtask

  task automatic run_workload();
    int count;
    real measured;
    run_file_case("workload", 0, 1, count);
    start_session(count, count);
    wait_outputs(count, 60000);
    measured = iteration_cycles(19, count - 9);
    stop_session("after the workload");
    from_files = 1'b0;
    $display("FIGURE iteration_cycles %0.2f", measured);
    if (measured > 32.0) fail($sformatf("%s: %0.2f cycles a subcarrier-iteration, goal 32", test_name, measured));
    expect_register(STATUS, 32'h0, "after the workload");
  endtask

  task automatic run_head();
    real steady;
    real late;
    load_channel(0, 4);
    configure(32'h1, 32'h3, 32'h101, 32'd36, 1'b0, 0, 4);
    make_random_data(64);
    start_session(64, 64);

    // words offered on chain_in of a head are never taken
    for (int k = 0; k < 8; k++) u_chain_in.push({make_tag(k, 0, 1'b0), random_sum()});
    wait_outputs(48, 40000);
    if (chain_in_taken != 0) fail($sformatf("%s: a head took %0d words on chain_in", test_name, chain_in_taken));
    steady = iteration_cycles(7, 47);
    report_round_trip();
    stop_session("after the head's run");
    abort_all();

    // errors returning 60 cycles late
    configure(32'h1, 32'h3, 32'h012, 32'd36, 1'b1, 0, 4);
    make_random_data(64);
    down_extra = 60;
    start_session(64, 64);
    wait_outputs(32, 60000);
    late = iteration_cycles(7, 31);
    stop_session("with late errors");
    abort_all();
    down_extra = 0;
    $display("%s: %0.2f cycles a subcarrier-iteration, %0.2f with the error 60 cycles late",
             test_name, steady, late);
    if (steady > 32.0) fail($sformatf("%s: %0.2f cycles a subcarrier-iteration, goal 32", test_name, steady));
    if (late <= steady) fail($sformatf("%s: a late error did not lower the throughput", test_name));
  endtask

  task automatic run_middle();
    int count;
    longint limit;
    logic [31:0] status;
    run_file_case("middle", 1, 4, count);
    for (int k = count * s_iterations; k < (count + 24) * s_iterations; k++) begin
      upstream_sum[k] = random_sum();
      downstream_partial[k] = random_sum();
    end
    up_follow = 1'b1;
    up_gap_max = 30;
    start_session(count + 24, count);
    wait_outputs(count, 40000);
    report_round_trip();
    stop_session("after the reference case");
    if (u_sym.pending() != 0) fail($sformatf("%s: %0d symbols left untaken by a middle chip", test_name, u_sym.pending()));
    from_files = 1'b0;
    abort_all();
    up_follow = 1'b0;

    // random stalls on both output links, then one held past 1,024 cycles
    configure(32'h0, 32'h3, 32'h111, 32'd12, 1'b0, 2, 4);
    make_random_data(96);
    start_session(96, 96);
    u_chain_out.mode = RANDOM;
    u_chain_out.percent = 40;
    u_err_out.mode = RANDOM;
    u_err_out.percent = 30;
    wait_outputs(16, 40000);
    u_chain_out.mode = ALWAYS;
    u_err_out.mode = ALWAYS;

    // err_out held after the last word of a group while the next errors
    // queue on err_in, then taken in short pulses, so that a queued word is
    // offered in the cycle after the one before it was taken, while that
    // one still waits on err_out
    error_pile_cycles = 0;
    for (int round = 0; round < 4; round++) begin
      int taken;
      limit = cycle + 2000;
      while (!(err_out_valid && err_out_ready && err_out_tag[1:0] == 2'd3) && cycle < limit) @(posedge clk);
      u_err_out.hold = 1'b1;
      wait_cycles(200);
      u_err_out.mode = RANDOM;
      u_err_out.percent = 15;
      u_err_out.hold = 1'b0;
      wait_cycles(300);
      u_err_out.mode = ALWAYS;

      // every error taken on err_in leaves on err_out
      taken = err_in_taken;
      limit = cycle + 100;
      while (err_out_seen < taken && cycle < limit) @(posedge clk);
      if (err_out_seen < taken) begin
        fail($sformatf("%s: %0d errors taken on err_in by cycle %0d, only %0d sent on err_out", test_name,
                       taken, cycle, err_out_seen));
        return;
      end
    end
    $display("%s: %0d cycles with err_in offered back to back against a held err_out", test_name,
             error_pile_cycles);
    if (error_pile_cycles < 4) fail($sformatf("%s: err_in was offered back to back against a held err_out in only %0d cycles",
                                              test_name, error_pile_cycles));

    while (!chain_out_valid) @(posedge clk);
    u_chain_out.hold = 1'b1;
    wait_cycles(1500);
    axi_read(STATUS, status);
    if (!status[2]) fail($sformatf("%s: link_stall not set after chain_out was held 1,500 cycles", test_name));
    u_chain_out.hold = 1'b0;
    wait_outputs(48, 40000);
    stop_session("after link stalls");
    abort_all();
    expect_register(STATUS, 32'h0, "after the abort");
  endtask

  task automatic run_tail();
    longint limit;
    load_channel(0, 7);
    up_follow = 1'b1;
    up_gap_max = 30;
    configure(32'h2, 32'h3, 32'h210, 32'd52, 1'b1, 3, 4);
    make_random_data(64);
    start_session(64, 64);
    wait_outputs(64, 60000);
    report_round_trip();
    stop_session("after the tail's run");
    abort_all();
    up_follow = 1'b0;

    // symbols offered far ahead fill the buffer
    configure(32'h2, 32'h1, 32'h3, 32'd32, 1'b0, 3, 4);
    make_random_data(200);
    start_session(200, 200);
    limit = cycle + 30000;
    while (beats_seen[3] < 400 && cycle < limit) begin
      @(negedge clk);
      if (symbols_taken > 128 + beats_seen[0] / 2 + 16) begin
        fail($sformatf("%s: %0d symbols taken with %0d subcarriers out, more than the buffer holds",
                       test_name, symbols_taken, beats_seen[0] / 2));
        break;
      end
    end
    wait_outputs(200, 30000);
    if (u_sym.longest_wait < 64) fail($sformatf("%s: sym_ready never stayed low with a full buffer", test_name));
    stop_session("after the full symbol buffer");

    // symbols arriving slowly hold the issue of each group
    configure(32'h2, 32'h2, 32'h11, 32'd20, 1'b1, 3, 4);
    make_random_data(24);
    start_session(24, 0);
    u_err_out.mode = BURSTS;
    u_err_out.longest_stall = 80;
    for (int p = 0; p < 24; p++) begin
      wait_cycles(90);
      u_sym.push(symbols[p]);
    end
    wait_outputs(24, 20000);
    u_err_out.mode = ALWAYS;
    stop_session("with slow symbols");
    abort_all();
  endtask

  task automatic run_single();
    load_channel(0, 1);
    configure(32'h3, 32'h2, 32'h10, 32'd9, 1'b0, 0, 1);
    make_random_data(40);
    start_session(40, 40);
    wait_outputs(40, 40000);
    report_round_trip();
    stop_session("with NSC 9");

    configure(32'h3, 32'h0, 32'h3, 32'd5, 1'b1, 0, 1);
    make_random_data(16);
    start_session(16, 16);
    wait_outputs(16, 20000);
    stop_session("with ITER 0");

    // Full-scale channel and targets. The partial sums saturate along the
    // chain of nodes, downward in the second iteration, where the errors
    // saturate as well, and upward in the third, whose step of 2^-6 keeps
    // the error below saturation, so that the saturated chain value itself
    // reaches the outputs.
    set_channel(0, 0, 1'b0, 32767, 0);
    push_rows(0, 0, 1'b0);
    wait_loaded();
    configure(32'h3, 32'h3, 32'h600, 32'd8, 1'b0, 0, 1);
    make_random_data(8);
    for (int p = 0; p < 8; p++) symbols[p] = {16{16'h8000}};
    start_session(8, 8);
    wait_outputs(8, 20000);
    stop_session("at full scale");
  endtask

  // Short bursts of rows, each after 24 cycles in which no row was taken,
  // so that every row before it has been written. The node takes the
  // first row at once, and the rows behind it fit in the path's
  // registers: two for nodes 0 to 2 (the port register) and seven for
  // node 3 (its link's five credits as well), so no row of a burst waits
  // for chl_ready.
  task automatic run_load_bursts(input int rounds);
    int earlier;
    earlier = u_chl.longest_wait;
    for (int round = 0; round < rounds; round++) begin
      for (int node = 0; node < NODES; node++) begin
        int length;
        int sram;
        length = (node == 3) ? 8 : 3;

        // SRAM and gap change from round to round, so that the first rows
        // of the bursts meet the passes' SRAM reads in different phases.
        // Node 3 keeps one SRAM for four rounds, and a round of 4 gaps and
        // 17 rows moves its first row one cycle on against the reads, so
        // some burst meets the read of its last row's SRAM while its load
        // register is free.
        if (node == 3) sram = (round / 4 + node) % 4;
        else sram = (round + round / 4 + node) % 4;
        u_chl.longest_wait = 0;
        for (int k = 0; k < length; k++) begin
          logic [319:0] data;
          data = '0;
          for (int c = 0; c < 8; c++) data = place(data, c, 16, random_coefficient());
          u_chl.push({2'b00, 2'(node), 2'b00, 2'(sram), 6'(16 + 2 * round + k / 4), 2'(k % 4), data[127:0]},
                     0, (k == 0) ? 24 + round % 4 : 0);
        end
        wait_loaded();
        if (u_chl.longest_wait != 0)
          fail($sformatf("%s: in a burst of %0d rows to node %0d after an idle path, a row waited %0d cycles for chl_ready at cycle %0d",
                         test_name, length, node, u_chl.longest_wait, cycle));
      end
    end
    u_chl.longest_wait = earlier;
  endtask

  task automatic run_stalls();
    load_channel(0, 7);
    configure(32'h3, 32'h1, 32'h1, 32'd128, 1'b0, 0, 1);
    make_random_data(480);

    // The last 120 subcarriers repeat the first symbols rather than draw
    // new ones, so that the earlier phases see the same random stimulus.
    for (int p = 480; p < 600; p++) symbols[p] = symbols[p - 480];

    // Groups 8 to 15 are loaded while groups 0 to 7 run, before any
    // subcarrier uses them, so every row taken during a pass is read back.
    set_channel(8, 15, 1'b1);
    set_xout_mode(0, RANDOM, 30, 0);
    set_xout_mode(1, BURSTS, 0, 600);
    set_xout_mode(2, RANDOM, 80, 0);
    set_xout_mode(3, BURSTS, 0, 200);
    start_session(600, 600);

    // Rows dealt to the four nodes in turn. Each node's load register is
    // free again when its next row comes, so no row waits.
    u_chl.longest_wait = 0;
    push_rows(8, 11, 1'b1);
    wait_loaded();
    if (u_chl.longest_wait != 0) fail($sformatf("%s: a row dealt in turn waited %0d cycles for chl_ready",
                                                test_name, u_chl.longest_wait));

    // rows in runs for one SRAM, against the passes' reads
    push_rows(12, 15, 1'b0);
    wait_loaded();
    if (counted_beats() / 2 + 16 >= 64) fail($sformatf("%s: rows for groups 8 to 15 still loading with %0d subcarriers out",
                                                      test_name, counted_beats() / 2));
    wait_outputs(40, 200000);

    // each output in turn gets bursts
    set_xout_mode(0, BURSTS, 0, 120);
    set_xout_mode(1, RANDOM, 30, 0);
    set_xout_mode(2, BURSTS, 0, 300);
    set_xout_mode(3, RANDOM, 60, 0);
    wait_outputs(80, 200000);
    if (u_chl.pending() != 0) fail($sformatf("%s: %0d channel rows left during traffic", test_name, u_chl.pending()));
    $display("%s: longest wait of a channel row during passes %0d cycles", test_name, u_chl.longest_wait);
    for (int node = 0; node < NODES; node++) set_xout_mode(node, ALWAYS, 0, 0);

    // Outputs slower than the passes keep every node's output queue full
    // while backward passes add to it, so that a slot is now and then read
    // out in the cycle in which another is queued.
    for (int node = 0; node < NODES; node++) set_xout_mode(node, RANDOM, 6, 0);
    wait_outputs(360, 40000);
    for (int node = 0; node < NODES; node++) set_xout_mode(node, ALWAYS, 0, 0);

    // One output held for 2,000 cycles. The others stop at the slot
    // bound, which the monitor of every run checks, and get within one
    // group of it.
    g_xout[2].u_sink.hold = 1'b1;
    wait_cycles(2000);
    if (beats_seen[0] / 2 < beats_seen[2] / 2 + 13 && beats_seen[0] / 2 < s_positions)
      fail($sformatf("%s: xout0 stopped %0d subcarriers ahead of a stalled xout2, short of 13", test_name,
                     beats_seen[0] / 2 - beats_seen[2] / 2));
    g_xout[2].u_sink.hold = 1'b0;

    wait_outputs(480, 20000);

    // Load bursts while the passes go on, into groups 16 and up, which
    // NSC 128 leaves unused
    run_load_bursts(16);
    $display("%s: 64 load bursts done at cycle %0d with %0d subcarriers out", test_name, cycle,
             counted_beats() / 2);
    if (counted_beats() / 2 + 16 >= s_positions)
      fail($sformatf("%s: the passes ended before the load bursts did, with %0d subcarriers out", test_name,
                     counted_beats() / 2));
    wait_outputs(600, 20000);
    stop_session("after output stalls");

    run_receiver_fill();
  endtask

  // Node 3's rows alternate between two SRAMs two apart while the passes
  // run. Once a row meets its SRAM's read in the cycle after node 3 takes
  // it, so does every other row, and node 3 takes a row every second
  // cycle. Three rows then wait in the receiver of node 3's link, with
  // pushes and pops in the same cycle and cycles with neither. Runs for
  // one SRAM slow node 3 by one cycle in four, and no more than two rows
  // wait there. Each burst of 16 starts on an empty link, so the receiver
  // fills again. The rows carry new coefficients for groups 4 to 7, which
  // the session reads only after they are loaded.
  task automatic run_receiver_fill();
    configure(32'h3, 32'h1, 32'h1, 32'd64, 1'b1, 0, 1);
    make_random_data(64);
    /*verilator unroll_disable*/
    for (int group = 4; group < 8; group++) begin
      /*verilator unroll_disable*/
      for (int u = 0; u < USERS; u++) begin
        /*verilator unroll_disable*/
        for (int a = 0; a < NODE_ANTENNAS; a++) begin
          channel_i[3][group][u][a] = random_coefficient();
          channel_q[3][group][u][a] = random_coefficient();
        end
      end
    end
    start_session(64, 64);

    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      u_chl.push(channel_row(3, 4 + (k / 8) % 4, k / 32 + 2 * (k % 2), (k / 2) % 4), 0,
                 (k % 16 == 0) ? 24 : 0);
    end
    wait_loaded();
    $display("%s: node 3's rows for groups 4 to 7 loaded at cycle %0d with %0d subcarriers out", test_name,
             cycle, counted_beats() / 2);
    if (counted_beats() / 2 + 16 >= 32)
      fail($sformatf("%s: node 3's rows for groups 4 to 7 still loading with %0d subcarriers out",
                     test_name, counted_beats() / 2));
    wait_outputs(64, 20000);
    stop_session("after rows waited in node 3's link");

    // Sixteen rows a SRAM back to back once the passes run, so that words
    // arrive while node 3 holds its ready low with three or more entries
    // of the link's buffer taken
    make_random_data(64);
    /*verilator unroll_disable*/
    for (int group = 4; group < 8; group++) begin
      /*verilator unroll_disable*/
      for (int u = 0; u < USERS; u++) begin
        /*verilator unroll_disable*/
        for (int a = 0; a < NODE_ANTENNAS; a++) begin
          channel_i[3][group][u][a] = random_coefficient();
          channel_q[3][group][u][a] = random_coefficient();
        end
      end
    end
    start_session(64, 64);
    wait_outputs(1, 20000);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      u_chl.push(channel_row(3, 4 + (k / 4) % 4, k / 16, k % 4), 0, 0);
    end
    wait_loaded();
    $display("%s: node 3's rows a SRAM at a time loaded at cycle %0d with %0d subcarriers out", test_name,
             cycle, counted_beats() / 2);
    if (counted_beats() / 2 + 16 >= 32)
      fail($sformatf("%s: node 3's rows a SRAM at a time still loading with %0d subcarriers out",
                     test_name, counted_beats() / 2));
    wait_outputs(64, 20000);
    stop_session("after rows a SRAM at a time waited in node 3's link");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    load_channel(0, 3);
    configure(32'h0, 32'h2, 32'h21, 32'd30, 1'b1, 1, 4);
    make_random_data(96);
    start_session(96, 96);
    wait_outputs(12, 40000);

    // new words offered from the reset on, and a row for an idle group
    reset_core_in_traffic(96, 96);
    expect_register(CTRL, 32'h101, "after a core reset");
    expect_register(ITER, 32'h2, "after a core reset");
    expect_register(CHAIN, 32'h0, "after a core reset");
    wait_outputs(32, 40000);
    stop_session("after the core reset");
    abort_all();

    // a core reset with outputs held back
    configure(32'h3, 32'h3, 32'h11, 32'd24, 1'b0, 0, 1);
    make_random_data(40);
    start_session(40, 40);
    hold_sinks(1'b1);
    wait_cycles(1200);
    reset_core_in_traffic(40, 40);
    axi_read(DONE, value);
    if (value != 0) fail($sformatf("%s: DONE reads %0d after a core reset", test_name, value));
    hold_sinks(1'b0);
    wait_outputs(40, 40000);
    stop_session("after a core reset with outputs held");

    // A core reset while stopped, after slot 3 was the last to complete.
    // Node 3's output is then held with slot 3 still in the node, so the
    // other nodes may run at most 16 subcarriers ahead.
    configure(32'h3, 32'h1, 32'h1, 32'd24, 1'b1, 0, 1);
    make_random_data(20);
    start_session(20, 20);
    wait_outputs(20, 20000);
    stop_session("before a core reset while stopped");
    drive_reset(1'b1, 1'b0, 4);
    done_since_reset = 0;
    wait_cycles(4);
    make_random_data(40);
    start_session(40, 40);
    g_xout[3].u_sink.stop_after = g_xout[3].u_sink.received_count + 2;
    wait_cycles(1200);
    if (beats_seen[3] != 2) fail($sformatf("%s: xout3 gave %0d beats before it was held, not 2", test_name,
                                           beats_seen[3]));
    g_xout[3].u_sink.stop_after = -1;
    wait_outputs(40, 20000);
    stop_session("after a core reset while stopped");

    // DONE counts a subcarrier once every node has handed it to its output
    // registers. With xout0 held after two subcarriers and its slice full,
    // subcarrier 2 is counted and subcarrier 3 is not.
    make_random_data(24);
    start_session(24, 24);
    g_xout[0].u_sink.stop_after = g_xout[0].u_sink.received_count + 4;
    wait_cycles(1200);
    expect_register(DONE, 32'(done_since_reset + 3), "with xout0 held after two subcarriers");
    g_xout[0].u_sink.stop_after = -1;
    wait_outputs(24, 20000);
    stop_session("after xout0 was held");
  endtask

  task automatic run_reset_axi();
    logic [31:0] value;
    int id;
    load_channel(0, 3);
    configure(32'h0, 32'h3, 32'h12, 32'd30, 1'b1, 1, 4);
    make_random_data(160);
    start_session(160, 160);
    wait_outputs(8, 40000);

    // enable returns to 0, so the groups in flight complete on the old shadow copies
    start_reset(1'b0, 1'b1, 8);
    wait_cycles(2);
    id = u_axi.request(1, ITER, 32'h2);
    wait (resets_finished == resets_requested);
    while (u_axi.completed <= id) @(posedge clk);
    if (u_axi.lost[id % 4096]) fail($sformatf("%s: a write in the first cycle after the AXI reset was lost", test_name));
    expect_register(ITER, 32'h2, "after a write in the first cycle after the AXI reset");
    expect_register(CTRL, 32'h0, "after the AXI reset");
    expect_register(STEP, 32'h0, "after the AXI reset");
    expect_register(CHAIN, 32'h3, "after the AXI reset");
    expect_register(NSC, 32'h0, "after the AXI reset");

    // the core and the chain run on past the groups that were in flight
    wait_outputs(beats_seen[0] / 2 + 24, 40000);
    expect_register(STATUS, 32'h1, "while running after the AXI reset");

    // a write of 0 to enable stops the core on its old shadow copies
    stop_session("after the AXI reset");
    abort_all();

    configure(32'h0, 32'h1, 32'h0, 32'd17, 1'b0, 1, 4);
    make_random_data(64);
    start_session(64, 64);
    wait_outputs(32, 40000);
    stop_session("after the restart");
    abort_all();
  endtask

  // Each reset at its minimum length, at each cycle of a register transfer
  task automatic run_reset_sweep();
    load_channel(0, 0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int offset = 0; offset < 8; offset++) begin
          logic core;
          logic axi;
          logic [31:0] value;
          int id;
          core = (kind != 1);
          axi = (kind != 0);
          configure(32'h3, 32'h1, 32'h2, 32'd7, 1'b0, 0, 1);
          while (!clk_axi_phase) @(negedge clk);
          id = u_axi.request(transfer == 0 ? 1 : 2, transfer == 0 ? CTRL : STATUS, 32'h1);
          wait_cycles(offset);
          drive_reset(core, axi, core && !axi ? 4 : 8);
          while (u_axi.completed <= id) @(posedge clk);
          if (core) done_since_reset = 0;
          if (axi) begin
            // a write still queued when the reset came is made after it
            if (transfer == 0 && !u_axi.lost[id % 4096] && u_axi.write_cycle[id % 4096] >= reset_release_cycle)
              expect_register(CTRL, 32'h1, "after an AXI reset and a write that followed it");
            else
              expect_register(CTRL, 32'h0, "after an AXI reset");
            expect_register(ITER, 32'h1, "after an AXI reset");
            expect_register(CHAIN, 32'h3, "after an AXI reset");
            expect_register(NSC, 32'h0, "after an AXI reset");
          end else begin
            expect_register(ITER, 32'h1, "after a core reset");
            expect_register(STEP, 32'h2, "after a core reset");
            expect_register(NSC, 32'h7, "after a core reset");
          end
          if (core) expect_register(DONE, 32'h0, "after a core reset");
          axi_write(CTRL, 32'h0);
          wait_status(32'h1, 32'h0, 2000, "busy to fall after a reset");
          s_epoch = 1'b0;
          abort_all();
          configure(32'h3, 32'h1, 32'h1, 32'd0, offset[0], 0, 1);
          make_random_data(4);
          start_session(4, 4);
          wait_outputs(4, 4000);
          stop_session($sformatf("after reset kind %0d, transfer %0d, offset %0d", kind, transfer, offset));
        end
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int id;
    int together;
    expect_register(CTRL, 32'h0, "after reset");
    expect_register(ITER, 32'h1, "after reset");
    expect_register(STEP, 32'h0, "after reset");
    expect_register(CHAIN, 32'h3, "after reset");
    expect_register(NSC, 32'h0, "after reset");
    expect_register(STATUS, 32'h0, "after reset");
    expect_register(DONE, 32'h0, "after reset");

    // writable fields only
    axi_write(ITER, 32'hFFFF_FFFF);
    expect_register(ITER, 32'h3, "after writing all ones");
    axi_write(STEP, 32'hFFFF_FFFF);
    expect_register(STEP, 32'hFFF, "after writing all ones");
    axi_write(CHAIN, 32'hFFFF_FFFF);
    expect_register(CHAIN, 32'h3, "after writing all ones");
    axi_write(NSC, 32'hFFFF_FFFF);
    expect_register(NSC, 32'h3FF, "after writing all ones");
    axi_write(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h100, "after writing all ones but enable");
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_write(DONE, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, "after a write to it");
    expect_register(DONE, 32'h0, "after a write to it");

    // byte strobes
    axi_write(STEP, 32'h123);
    axi_write(STEP, 32'hABC, 4'b0010);
    expect_register(STEP, 32'hA23, "after a write of byte 1");
    axi_write(STEP, 32'h45, 4'b0001);
    expect_register(STEP, 32'hA45, "after a write of byte 0");
    axi_write(STEP, 32'h0, 4'b0000);
    expect_register(STEP, 32'hA45, "after a write without strobes");
    axi_write(CTRL, 32'h0, 4'b0001);
    expect_register(CTRL, 32'h100, "after a write of byte 0 only");
    axi_write(CTRL, 32'h1, 4'b1110);
    expect_register(CTRL, 32'h0, "after a write without byte 0");
    axi_write(ITER, 32'h1, 4'b1110);
    expect_register(ITER, 32'h3, "after a write without byte 0");
    axi_write(CHAIN, 32'h0, 4'b1110);
    expect_register(CHAIN, 32'h3, "after a write without byte 0");
    axi_write(NSC, 32'h0, 4'b1100);
    expect_register(NSC, 32'h3FF, "after a write without bytes 0 and 1");
    axi_write(CTRL, 32'h0);

    // addresses that are not listed
    for (int k = 0; k < 5; k++) begin
      logic [7:0] address;
      address = (k == 0) ? 8'h1C : (k == 1) ? 8'h20 : (k == 2) ? 8'h80 : (k == 3) ? 8'hFC : 8'h06;
      axi_read(address, value, SLVERR);
      if (value !== 32'h0) fail($sformatf("%s: read of unlisted %h returned %h", test_name, address, value));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_register(CTRL, 32'h0, "after writes to unlisted addresses");
    expect_register(ITER, 32'h3, "after writes to unlisted addresses");
    expect_register(STEP, 32'hA45, "after writes to unlisted addresses");
    expect_register(CHAIN, 32'h3, "after writes to unlisted addresses");
    expect_register(NSC, 32'h3FF, "after writes to unlisted addresses");

    // a read and a write completing together
    together = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      logic [31:0] earlier;
      logic [31:0] later;
      earlier = 32'(1 + (offset + 2) % 3);
      later = 32'(1 + (offset + 3) % 3);
      axi_write(ITER, earlier);
      u_axi.write_delay = offset < 0 ? -offset : 0;
      u_axi.read_delay = offset > 0 ? offset : 0;
      axi_operation(3, ITER, later, 4'hF, OKAY, 1'b0, 0, "");
      id = axi_last_id;
      value = u_axi.read_data[id % 4096];
      if (u_axi.write_cycle[id % 4096] == u_axi.read_cycle[id % 4096]) together++;
      if (u_axi.read_cycle[id % 4096] > u_axi.write_cycle[id % 4096] ? value !== later : value !== earlier)
        fail($sformatf("%s: a read accepted at cycle %0d with a write at cycle %0d returned %h",
                       test_name, u_axi.read_cycle[id % 4096], u_axi.write_cycle[id % 4096], value));
      expect_register(ITER, later, "after a write offered with a read");
    end
    u_axi.write_delay = 0;
    u_axi.read_delay = 0;
    $display("%s: %0d of 5 reads offered around a write were accepted in its cycle", test_name, together);

    // responses held back while the address lines change
    u_axi.response_delay = 3;
    axi_write(STEP, 32'h5A5);
    axi_write(8'h1C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_write(NSC, 32'd33);
    axi_read(8'h80, value, SLVERR);
    if (value !== 32'h0) fail($sformatf("%s: read of unlisted 80 returned %h with rready held", test_name, value));
    expect_register(STEP, 32'h5A5, "with responses held back");
    axi_write(8'h06, 32'h0, 4'hF, SLVERR);
    expect_register(NSC, 32'd33, "with responses held back");
    u_axi.response_delay = 0;

    // writes while busy take effect at the next start
    load_channel(0, 6);
    configure(32'h3, 32'h2, 32'h011, 32'd40, 1'b0, 0, 1);
    make_random_data(32);
    start_session(32, 32);
    wait_outputs(8, 20000);
    axi_write(ITER, 32'h3);
    axi_write(STEP, 32'h122);
    axi_write(NSC, 32'd17);
    axi_write(CHAIN, 32'h1);
    axi_write(CTRL, 32'h101);
    expect_register(ITER, 32'h3, "written while busy");
    expect_register(STEP, 32'h122, "written while busy");
    expect_register(NSC, 32'd17, "written while busy");
    expect_register(CHAIN, 32'h1, "written while busy");
    expect_register(CTRL, 32'h101, "written while busy");
    wait_outputs(32, 20000);
    axi_write(CHAIN, 32'h3);
    s_epoch = 1'b1;
    stop_session("after writes while busy");
    s_iterations = 3;
    s_shift[0] = 2;
    s_shift[1] = 2;
    s_shift[2] = 1;
    s_nsc = 17;
    make_random_data(24);
    start_session(24, 24);
    wait_outputs(24, 20000);
    stop_session("on the shadow copies of the next start");
    expect_register(STATUS, 32'h0, "at the end");
  endtask

  // After a word with a wrong tag completes its handshake, ready stays low
  task automatic watch_ready_after(input int count, input logic chain, input int words);
    logic reported;
    reported = 1'b0;
    repeat (count) begin
      @(negedge clk);
      if (!reported && (chain ? chain_in_taken >= words && chain_in_ready
                              : err_in_taken >= words && err_in_ready)) begin
        fail($sformatf("%s: %s_ready high at cycle %0d after a word with a wrong tag", test_name,
                       chain ? "chain_in" : "err_in", cycle));
        reported = 1'b1;
      end
    end
    if (chain ? chain_in_taken < words : err_in_taken < words)
      fail($sformatf("%s: the word with a wrong tag never completed its handshake", test_name));
  endtask

  // Symbols kept by a single chip stay in its buffer while it runs as a
  // head, which takes and discards a symbol in every cycle in which one is
  // offered. They are the first targets once the chip is a tail again.
  task automatic check_kept_symbols(input int kept);
    logic [255:0] kept_words[$];
    logic [255:0] targets[$];
    int first;
    int discarded;
    int taken_before;
    int write_id;
    longint start_cycle;
    logic refused;
    longint limit;

    // symbols kept by a single chip, offered back to back
    first = symbols_taken;
    for (int p = 0; p < kept; p++) u_sym.push(random_symbol());
    limit = cycle + 4 * kept;
    while (u_sym.pending() > 0 && cycle < limit) @(posedge clk);
    wait_cycles(4);
    if (u_sym.pending() != 0 || sym_ready !== logic'(kept < 128)) begin
      fail($sformatf("%s: a single chip took %0d of %0d symbols with sym_ready %0b", test_name,
                     kept - u_sym.pending(), kept, sym_ready));
    end
    for (int p = 0; p < kept; p++) kept_words.push_back(taken_symbols[(first + p) % MAX_POSITIONS]);

    // a head, offered 200 symbols back to back about a dozen cycles after its start
    configure(32'h1, 32'h1, 32'h1, 32'd24, 1'b0, 0, 4);
    make_random_data(200);
    u_sym.longest_wait = 0;
    taken_before = u_sym.taken_count;
    start_session(64, 200);
    limit = cycle + 400;
    while (u_sym.pending() > 0 && cycle < limit) @(posedge clk);
    if (u_sym.taken_count - taken_before != 200 || u_sym.longest_wait != 0) begin
      fail($sformatf("%s: a head with %0d symbols kept took %0d of 200 offered back to back, one waiting %0d cycles",
                     test_name, kept, u_sym.taken_count - taken_before, u_sym.longest_wait));
    end
    wait_outputs(32, 20000);
    stop_session($sformatf("as a head with %0d symbols kept", kept));

    // A tail, offered symbols back to back from before its start. Those
    // taken up to the second cycle of its start were taken on the head's
    // ready and are discarded. With 127 or more kept, the buffer is full
    // by the third cycle or the fourth, long before the first output, and
    // the kept symbols are then the first targets.
    configure(32'h3, 32'h1, 32'h1, 32'd24, 1'b1, 0, 1);
    make_random_data(40);
    for (int p = 0; p < 40; p++) u_sym.push(symbols[p]);
    carried.delete();
    write_id = axi_last_id + 1;
    start_session(40, 0, 1'b1);
    start_cycle = u_axi.write_cycle[write_id % 4096] + 2;
    wait_cycles(40);
    discarded = 0;
    while (discarded < symbols_taken && symbol_cycle[discarded] <= start_cycle + 1) discarded++;
    refused = u_sym.pending() > 0;
    for (int p = 1; p < symbols_taken; p++) if (symbol_cycle[p] != symbol_cycle[p - 1] + 1) refused = 1'b1;
    if (!refused) begin
      fail($sformatf("%s: a tail with %0d symbols kept refused no symbol by cycle %0d", test_name, kept, cycle));
    end
    foreach (kept_words[p]) targets.push_back(kept_words[p]);
    for (int p = discarded; p < symbols_taken; p++) targets.push_back(taken_symbols[p]);
    foreach (u_sym.words[p]) targets.push_back(u_sym.words[p]);
    foreach (targets[p]) symbols[p] = targets[p];
    compute_session(targets.size());
    $display("%s: a tail with %0d symbols kept discarded %0d taken on the head's ready", test_name, kept,
             discarded);
    wait_outputs(targets.size() - targets.size() % 4, 20000);
    stop_session($sformatf("as a tail after %0d symbols were kept", kept));
    abort_all();
  endtask

  // Symbols taken so far, in order with their cycles, moved or not yet
  task automatic collect_taken(ref logic [255:0] words[$], ref longint cycles[$]);
    words.delete();
    cycles.delete();
    for (int k = 0; k < symbols_taken; k++) begin
      words.push_back(taken_symbols[k % MAX_POSITIONS]);
      cycles.push_back(symbol_cycle[k % MAX_POSITIONS]);
    end
    foreach (u_sym.taken_words[k]) begin
      words.push_back(u_sym.taken_words[k]);
      cycles.push_back(u_sym.taken_cycles[k]);
    end
  endtask

  // A stopped single chip, offered a symbol in every cycle, is started as a
  // head, stopped, and started again as a single chip. A symbol follows the
  // role of the ready that took it. The targets are every symbol taken up
  // to the second cycle of the head's start, then those taken from the
  // third cycle of the single chip's start. A start acts two cycles after
  // the cycle in which the master offers the write's last handshake.
  task automatic check_role_switch(input int lead);
    logic [255:0] words[$];
    longint cycles[$];
    logic [255:0] targets[$];
    int write_id;
    longint start_cycle;
    longint next_cycle;
    int first_kept;
    int tail_kept;

    // the head's start, lead cycles after the symbols are first offered
    configure(32'h1, 32'h1, 32'h1, 32'd64, 1'b0, 0, 4);
    make_random_data(64);
    flush_links();
    for (int p = 0; p < 400; p++) u_sym.push(random_symbol());
    wait_cycles(lead);
    collect_taken(words, cycles);
    foreach (words[k]) targets.push_back(words[k]);
    write_id = axi_last_id + 1;
    start_session(64, 0, 1'b1);
    start_cycle = u_axi.write_cycle[write_id % 4096] + 2;
    collect_taken(words, cycles);
    next_cycle = start_cycle + 2;
    foreach (words[k]) begin
      if (cycles[k] <= start_cycle + 1) begin
        targets.push_back(words[k]);
      end else if (cycles[k] != next_cycle) begin
        fail($sformatf("%s: a head started in cycle %0d took no symbol in cycle %0d, one being offered",
                       test_name, start_cycle, next_cycle));
        break;
      end else begin
        next_cycle++;
      end
    end
    first_kept = targets.size();
    wait_outputs(8, 20000);
    stop_session($sformatf("as a head started with symbols offered, lead %0d", lead));

    // the single chip's start, with symbols offered throughout
    configure(32'h3, 32'h1, 32'h1, 32'd64, 1'b1, 0, 1);
    u_sym.flush();
    for (int p = 0; p < 40; p++) u_sym.push(random_symbol());
    write_id = axi_last_id + 1;
    start_session(64, 0, 1'b1);
    start_cycle = u_axi.write_cycle[write_id % 4096] + 2;
    collect_taken(words, cycles);
    foreach (words[k]) if (cycles[k] >= start_cycle + 2) targets.push_back(words[k]);
    foreach (u_sym.words[k]) targets.push_back(u_sym.words[k]);
    tail_kept = targets.size() - first_kept;
    foreach (targets[p]) symbols[p] = targets[p];
    compute_session(targets.size());
    $display("%s: lead %0d, %0d symbols kept before the head's start and %0d after the single chip's",
             test_name, lead, first_kept, tail_kept);
    wait_outputs(targets.size() - targets.size() % 4, 20000);
    stop_session($sformatf("as a single chip after a head's run, lead %0d", lead));
    abort_all();
  endtask

  task automatic run_review();
    logic [31:0] status;
    load_channel(0, 7);

    // symbols kept by a full buffer and by one short of full, from power-up
    check_kept_symbols(128);
    check_kept_symbols(127);

    // abort in flight, written apart from the enable
    configure(32'h0, 32'h3, 32'h111, 32'd24, 1'b0, 1, 4);
    make_random_data(64);
    start_session(64, 64);
    wait_outputs(8, 20000);
    axi_write(CTRL, 32'h0);
    abort_all();
    expect_register(STATUS, 32'h0, "after an abort with work in flight");
    check_quiet(100, "after an abort");

    // abort in the write that clears enable
    configure(32'h0, 32'h2, 32'h111, 32'd24, 1'b1, 1, 4);
    make_random_data(64);
    start_session(64, 64);
    wait_outputs(4, 20000);
    abort_all();
    expect_register(STATUS, 32'h0, "after an abort with enable cleared in the same write");
    check_quiet(100, "after an abort");

    // abort while enable is high is ignored
    configure(32'h0, 32'h2, 32'h111, 32'd24, 1'b0, 1, 4);
    make_random_data(64);
    start_session(64, 64);
    wait_outputs(4, 20000);
    axi_write(CTRL, 32'h3);
    wait_outputs(32, 20000);
    stop_session("after an abort written with enable high");
    abort_all();

    // a wrong tag on chain_in stops the chain
    configure(32'h0, 32'h2, 32'h111, 32'd24, 1'b1, 1, 4);
    make_random_data(32);
    compute_session(32);
    wrong_tag_link = 5;
    start_session(32, 32);
    wrong_tag_link = -1;
    watch_ready_after(1500, 1'b1, 6);
    axi_read(STATUS, status);
    if (!status[1]) fail($sformatf("%s: tag_error not set after a wrong chain_in tag", test_name));
    if (chain_out_seen > 5) fail($sformatf("%s: %0d chain_out words after a wrong tag at word 5", test_name, chain_out_seen));
    axi_write(CTRL, 32'h100);
    abort_all();
    expect_register(STATUS, 32'h0, "after the abort that follows a tag error");

    // a wrong tag on err_in
    configure(32'h1, 32'h2, 32'h111, 32'd24, 1'b1, 0, 4);
    make_random_data(32);
    down_extra = 100;
    start_session(32, 32);
    while (err_in_pushed < 3) @(posedge clk);
    if (err_in_taken == 0) u_err_in.words[2][258] = !u_err_in.words[2][258];
    else fail($sformatf("%s: err_in word taken before its tag could be changed", test_name));
    watch_ready_after(1500, 1'b0, 3);
    down_extra = 0;
    axi_read(STATUS, status);
    if (!status[1]) fail($sformatf("%s: tag_error not set after a wrong err_in tag", test_name));
    if (beats_seen[0] > 0) fail($sformatf("%s: subcarriers completed past a wrong err_in tag", test_name));
    axi_write(CTRL, 32'h100);
    abort_all();
    expect_register(STATUS, 32'h0, "after the abort that follows a tag error");

    // a head accepts and discards more symbols than its buffer holds
    configure(32'h1, 32'h1, 32'h1, 32'd24, 1'b0, 0, 4);
    make_random_data(MAX_POSITIONS);
    u_sym.longest_wait = 0;
    start_session(64, 300);
    wait_outputs(32, 20000);
    stop_session("with symbols at a head");
    if (u_sym.pending() != 0) fail($sformatf("%s: a head left %0d symbols untaken", test_name, u_sym.pending()));
    if (u_sym.longest_wait != 0) begin
      fail($sformatf("%s: a head kept a symbol waiting %0d cycles, where it takes one in every cycle",
                     test_name, u_sym.longest_wait));
    end
    abort_all();

    // a row loaded into a group in use gives each pass the old or the new row
    configure(32'h3, 32'h3, 32'h111, 32'd16, 1'b1, 0, 1);
    make_random_data(8);
    run_load_in_use();

    // symbols taken after an abort and before the start are the first targets,
    // in a chip whose shadow copy already makes it a tail
    abort_all();
    configure(32'h3, 32'h1, 32'h1, 32'd24, 1'b0, 0, 1);
    make_random_data(16);
    for (int p = 0; p < 16; p++) u_sym.push(symbols[p]);
    wait_cycles(100);
    start_session(16, 0, 1'b1);
    wait_outputs(16, 20000);
    stop_session("with symbols taken before the start");

    // the buffer of a tail holds exactly 128 symbols: with no start, 140
    // offered back to back leave 12 waiting and sym_ready low
    abort_all();
    begin
      int taken_before;
      taken_before = u_sym.taken_count;
      for (int p = 0; p < 140; p++) u_sym.push(random_symbol());
      wait_cycles(600);
      if (u_sym.taken_count - taken_before != 128 || sym_ready) begin
        fail($sformatf("%s: a tail's buffer took %0d of 140 symbols with sym_ready %0b, where it holds 128",
                       test_name, u_sym.taken_count - taken_before, sym_ready));
      end
    end
    abort_all();

    // The same with 127 written first, so that the 128th enters an empty
    // port register. Of 13 more offered back to back, one is taken.
    begin
      int taken_before;
      taken_before = u_sym.taken_count;
      for (int p = 0; p < 127; p++) u_sym.push(random_symbol());
      wait_cycles(600);
      for (int p = 0; p < 13; p++) u_sym.push(random_symbol());
      wait_cycles(100);
      if (u_sym.taken_count - taken_before != 128 || sym_ready) begin
        fail($sformatf("%s: a tail's buffer with 127 symbols written took %0d of 13 more with sym_ready %0b",
                       test_name, u_sym.taken_count - taken_before - 127, sym_ready));
      end
    end
    abort_all();

    // symbols left in the buffer at a stop are the first targets of the next start
    configure(32'h3, 32'h1, 32'h2, 32'd24, 1'b1, 0, 1);
    make_random_data(48);
    start_session(48, 48);
    wait_outputs(4, 20000);
    stop_session("with symbols left in the buffer");
    $display("%s: %0d symbols left in the buffer at a stop", test_name, symbols_taken - beats_seen[0] / 2);
    make_random_data(16);
    start_session(16, 16);
    wait_outputs(s_positions - s_positions % 4, 20000);
    stop_session("after a start with symbols left from the previous run");

    // starts as a head and as a single chip while a symbol is offered in every cycle
    abort_all();
    for (int lead = 10; lead < 16; lead++) check_role_switch(lead);
  endtask

  // Aborts written in each of 40 cycles after three subcarriers have left
  // all four outputs, while the fourth is handed over. The symbols' first
  // cycle moves the passes one core cycle against clk_axi, so that each
  // alignment of write and hand-off is met in both phases of clk_axi.
  task automatic run_abort_sweep();
    int tries [int];
    int above [int];
    int cleared;
    int counted_above;
    load_channel(0, 7);
    cleared = 0;
    counted_above = 0;
    for (int offset = 0; offset < 40; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        longint limit;
        configure(32'h3, 32'h1, 32'h1, 32'd64, logic'(phase), 0, 1);
        make_random_data(16);
        start_session(16, 0);
        for (int p = 0; p < 16; p++) u_sym.push(symbols[p], cycle + 1 + phase);
        limit = cycle + 4000;
        while (counted_beats() / 2 < 3 && cycle < limit) @(posedge clk);
        wait_cycles(offset);
        abort_all();
        if (!tries.exists(abort_alignment)) begin
          tries[abort_alignment] = 0;
          above[abort_alignment] = 0;
        end
        tries[abort_alignment]++;
        if (abort_excess > 0) above[abort_alignment]++;
        if (abort_cleared > 0) cleared++;
        if (abort_excess > 0) counted_above++;
      end
    end

    // Cycles from the write to the last output of the last subcarrier out.
    // The abort clears every beat that has not left xout3 by the second
    // cycle after the write, so no later alignment is met.
    for (int alignment = -4; alignment <= 2; alignment++) begin
      if (tries.exists(alignment) && tries[alignment] >= 2)
        $display("%s: alignment %0d, %0d aborts, DONE one above the outputs in %0d", test_name, alignment,
                 tries[alignment], above[alignment]);
      else
        fail($sformatf("%s: fewer than two aborts met alignment %0d", test_name, alignment));
    end

    // hand-offs made after the write, seen on xout0 to xout2 only
    $display("%s: %0d of 80 aborts cleared a subcarrier from xout3 alone, DONE counted one beyond the four outputs in %0d",
             test_name, cleared, counted_above);
    if (cleared < 2) fail($sformatf("%s: only %0d aborts cleared a subcarrier from xout3 alone", test_name, cleared));
  endtask

  task automatic run_load_in_use();
    logic matched;
    int chosen;
    for (int u = 0; u < USERS; u++) begin
      for (int a = 0; a < NODE_ANTENNAS; a++) begin
        old_i[u][a] = channel_i[1][0][u][a];
        old_q[u][a] = channel_q[1][0][u][a];
      end
    end
    defer_below = 8;
    start_session(8, 8);
    wait_cycles(150);
    begin
      logic [319:0] data;
      data = '0;
      for (int k = 0; k < 8; k++) data = place(data, k, 16, random_coefficient());
      u_chl.push({2'b00, 2'd1, 2'b00, 2'd2, 6'd0, 2'd1, data[127:0]});
    end
    wait_loaded();
    wait_outputs(8, 20000);
    matched = 1'b0;
    chosen = -1;
    switch_node = 1;
    switch_group = 0;
    for (int pass = 0; pass <= 24 && !matched; pass++) begin
      logic same;
      switch_pass = pass;
      compute_session(8);
      same = 1'b1;
      for (int index = 0; index < 64; index++) same &= (received_beat[index] === expected_beat[index]);
      if (same) begin
        matched = 1'b1;
        chosen = pass;
      end
    end
    switch_node = -1;
    defer_below = 0;
    if (!matched) fail($sformatf("%s: outputs of a group loaded in use match no order of old and new rows", test_name));
    else $display("%s: a row loaded in use took effect from pass %0d of 24", test_name, chosen);
    stop_session("after a load into a group in use");
  endtask

  function automatic int watchdog_cycles();
    case (test_name.substr(0, 3))
      "work": return 80000;
      "role": return 200000;
      "stal": return 200000;
      "rese": return 150000;
      default: return 150000;
    endcase
  endfunction

  task automatic run_test();
    string kind;
    kind = test_name;
    for (int k = 0; k < test_name.len(); k++) if (test_name[k] == ":") begin kind = test_name.substr(0, k - 1); break; end
    case (kind)
      "workload": run_workload();
      "roles": begin
        case (role_name)
          "head": run_head();
          "middle": run_middle();
          "tail": run_tail();
          default: run_single();
        endcase
      end
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_sweep": run_reset_sweep();
      "registers": run_registers();
      "review": run_review();
      "abort_sweep": run_abort_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_register(STATUS, 32'h0, "at the end of the run");
    if (u_chl.longest_wait > 3) fail($sformatf("%s: a channel row waited %0d cycles for chl_ready", test_name, u_chl.longest_wait));
  endtask

  function automatic void finish_run();
    errors += u_chl.errors + u_sym.errors + u_chain_in.errors + u_err_in.errors;
    errors += u_chain_out.errors + u_err_out.errors + u_axi.errors;
    errors += g_xout[0].u_sink.errors + g_xout[1].u_sink.errors;
    errors += g_xout[2].u_sink.errors + g_xout[3].u_sink.errors;
    $display("%s: %0d cycles, %0d faults", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  initial begin
    wait (armed);
    wait_cycles(watchdog_cycles());
    fail($sformatf("%s: watchdog expired at cycle %0d", test_name, cycle));
    finish_run();
  end

  initial begin
    int seed;
    for (int node = 0; node < NODES; node++) beats_seen[node] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("role=%s", role_name)) role_name = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (role_name != "") test_name = {test_name, ":", role_name};
    hold_sinks(1'b1);

    // From the power-on state, both resets at their minimum length
    wait_cycles(3);
    start_reset(1'b1, 1'b1, 8);
    wait_cycles(3);
    armed = 1'b1;
    wait (resets_finished == resets_requested);
    wait_cycles(6);

    run_test();
    finish_run();
  end

endmodule
