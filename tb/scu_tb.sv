// ---------------------------------------------------------------------------
// scu_tb.sv: self-checking top-level testbench of the sumcheck unit
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scu_tb;
  import scu_model_pkg::*;

  localparam real RING_PERIOD       = 10.0;
  localparam int  CHALLENGE_LATENCY = 8;
  localparam int  MULTIPLIERS       = scu_pkg::LANE_MULTIPLIERS;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  core_period = 1.0;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(2.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Unit under test
  // ===========================================================================
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  in_tdata[3];
  logic         in_tvalid[3];
  logic         in_tlast[3];
  logic         in_tready[3];
  logic [123:0] tr_chal_tdata  = '0;
  logic         tr_chal_tvalid = 1'b0;
  logic         tr_chal_tready;
  logic [247:0] tr_eval_tdata;
  logic         tr_eval_tvalid;
  logic         tr_eval_tready = 1'b0;
  logic         tr_eval_tlast;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [scu_pkg::SCAN_CHAINS-1:0] scan_out;
  logic         test_mode = 1'b0;

  initial
    for (int s = 0; s < 3; s++) begin
      in_tdata[s]  = '0;
      in_tvalid[s] = 1'b0;
      in_tlast[s]  = 1'b0;
    end

  scu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_a_tdata     (in_tdata[0]),
    .in_a_tvalid    (in_tvalid[0]),
    .in_a_tready    (in_tready[0]),
    .in_a_tlast     (in_tlast[0]),
    .in_b_tdata     (in_tdata[1]),
    .in_b_tvalid    (in_tvalid[1]),
    .in_b_tready    (in_tready[1]),
    .in_b_tlast     (in_tlast[1]),
    .in_c_tdata     (in_tdata[2]),
    .in_c_tvalid    (in_tvalid[2]),
    .in_c_tready    (in_tready[2]),
    .in_c_tlast     (in_tlast[2]),
    .tr_chal_tdata  (tr_chal_tdata),
    .tr_chal_tvalid (tr_chal_tvalid),
    .tr_chal_tready (tr_chal_tready),
    .tr_eval_tdata  (tr_eval_tdata),
    .tr_eval_tvalid (tr_eval_tvalid),
    .tr_eval_tready (tr_eval_tready),
    .tr_eval_tlast  (tr_eval_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Checks and end of run
  // ===========================================================================
  int    checks = 0;
  int    errors = 0;
  string test_name = "workload";

  bit run_over = 1'b0;

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s", test_name);
    $finish;
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok && !run_over) begin
      errors++;
      $display("BENCH FAIL %0t: %s", $realtime, what);
      if (errors >= 25)
        finish_run();
    end
  endfunction

  // Watchdog, in core cycles
  real watchdog_cycles = 6.0e5;
  initial begin
    void'($value$plusargs("watchdog_cycles=%f", watchdog_cycles));
    #(1.0);
    #(watchdog_cycles * core_period);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    finish_run();
  end

  // ===========================================================================
  // Ingest stream drivers
  // ===========================================================================
  scu_stream feed[3];
  int        stall_percent = 0;
  bit        stream_hold[3];
  longint    accepted_beats[3];
  longint    tlast_cycle[3];
  longint    row_cycle[3][$];

  initial
    for (int s = 0; s < 3; s++) begin
      feed[s] = new();
      stream_hold[s] = 1'b0;
      accepted_beats[s] = 0;
      tlast_cycle[s] = 0;
    end

  for (genvar s = 0; s < 3; s++) begin : g_ingest
    always @(posedge core_clk) begin
      beat_t next;
      if (in_tvalid[s] && in_tready[s]) begin
        feed[s].drop();
        accepted_beats[s] = accepted_beats[s] + 1;
        if (in_tlast[s])
          tlast_cycle[s] = cycle;
        if (in_tdata[s][63:60] == 4'h0)
          row_cycle[s].push_back(cycle);
      end

      // AXI4-Stream: a presented beat stays until it is taken
      if (!in_tvalid[s] || in_tready[s]) begin
        if (feed[s].size() > 0 && !stream_hold[s] && $urandom_range(99) >= stall_percent) begin
          next = feed[s].front();
          in_tvalid[s] <= 1'b1;
          in_tdata[s]  <= next[63:0];
          in_tlast[s]  <= next[64];
        end else begin
          in_tvalid[s] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Transcript model
  // ===========================================================================
  // Expected segments, each answered round by round after a fixed latency
  scu_segment expected[$];
  int         eval_index        = 0;
  bit         round_open        = 1'b0;
  int         open_round        = 0;
  longint     challenge_due     = 0;
  qm31_t      challenge_value   = '0;
  bit         challenge_shown   = 1'b0;
  bit         stale_request     = 1'b0;
  qm31_t      stale_value       = '0;
  int         stale_accepted    = 0;
  bit         edge_request      = 1'b0;
  int         edge_offered      = 0;
  int         edge_coincided    = 0;
  int         eval_ready_percent = 100;
  int         eval_beats        = 0;
  int         segments_done     = 0;
  longint     eval_cycle[int];
  longint     challenge_cycle[int];
  int         answered_round[$];
  qm31_t      answered_value[$];

  function automatic void take_eval(logic [247:0] data, logic last);
    scu_segment seg;
    eval_beats++;
    check(!round_open, "evaluation beat while a round is outstanding");
    if (expected.size() == 0) begin
      check(1'b0, $sformatf("unexpected evaluation beat %h", data));
      return;
    end
    seg = expected[0];
    if (eval_index == 0) begin
      eval_cycle.delete();
      challenge_cycle.delete();
    end
    check(data === seg.evals[eval_index],
          $sformatf("%s n=%0d beat %0d: got %h expected %h", seg.name, seg.n, eval_index, data,
                    seg.evals[eval_index]));
    check(last === (eval_index == seg.n + 1),
          $sformatf("%s beat %0d: tlast %b", seg.name, eval_index, last));
    eval_cycle[eval_index + 1] = cycle;
    if (eval_index < seg.n) begin
      round_open = 1'b1;
      open_round = eval_index + 1;
      challenge_due = cycle + CHALLENGE_LATENCY;
      challenge_value = seg.challenge[eval_index + 1];
    end
    eval_index++;
    if (eval_index == seg.n + 2) begin
      void'(expected.pop_front());
      eval_index = 0;
      segments_done++;
    end
  endfunction

  // A beat held by back-pressure stays unchanged until taken or cut by a reset
  logic         eval_waiting = 1'b0;
  logic [248:0] eval_held;

  always @(posedge core_clk) begin
    if (eval_waiting && core_sync[2])
      check(tr_eval_tvalid && {tr_eval_tlast, tr_eval_tdata} == eval_held,
            "evaluation beat changed while waiting for tr_eval_tready");
    eval_waiting = tr_eval_tvalid && !tr_eval_tready;
    eval_held = {tr_eval_tlast, tr_eval_tdata};

    // A gate-level start state may show a beat in the first edges, before the
    // reset has closed the port, as the reset monitors allow for.
    if (tr_eval_tvalid && tr_eval_tready && cycle > 4)
      take_eval(tr_eval_tdata, tr_eval_tlast);

    if (tr_chal_tvalid && tr_chal_tready) begin
      if (round_open && challenge_shown) begin
        challenge_cycle[open_round] = cycle;
        answered_round.push_back(open_round);
        answered_value.push_back(tr_chal_tdata);
        round_open = 1'b0;
      end else begin
        stale_accepted++;
      end
      challenge_shown = 1'b0;
      tr_chal_tvalid <= 1'b0;
    end else if (!tr_chal_tvalid && stale_request) begin
      tr_chal_tvalid <= 1'b1;
      tr_chal_tdata  <= stale_value;
      stale_request = 1'b0;
    end else if (!tr_chal_tvalid && round_open && !challenge_shown && cycle >= challenge_due) begin
      tr_chal_tvalid <= 1'b1;
      tr_chal_tdata  <= challenge_value;
      challenge_shown = 1'b1;
    end

    // A stale challenge offered at the edge that takes a waiting beat
    if (tr_chal_tvalid && tr_chal_tready && tr_eval_tvalid && tr_eval_tready && edge_offered > edge_coincided)
      edge_coincided++;
    if (edge_request && tr_eval_tvalid && !tr_eval_tready && !tr_chal_tvalid) begin
      tr_eval_tready <= 1'b1;
      tr_chal_tvalid <= 1'b1;
      tr_chal_tdata  <= stale_value;
      edge_request = 1'b0;
      edge_offered++;
    end else begin
      tr_eval_tready <= ($urandom_range(99) < eval_ready_percent);
    end
  end

  // Session aborted after a core reset. A challenge still on the port stays there, now stale.
  function automatic void transcript_abort();
    expected.delete();
    eval_index = 0;
    round_open = 1'b0;
    challenge_shown = 1'b0;
  endfunction

  // ===========================================================================
  // Register ring
  // ===========================================================================
  localparam logic [7:0] SEGMENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS  = 8'h02;
  localparam logic [7:0] ID      = 8'h03;

  logic [47:0] ring_send[$];
  logic [47:0] ring_received[$];

  always @(negedge ring_clk) begin
    if (ring_send.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_send.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk)
    if (ring_out_valid)
      ring_received.push_back(ring_out_data);

  function automatic logic [47:0] flit(bit write, logic [7:0] address, logic [31:0] data);
    return {4'd0, write, 1'b0, 2'd0, address, data};
  endfunction

  // Next flit on ring_out. A missing flit is flagged apart from the data,
  // because a two-state simulator turns X into a random value.
  task automatic ring_wait(output logic [47:0] response, output bit arrived, input int limit = 40);
    int waited;
    waited = 0;
    while (ring_received.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    #(0.1);
    arrived = (ring_received.size() > 0);
    check(arrived, $sformatf("no ring flit within %0d ring_clk cycles", limit));
    response = arrived ? ring_received.pop_front() : 48'd0;
  endtask

  // One access with hop count 0, checked against the interface rules
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             output logic [1:0] code, output logic [31:0] value);
    logic [47:0] response;
    bit          arrived;
    ring_received.delete();
    ring_send.push_back(flit(write, address, data));
    ring_wait(response, arrived);
    check(arrived, $sformatf("no ring response to address %h", address));
    if (!arrived) begin
      code = 2'd3;
      value = '0;
      return;
    end
    check(response[47:44] == 4'd0 && response[43] == write && response[42] &&
          response[39:32] == address, $sformatf("ring response fields %h", response));
    if (write)
      check(response[31:0] == data, $sformatf("ring write echo %h", response));
    code = response[41:40];
    value = response[31:0];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] expect_code,
                           string what);
    logic [1:0]  code;
    logic [31:0] value;
    ring_access(1'b1, address, data, code, value);
    check(code == expect_code, $sformatf("%s: response code %0d, expected %0d", what, code,
                                         expect_code));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [1:0] code;
    ring_access(1'b0, address, 32'd0, code, value);
    check(code == 2'd0, $sformatf("read of %h: response code %0d", address, code));
  endtask

  // ===========================================================================
  // Reset monitors
  // ===========================================================================
  // Bench copy of each clocked reset synchronizer. The core's ports are gated
  // by a registered copy of its synchronizer output, one edge later.
  logic [2:0] core_sync = 3'b000;
  logic [1:0] ring_sync = 2'b00;
  int         core_release_checks = 0;

  // The first edges are skipped, because a gate-level start state may hold the
  // synchronizer flops at 1 until the reset has reached them.
  always @(posedge core_clk) begin
    if (!core_sync[2] && cycle > 4) begin
      for (int s = 0; s < 3; s++)
        check(in_tready[s] == 1'b0, $sformatf("stream %0d ready while the core is in reset", s));
      check(tr_chal_tready == 1'b0, "tr_chal_tready while the core is in reset");
      check(tr_eval_tvalid == 1'b0, "tr_eval_tvalid while the core is in reset");
    end
    // In test mode the synchronizer follows the pin, so only the port flop is left
    if (test_mode)
      core_sync <= {3{core_rst_n}};
    else
      core_sync <= {core_sync[1:0], core_rst_n};
  end

  // Challenge ready from the fourth edge that samples core_rst_n high, so seen at the fifth
  logic [2:0] core_high_edges = 3'd0;
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_high_edges <= 3'd0;
    else if (core_high_edges != 3'd7)
      core_high_edges <= core_high_edges + 3'd1;
    if (core_rst_n && core_high_edges == 3'd4 && cycle > 8) begin
      check(tr_chal_tready == 1'b1, "tr_chal_tready from the fourth edge after core reset");
      core_release_checks++;
    end
  end

  int ring_edges = 0;
  always @(posedge ring_clk) begin
    if (!ring_sync[1] && ring_edges > 3)
      check(ring_out_valid == 1'b0, "ring_out_valid while the ring is in reset");
    ring_sync <= test_mode ? {2{ring_rst_n}} : {ring_sync[0], ring_rst_n};
    ring_edges <= ring_edges + 1;
  end

  // Output changes only at an edge of the output's own clock
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  realtime core_changes[$];
  realtime ring_changes[$];
  int      edge_checks = 0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(in_tready[0])      core_changes.push_back($realtime);
  always @(in_tready[1])      core_changes.push_back($realtime);
  always @(in_tready[2])      core_changes.push_back($realtime);
  always @(tr_chal_tready)    core_changes.push_back($realtime);
  always @(tr_eval_tvalid)    core_changes.push_back($realtime);
  always @(tr_eval_tlast)     core_changes.push_back($realtime);
  always @(ring_out_valid)
    if (!test_mode)
      ring_changes.push_back($realtime);

  always @(negedge core_clk) begin
    while (core_changes.size() > 0) begin
      realtime t;
      t = core_changes.pop_front();
      if (t > 5.0) begin
        edge_checks++;
        checks++;
        a_core_edge: assert (t == core_edge_time)
          else $error("core port output changed at %0t, not at a core_clk edge", t);
      end
    end
  end

  always @(negedge ring_clk) begin
    while (ring_changes.size() > 0) begin
      realtime t;
      t = ring_changes.pop_front();
      if (t > 25.0) begin
        edge_checks++;
        checks++;
        a_ring_edge: assert (t == ring_edge_time)
          else $error("ring_out_valid changed at %0t, not at a ring_clk edge", t);
      end
    end
  end

  // Reset pins change half a cycle away from their clock's rising edge
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // The core's ports close at the third edge that samples core_rst_n low, and
  // a transfer at that edge still completes, so the session is aborted one
  // edge later.
  localparam int RESET_GATE_EDGES = 4;

  // Minimum lengths, core 64 core_clk and 6 ring_clk, ring 6 ring_clk
  function automatic int core_reset_cycles();
    int by_ring;
    by_ring = int'($ceil(6.0 * RING_PERIOD / core_period));
    return (by_ring > 64) ? by_ring : 64;
  endfunction

  task automatic core_reset_pulse();
    core_reset_assert();
    repeat (core_reset_cycles()) @(posedge core_clk);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse();
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring_reset_release();
  endtask

  // ===========================================================================
  // Segment building
  // ===========================================================================
  scu_model model;
  int       next_number = 1;

  function automatic m31_t random_value();
    int pick;
    pick = $urandom_range(63);
    if (pick == 0)
      return 31'd0;
    if (pick == 1)
      return P;
    if (pick == 2)
      return P - 31'd1;
    return m31_t'($urandom_range(32'h7FFF_FFFE));
  endfunction

  function automatic qm31_t random_ext();
    return qm31_pack(random_value(), random_value(), random_value(), random_value());
  endfunction

  // Header on every stream and the weight tables of a random tau. A nonzero
  // base_variable takes base_value for that variable of tau.
  function automatic scu_segment new_segment(int n, int weight_mode, string name,
                                             int base_variable = 0, m31_t base_value = '0);
    scu_segment seg;
    seg = new(n, next_number);
    next_number = (next_number % 255) + 1;
    seg.name = name;
    seg.tau = new[n + 1];
    seg.challenge = new[n + 1];
    for (int v = 1; v <= n; v++) begin
      seg.tau[v] = random_ext();
      seg.challenge[v] = random_ext();
    end
    if (base_variable != 0)
      seg.tau[base_variable] = qm31_base(base_value);
    for (int s = 0; s < 3; s++)
      seg.push(s, header_beat(seg.number));
    if (n >= 4 && n <= 20)
      add_weights(seg, weight_mode);
    return seg;
  endfunction

  // Rows in rising order. Presence 0 puts every row in all tables, 1 in a random subset.
  function automatic void add_rows(scu_segment seg, int rows[$], int presence);
    int mask;
    foreach (rows[k]) begin
      mask = (presence == 0) ? 7 : $urandom_range(1, 7);
      for (int s = 0; s < 3; s++)
        if (mask[s])
          seg.push(s, row_beat(rows[k], random_value()));
    end
  endfunction

  // Distinct random lane-local rows of one lane
  function automatic void lane_rows(int n, int lane, int count, ref int rows[$]);
    int m;
    int space;
    int chosen[int];
    int row;
    m = n - 3;
    space = 1 << m;
    if (count > space)
      count = space;
    if (count * 2 > space) begin
      for (int k = 0; k < space; k++)
        chosen[k] = 1;
      while (chosen.num() > count) begin
        row = $urandom_range(space - 1);
        chosen.delete(row);
      end
    end else begin
      while (chosen.num() < count)
        chosen[$urandom_range(space - 1)] = 1;
    end
    foreach (chosen[k])
      rows.push_back((lane << m) | k);
  endfunction

  function automatic scu_segment random_segment(int n, int most, int weight_mode, string name);
    scu_segment seg;
    int rows[$];
    seg = new_segment(n, weight_mode, name);
    for (int lane = 0; lane < 8; lane++)
      lane_rows(n, lane, $urandom_range(most), rows);
    add_rows(seg, rows, 1);
    seg.close();
    return seg;
  endfunction

  // ===========================================================================
  // Segment sequence
  // ===========================================================================
  longint target_a[int];
  longint target_b[int];
  longint target_c[int];

  function automatic longint beat_target(scu_segment seg, int s);
    return (s == 0) ? target_a[seg.number] : (s == 1) ? target_b[seg.number] : target_c[seg.number];
  endfunction

  function automatic bit drained(scu_segment seg);
    for (int s = 0; s < 3; s++)
      if (accepted_beats[s] < beat_target(seg, s))
        return 1'b0;
    return 1'b1;
  endfunction

  // Model the segment, queue its beats and expected outcome
  function automatic void queue_segment(scu_segment seg, bit cross_check = 1'b0);
    eval_t table_beats[$];
    model.run(seg);
    if (cross_check && seg.cause == 0) begin
      table_beats = seg.evals;
      model.run(seg, 1'b1);
      check(seg.evals.size() == table_beats.size(), "model beat count by tables and by tau");
      foreach (table_beats[k])
        check(seg.evals[k] == table_beats[k],
              $sformatf("%s beat %0d: model by tables and by tau disagree", seg.name, k));
    end
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < seg.stream[s].size(); k++)
        feed[s].add(seg.stream[s].get(k));
    target_a[seg.number] = accepted_beats[0] + feed[0].size();
    target_b[seg.number] = accepted_beats[1] + feed[1].size();
    target_c[seg.number] = accepted_beats[2] + feed[2].size();
    if (seg.cause == 0)
      expected.push_back(seg);
  endfunction

  task automatic start_segment(scu_segment seg, logic [1:0] expect_code = 2'd0);
    reg_write(SEGMENT, {16'd0, 8'(seg.number), 3'd0, 5'(seg.n)}, expect_code, "SEGMENT write");
    reg_write(CONTROL, 32'd1, expect_code, "start");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int limit, output logic [31:0] value);
    int tries;
    tries = 0;
    reg_read(STATUS, value);
    while ((value & mask) != want && tries < limit) begin
      repeat (4) @(posedge ring_clk);
      reg_read(STATUS, value);
      tries++;
    end
  endtask

  function automatic bit still_expected(scu_segment seg);
    foreach (expected[k])
      if (expected[k] == seg)
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait for the outcome of the segment and check it. A reset of either domain
  // clears done, so done_cleared allows STATUS 0 after a good segment.
  task automatic finish_segment(scu_segment seg, bit done_cleared = 1'b0);
    logic [31:0] value;
    longint      begin_cycle;
    longint      limit_cycles;
    begin_cycle = cycle;
    limit_cycles = 5 * seg.beat_count() + 3000 * seg.n + 10000;
    if (seg.cause == 0) begin
      while (still_expected(seg) && cycle - begin_cycle < limit_cycles)
        @(posedge core_clk);
      check(!still_expected(seg), $sformatf("%s: evaluation beats incomplete, %0d of %0d",
                                            seg.name, eval_index, seg.n + 2));
      wait_status(32'h1, 32'h0, 50, value);
      check(value[15:0] == 16'h0002 || (done_cleared && value[15:0] == 16'h0000),
            $sformatf("%s: STATUS %h after the segment", seg.name, value));
    end else begin
      while (!drained(seg) && cycle - begin_cycle < limit_cycles)
        @(posedge core_clk);
      check(drained(seg), $sformatf("%s: streams not drained to tlast", seg.name));
      wait_status(32'h1, 32'h0, 50, value);
      check(value[15:0] == {4'(seg.cause), 8'h00, 4'b0100},
            $sformatf("%s: STATUS %h, expected error cause %0d", seg.name, value, seg.cause));
    end
    for (int s = 0; s < 3; s++)
      check(accepted_beats[s] == beat_target(seg, s),
            $sformatf("%s: stream %0d took %0d beats, expected %0d", seg.name, s,
                      accepted_beats[s], beat_target(seg, s)));
  endtask

  task automatic run_segment(scu_segment seg, bit cross_check = 1'b0);
    queue_segment(seg, cross_check);
    start_segment(seg);
    finish_segment(seg);
  endtask

  // Cycles of the lane rounds, less the transcript's waits
  function automatic longint lane_cycles(int m);
    longint last_beat;
    longint waits;
    last_beat = tlast_cycle[0];
    for (int s = 1; s < 3; s++)
      if (tlast_cycle[s] > last_beat)
        last_beat = tlast_cycle[s];
    waits = 0;
    for (int j = 1; j < m; j++)
      waits += challenge_cycle[j] - eval_cycle[j];
    return eval_cycle[m] - last_beat - waits;
  endfunction

  // Every stream carries the same rows and never stalls, so once all three
  // skid buffers hold rows the merger must take one beat of each stream in
  // every cycle. The first two beats of a stream may wait in its buffer.
  function automatic void check_dense_ingest(int rows);
    longint first;
    longint gaps;
    int     taken;
    first = 0;
    for (int s = 0; s < 3; s++) begin
      check(row_cycle[s].size() == rows,
            $sformatf("stream %0d: %0d row beats taken, expected %0d", s, row_cycle[s].size(), rows));
      if (row_cycle[s].size() > 2 && row_cycle[s][2] > first)
        first = row_cycle[s][2];
    end
    for (int s = 0; s < 3; s++) begin
      gaps = 0;
      taken = 0;
      for (int k = 1; k < row_cycle[s].size(); k++)
        if (row_cycle[s][k] > first) begin
          taken++;
          if (row_cycle[s][k] != row_cycle[s][k - 1] + 1)
            gaps++;
        end
      check(gaps == 0, $sformatf("stream %0d: %0d gaps in the row beats of a dense stretch", s, gaps));
      if (s == 0)
        $display("ingest: %0d row beats a stream in %0d cycles once every buffer held rows", taken,
                 row_cycle[s][row_cycle[s].size() - 1] - first);
    end
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Dense workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    scu_segment seg;
    int rows[$];
    longint figure;
    seg = new_segment(20, 0, "workload");
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 256; k++)
        rows.push_back((lane << 17) | k);
    add_rows(seg, rows, 0);
    seg.close();
    for (int s = 0; s < 3; s++)
      row_cycle[s].delete();
    run_segment(seg);
    check_dense_ingest(2048);
    figure = lane_cycles(17);
    $display("FIGURE lane_cycles %0d", figure);
    $display("FIGURE lane_multipliers %0d", MULTIPLIERS);
    check(figure > 3880, $sformatf("lane cycles %0d below the schedule", figure));
    check(figure * MULTIPLIERS <= 14000,
          $sformatf("throughput goal: %0d x %0d over 14000", figure, MULTIPLIERS));
  endtask

  // ---------------------------------------------------------------------------
  // Spread segment
  // ---------------------------------------------------------------------------
  task automatic test_spread();
    scu_segment seg;
    int rows[$];
    longint figure;
    longint stated;
    longint allowance;
    seg = new_segment(20, 0, "spread");
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 128; k++)
        rows.push_back((lane << 17) | (512 * k));
    add_rows(seg, rows, 0);
    seg.close();
    run_segment(seg);
    figure = lane_cycles(17);
    stated = (MULTIPLIERS == 3) ? 32884 : 49774;
    allowance = (MULTIPLIERS == 3) ? 45 : 72;
    $display("FIGURE spread_lane_cycles %0d", figure);
    $display("spread schedule stated %0d cycles, turnaround %0d a round, allowance %0d",
             stated, (figure - stated) / 17, allowance);
    check(figure >= stated, $sformatf("spread lane cycles %0d below the stated schedule", figure));
    check((figure - stated) / 17 <= allowance,
          $sformatf("spread turnaround %0d a round over %0d", (figure - stated) / 17, allowance));
  endtask

  // ---------------------------------------------------------------------------
  // Ring forwarding and register map
  // ---------------------------------------------------------------------------
  task automatic ring_basics();
    logic [47:0] response;
    bit          arrived;
    logic [31:0] value;
    logic [1:0]  code;
    reg_read(ID, value);
    check(value == 32'h05C0_0001, $sformatf("ID %h", value));
    ring_access(1'b0, 8'h17, 32'd0, code, value);
    check(code == 2'd2 && value == 32'd0, "read of a missing register");
    ring_access(1'b1, 8'h40, 32'h1234, code, value);
    check(code == 2'd2, "write of a missing register");
    ring_access(1'b0, CONTROL, 32'd0, code, value);
    check(code == 2'd0 && value == 32'd0, "CONTROL reads 0");
    reg_write(SEGMENT, 32'hFFFF_FF0C, 2'd0, "SEGMENT write");
    reg_read(SEGMENT, value);
    check(value == 32'h0000_FF0C, $sformatf("SEGMENT reads %h", value));

    // Flits for other units pass through
    ring_received.delete();
    ring_send.push_back({4'd3, 1'b1, 1'b0, 2'd0, CONTROL, 32'd1});
    ring_wait(response, arrived);
    check(response === {4'd2, 1'b1, 1'b0, 2'd0, CONTROL, 32'd1}, "flit forwarded with hop - 1");
    ring_send.push_back({4'd0, 1'b0, 1'b1, 2'd1, STATUS, 32'h0BAD_0001});
    ring_wait(response, arrived);
    check(response === {4'd0, 1'b0, 1'b1, 2'd1, STATUS, 32'h0BAD_0001},
          "response flit forwarded unchanged");
    reg_read(STATUS, value);
    check(value[2:0] == 3'b000, $sformatf("forwarded start did not act, STATUS %h", value));
  endtask

  // ---------------------------------------------------------------------------
  // Random sparse segments, back to back
  // ---------------------------------------------------------------------------
  task automatic run_sequence(scu_segment segments[$]);
    foreach (segments[k]) begin
      if (k == 0)
        queue_segment(segments[k], 1'b1);
      start_segment(segments[k]);
      if (k + 1 < segments.size())
        queue_segment(segments[k + 1], 1'b1);
      finish_segment(segments[k]);
    end
  endtask

  task automatic test_random();
    scu_segment segments[$];
    int sizes[$];
    logic [31:0] value;
    ring_basics();
    sizes = '{4, 20, 4 + $urandom_range(15), 4 + $urandom_range(15), 5, 4 + $urandom_range(15)};
    foreach (sizes[k])
      segments.push_back(random_segment(sizes[k], (sizes[k] >= 14) ? 16 : 160,
                                        $urandom_range(1), $sformatf("random %0d", k)));
    queue_segment(segments[0], 1'b1);
    start_segment(segments[0]);

    // Access during a segment: SEGMENT written for the next start, start refused
    reg_write(SEGMENT, 32'h0000_0105, 2'd0, "SEGMENT write while busy");
    reg_write(CONTROL, 32'd1, 2'd1, "start while busy");
    reg_read(STATUS, value);
    check(value[0] == 1'b1 && value[8:4] <= 5'(sizes[0]), $sformatf("STATUS %h while busy", value));
    finish_segment(segments[0]);
    segments.delete(0);
    run_sequence(segments);
  endtask

  // ---------------------------------------------------------------------------
  // Full, partly empty and single-lane segments
  // ---------------------------------------------------------------------------
  task automatic test_back_to_back();
    scu_segment segments[$];
    scu_segment seg;
    int rows[$];
    seg = new_segment(11, 0, "full");
    for (int lane = 0; lane < 8; lane++)
      lane_rows(11, lane, 256, rows);
    add_rows(seg, rows, 1);
    seg.close();
    segments.push_back(seg);

    rows.delete();
    seg = new_segment(11, 1, "empty lanes");
    for (int lane = 0; lane < 8; lane += 3)
      lane_rows(11, lane, 1 + $urandom_range(60), rows);
    add_rows(seg, rows, 1);
    seg.close();
    segments.push_back(seg);

    rows.delete();
    seg = new_segment(11, 0, "one lane");
    lane_rows(11, 5, 160, rows);
    add_rows(seg, rows, 0);
    seg.close();
    segments.push_back(seg);

    seg = new_segment(9, 1, "no rows");
    seg.close();
    segments.push_back(seg);

    rows.delete();
    seg = new_segment(9, 0, "full again");
    for (int lane = 0; lane < 8; lane++)
      lane_rows(9, lane, 64, rows);
    add_rows(seg, rows, 1);
    seg.close();
    segments.push_back(seg);
    run_sequence(segments);
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure and stalls
  // ---------------------------------------------------------------------------
  task automatic test_stalls();
    scu_segment segments[$];
    scu_segment seg;

    // Header of one stream late: the others' weights go ahead, and their rows wait
    for (int s = 0; s < 3; s++) begin
      seg = random_segment(8, 40, 1, $sformatf("late header on stream %0d", s));
      queue_segment(seg);
      stream_hold[s] = 1'b1;
      start_segment(seg);
      repeat (300) @(posedge core_clk);
      stream_hold[s] = 1'b0;
      finish_segment(seg);
    end

    stall_percent = 40;
    eval_ready_percent = 50;
    for (int k = 0; k < 4; k++)
      segments.push_back(random_segment(5 + 2 * k, 50, 1, $sformatf("stalled %0d", k)));
    run_sequence(segments);
  endtask

  // ---------------------------------------------------------------------------
  // Bad input
  // ---------------------------------------------------------------------------
  function automatic scu_segment bad_segment(int n, int kind);
    scu_segment seg;
    int rows[$];
    seg = new_segment(n, 0, "");
    case (kind)
      0: begin
        seg.name = "duplicate row";
        seg.push(1, row_beat(5, 31'd1));
        seg.push(1, row_beat(9, 31'd2));
        seg.push(1, row_beat(9, 31'd3));
        seg.push(1, row_beat(12, 31'd4));
      end
      1: begin
        seg.name = "rows out of order";
        seg.push(2, row_beat(20, 31'd1));
        seg.push(2, row_beat(7, 31'd2));
      end
      2: begin
        seg.name = "row 1280 at n = 10";
        seg.push(0, row_beat(3, 31'd1));
        seg.push(0, row_beat(1023, 31'd2));
        seg.push(0, row_beat(1280, 31'd3));
      end
      3: begin
        seg.name = "257th row in one lane";
        for (int k = 0; k <= 256; k++)
          seg.push(k % 2, row_beat((3 << (n - 3)) + k, 31'(k + 1)));
      end
      4: seg.name = "n = 22";
      5: seg.name = "n = 3";
      6: begin
        seg.name = "second header";
        seg.push(0, header_beat(seg.number));
      end
      7: begin
        seg.name = "weight after row";
        seg.push(1, row_beat(4, 31'd9));
        for (int k = 0; k < 4; k++)
          seg.push(1, weight_beat(0, 0, 0, k, 31'd1));
      end
      8: begin
        seg.name = "kind 7";
        seg.push(2, {4'h7, 60'd0});
      end
      9: begin
        seg.name = "weight table 3";
        for (int k = 0; k < 4; k++)
          seg.push(0, weight_beat(3, 0, 0, k, 31'd1));
      end
      10: begin
        seg.name = "limb out of sequence";
        seg.push(1, weight_beat(0, 0, 0, 0, 31'd1));
        seg.push(1, weight_beat(0, 0, 0, 2, 31'd1));
      end
      11: begin
        seg.name = "low address 255";
        for (int k = 0; k < 4; k++)
          seg.push(2, weight_beat(0, 0, 255, k, 31'd1));
      end
      12: begin
        seg.name = "high address 7";
        for (int k = 0; k < 4; k++)
          seg.push(0, weight_beat(2, 3, 7, k, 31'd1));
      end
      13: begin
        seg.name = "row inside a weight entry";
        seg.push(1, weight_beat(1, 0, 0, 0, 31'd1));
        seg.push(1, weight_beat(1, 0, 0, 1, 31'd1));
        seg.push(1, row_beat(6, 31'd1));
      end
      14: begin
        seg.name = "tlast inside a weight entry";
        seg.push(2, weight_beat(0, 0, 4, 0, 31'd1));
        seg.push(2, weight_beat(0, 0, 4, 1, 31'd1));
      end
      15: begin
        seg.name = "high entry with limbs of two lanes";
        for (int k = 0; k < 4; k++)
          seg.push(1, weight_beat(2, (k == 2) ? 5 : 3, 4, k, 31'd1));
      end
      16: begin
        seg.name = "entry with limbs of two addresses";
        for (int k = 0; k < 4; k++)
          seg.push(0, weight_beat(1, 0, (k == 1) ? 9 : 8, k, 31'd1));
      end
      default: begin
        seg.name = "entry with limbs of two tables";
        for (int k = 0; k < 4; k++)
          seg.push(2, weight_beat((k == 3) ? 1 : 0, 0, 2, k, 31'd1));
      end
    endcase
    if (kind != 0 && kind != 1 && kind != 3) begin
      lane_rows(n, 2, 5, rows);
      add_rows(seg, rows, 0);
    end
    seg.close();
    return seg;
  endfunction

  task automatic test_bad_input();
    scu_segment seg;
    int rows[$];
    int sizes[18] = '{8, 8, 10, 12, 22, 3, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6};
    int causes[18] = '{1, 1, 2, 4, 5, 5, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    logic [63:0] beat;
    for (int kind = 0; kind < 18; kind++) begin
      seg = bad_segment(sizes[kind], kind);
      queue_segment(seg);
      check(seg.cause == causes[kind], $sformatf("%s: model cause %0d", seg.name, seg.cause));
      start_segment(seg);
      finish_segment(seg);
    end
    run_segment(random_segment(10, 100, 1, "good after bad input"));

    // The lane field of a low or middle entry is ignored, even where its limbs differ
    seg = new_segment(10, 0, "low entry with lane fields");
    for (int k = 0; k < seg.stream[0].size(); k++) begin
      beat = seg.stream[0].get(k);
      if (beat[63:60] == 4'h2 && beat[41:34] == 8'd1)
        seg.push(1, {beat[63:47], 3'(2 * beat[33:32] + 1), beat[43:0]});
    end
    for (int lane = 0; lane < 8; lane++)
      lane_rows(10, lane, 20, rows);
    add_rows(seg, rows, 1);
    seg.close();
    run_segment(seg);
  endtask

  // ---------------------------------------------------------------------------
  // Weight tables
  // ---------------------------------------------------------------------------
  localparam int BACK_TO_BACK_ROWS[6] = '{2759, 22639, 48395, 48635, 56369, 115235};

  task automatic test_weights();
    scu_segment seg;
    int rows[$];
    int base;

    // Pair indices 0 and 32,768 differ in the high part alone. In lanes 1 to
    // 7 the round-1 groups close a middle block in the cycle after the
    // end-of-round weight read, and both middle table reads must keep their
    // own addresses.
    seg = new_segment(20, 0, "lane rows 0 and 65536, middle reads back to back");
    rows = '{0, 65536};
    for (int lane = 1; lane < 8; lane++)
      foreach (BACK_TO_BACK_ROWS[k])
        rows.push_back((lane << 17) | BACK_TO_BACK_ROWS[k]);
    add_rows(seg, rows, 0);
    seg.close();
    run_segment(seg, 1'b1);

    // Random rows whose high part changes alone
    for (int n = 18; n <= 20; n += 2) begin
      rows.delete();
      seg = new_segment(n, 1, $sformatf("high part alone, n = %0d", n));
      for (int lane = 0; lane < 8; lane++) begin
        int local_rows[int];
        for (int k = 0; k < 3; k++) begin
          base = $urandom_range((1 << 15) - 1);
          for (int h = 0; h < (1 << (n - 18)); h++)
            local_rows[base | (h << 15)] = 1;
        end
        foreach (local_rows[r])
          rows.push_back((lane << (n - 3)) | r);
      end
      add_rows(seg, rows, 1);
      seg.close();
      run_segment(seg, 1'b1);
    end

    // Every heap level of the three tables, rounds 1 to 17
    seg = random_segment(20, 16, 1, "every heap level");
    run_segment(seg, 1'b1);

    run_segment(p_limb_segment(12), 1'b1);
    run_segment(cancel_segment(8), 1'b1);
  endtask

  // The same tables with every zero weight limb sent as p
  function automatic scu_segment p_limb_segment(int n);
    scu_segment made;
    scu_segment seg;
    logic [63:0] beat;
    int rows[$];
    int replaced;
    made = new_segment(n, 1, "weight limbs sent as p");
    for (int lane = 0; lane < 8; lane++)
      lane_rows(n, lane, 12, rows);
    add_rows(made, rows, 1);
    seg = new(made.n, made.number);
    seg.name = made.name;
    seg.tau = made.tau;
    seg.challenge = made.challenge;
    replaced = 0;
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < made.stream[s].size(); k++) begin
        beat = made.stream[s].get(k);
        if (beat[63:60] == 4'h2 && beat[30:0] == 31'd0) begin
          beat[30:0] = P;
          replaced++;
        end
        seg.push(s, beat);
      end
    seg.close();
    check(replaced > 0, "no weight limb was sent as p");
    return seg;
  endfunction

  // Lanes 0 and 1 hold the same lane-local rows of table C alone, lane 1 with
  // the values of lane 0 times -(1 - t) / t, where t = tau(n - 2) is a base
  // value. The lane factors differ by t / (1 - t), so the two lanes' sums
  // cancel in every lane round, and each nonzero limb adds up to p exactly in
  // the reducer.
  function automatic scu_segment cancel_segment(int n);
    scu_segment seg;
    m31_t t;
    m31_t scale;
    m31_t value;
    int m;
    int local_rows[$];
    m31_t values[$];
    m = n - 3;
    t = m31_t'($urandom_range(2, 32'h7FFF_FFFE));
    seg = new_segment(n, 0, "lane sums that cancel", n - 2, t);
    scale = m31_sub(31'd0, m31_mul(m31_sub(31'd1, t), m31_inverse(t)));
    lane_rows(n, 0, 12, local_rows);
    local_rows.sort();
    foreach (local_rows[k]) begin
      value = m31_t'($urandom_range(1, 32'h7FFF_FFFE));
      values.push_back(value);
      seg.push(2, row_beat(local_rows[k], value));
    end
    foreach (local_rows[k])
      seg.push(2, row_beat((1 << m) | local_rows[k], m31_mul(values[k], scale)));
    seg.close();
    model.run(seg);
    for (int j = 0; j < m; j++)
      check(seg.evals[j] == '0, $sformatf("cancelling lanes: model sums of round %0d not zero", j + 1));
    return seg;
  endfunction

  function automatic m31_t m31_inverse(m31_t x);
    m31_t result;
    m31_t power;
    int unsigned exponent;
    result = 31'd1;
    power = x;
    exponent = 32'h7FFF_FFFD;
    while (exponent != 0) begin
      if (exponent[0])
        result = m31_mul(result, power);
      power = m31_mul(power, power);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset of one domain alone
  // ---------------------------------------------------------------------------
  task automatic wait_rounds(int beats, int limit = 200000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (eval_beats < beats && cycle - begin_cycle < limit)
      @(posedge core_clk);
    check(eval_beats >= beats, $sformatf("round beat %0d never came", beats));
  endtask

  // Status after a reset, once the core's status has arrived
  task automatic expect_status(string what, logic [31:0] expected);
    logic [31:0] value;
    repeat (9) @(posedge ring_clk);
    reg_read(STATUS, value);
    check(value == expected, $sformatf("%s: STATUS %h, expected %h", what, value, expected));
  endtask

  task automatic expect_idle(string what);
    expect_status(what, 32'd0);
  endtask

  task automatic test_reset_alone();
    scu_segment seg;
    logic [31:0] value;
    logic [1:0]  code;
    longint      taken[3];

    // Core reset during the rounds
    seg = random_segment(10, 40, 0, "cut by core reset");
    queue_segment(seg);
    start_segment(seg);
    wait_rounds(eval_beats + 3);
    core_reset_assert();
    repeat (RESET_GATE_EDGES) @(posedge core_clk);
    transcript_abort();
    repeat (4) @(posedge ring_clk);
    reg_read(STATUS, value);
    check(value == 32'h0000_0008, $sformatf("STATUS %h during a core reset", value));
    reg_write(SEGMENT, 32'h0000_0209, 2'd1, "SEGMENT write during a core reset");
    reg_write(CONTROL, 32'd1, 2'd1, "start during a core reset");
    core_reset_release();
    for (int s = 0; s < 3; s++)
      taken[s] = accepted_beats[s];

    // A ring flit in the first ring cycle after core_rst_n rises
    reg_read(STATUS, value);
    check(value == 32'h8 || value == 32'h1 || value == 32'h0,
          $sformatf("STATUS %h just after a core reset", value));
    expect_idle("after a core reset");
    for (int s = 0; s < 3; s++)
      check(accepted_beats[s] == taken[s], "stream beat taken after a core reset before start");

    seg = random_segment(10, 40, 0, "after core reset");
    run_segment(seg);

    // Ring reset during the rounds
    seg = random_segment(12, 60, 0, "across ring reset");
    queue_segment(seg);
    start_segment(seg);
    wait_rounds(eval_beats + 2);
    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_received.delete();
    ring_send.push_back(flit(1'b0, ID, 32'd0));
    repeat (3) @(posedge ring_clk);
    check(ring_received.size() == 0, "response to a flit sent during a ring reset");
    ring_reset_release();

    // The flit in the first cycle after the ring reset ends
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_access(1'b0, STATUS, 32'd0, code, value);
    check(code == 2'd0 && value[0] == 1'b1, $sformatf("STATUS %h just after a ring reset", value));
    reg_write(CONTROL, 32'd1, 2'd1, "start just after a ring reset");
    repeat (8) @(posedge ring_clk);
    reg_read(STATUS, value);
    check(value[0] == 1'b1 && value[3] == 1'b0 && value[2:1] == 2'b00,
          $sformatf("STATUS %h, expected the running segment", value));
    finish_segment(seg);

    // Ring reset when idle keeps the core's done
    ring_reset_pulse();
    expect_status("ring reset after done", 32'h0000_0002);
    run_segment(random_segment(8, 30, 1, "after ring reset"));

    test_mode_resets();
  endtask

  // In test mode both synchronizers follow their pins. The core's port flops
  // close at the first edge that samples core_rst_n low, and the ring takes a
  // flit in its first cycle after ring_rst_n rises.
  task automatic test_mode_resets();
    logic [47:0] response;
    bit          arrived;
    test_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(tr_chal_tready == 1'b1, "tr_chal_tready before a core reset in test mode");
    core_reset_assert();
    @(posedge core_clk);
    #(0.1);
    check(tr_chal_tready == 1'b0, "tr_chal_tready open after the first edge of a core reset in test mode");
    transcript_abort();
    repeat (core_reset_cycles()) @(posedge core_clk);
    core_reset_release();
    expect_idle("after a core reset in test mode");

    ring_reset_assert();
    repeat (3) @(posedge ring_clk);
    ring_received.delete();
    ring_send.push_back(flit(1'b0, ID, 32'd0));
    repeat (3) @(posedge ring_clk);
    check(ring_received.size() == 0, "response to a flit sent during a ring reset in test mode");
    ring_reset_release();
    ring_send.push_back(flit(1'b0, ID, 32'd0));
    ring_wait(response, arrived);
    check(arrived && response == {4'd0, 1'b0, 1'b1, 2'd0, ID, 32'h05C0_0001},
          $sformatf("flit in the first ring cycle after a ring reset in test mode: %h", response));
    run_segment(random_segment(6, 20, 0, "in test mode"));

    repeat (4) @(posedge ring_clk);
    test_mode = 1'b0;
    repeat (4) @(posedge ring_clk);
    run_segment(random_segment(6, 20, 0, "after test mode"));
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum length
  // ---------------------------------------------------------------------------
  task automatic both_resets();
    int skew;
    skew = $urandom_range(80);
    fork
      begin
        core_reset_assert();
        repeat (core_reset_cycles() + ($urandom_range(1) ? skew : 0)) @(posedge core_clk);
        core_reset_release();
      end
      begin
        repeat ($urandom_range(30)) @(posedge core_clk);
        ring_reset_assert();
        repeat (6 + $urandom_range(2)) @(posedge ring_clk);
        ring_reset_release();
      end
    join
  endtask

  task automatic test_reset_min();
    scu_segment seg;
    logic [31:0] value;
    int kind;

    // From random states reached by random traffic
    for (int k = 0; k < 6; k++) begin
      kind = k % 3;
      seg = random_segment(4 + $urandom_range(6), 30, $urandom_range(1), $sformatf("traffic %0d", k));
      queue_segment(seg);
      start_segment(seg);
      repeat ($urandom_range(1000)) @(posedge core_clk);
      if (kind == 1) begin
        ring_reset_pulse();
        // The ring's own reset releases two edges after the pin, and a flit
        // sent before then is lost.
        repeat (2) @(posedge ring_clk);
        finish_segment(seg, 1'b1);
      end else begin
        if (kind == 0)
          core_reset_pulse();
        else
          both_resets();
        transcript_abort();
        expect_idle((kind == 0) ? "core reset from traffic" : "both resets from traffic");
      end
      run_segment(random_segment(5, 20, 0, "recovery"));
    end

    // Core reset in each cycle of the start crossing, with no beats queued
    for (int d = 0; d < 8; d++) begin
      seg = new_segment(6, 0, "start cut by core reset");
      reg_write(SEGMENT, {16'd0, 8'(seg.number), 3'd0, 5'(seg.n)}, 2'd0, "SEGMENT write");
      ring_send.push_back(flit(1'b1, CONTROL, 32'd1));
      repeat (d + 1) @(posedge ring_clk);
      core_reset_pulse();
      expect_idle($sformatf("core reset %0d ring cycles after a start", d));
      run_segment(random_segment(4, 2, 0, "recovery"));
    end

    // Ring reset in each cycle of the start crossing. The start was accepted, so it must run.
    for (int d = 0; d < 8; d++) begin
      seg = random_segment(5, 20, 0, $sformatf("start across ring reset %0d", d));
      queue_segment(seg);
      reg_write(SEGMENT, {16'd0, 8'(seg.number), 3'd0, 5'(seg.n)}, 2'd0, "SEGMENT write");
      ring_send.push_back(flit(1'b1, CONTROL, 32'd1));
      repeat (d + 1) @(posedge ring_clk);
      ring_reset_pulse();
      repeat (2) @(posedge ring_clk);
      ring_received.delete();
      finish_segment(seg, 1'b1);
    end

    // Either reset in each cycle of the status transfer after done
    for (int d = 0; d < 8; d++) begin
      seg = random_segment(5, 20, 0, $sformatf("status transfer %0d", d));
      queue_segment(seg);
      start_segment(seg);
      while (still_expected(seg))
        @(posedge core_clk);
      repeat (d) @(posedge ring_clk);
      if (d % 2 == 0) begin
        ring_reset_pulse();
        expect_status($sformatf("ring reset %0d ring cycles into the status transfer", d), 32'h0000_0002);
      end
      else begin
        core_reset_pulse();
        expect_idle($sformatf("core reset %0d ring cycles into the status transfer", d));
      end
    end
    run_segment(random_segment(9, 60, 1, "after the resets"));
  endtask

  // ---------------------------------------------------------------------------
  // Reset in each cycle of a transfer on every interface
  // ---------------------------------------------------------------------------
  task automatic core_reset_cut();
    core_reset_assert();
    repeat (RESET_GATE_EDGES) @(posedge core_clk);
    transcript_abort();
    repeat (core_reset_cycles() - RESET_GATE_EDGES) @(posedge core_clk);
    core_reset_release();
  endtask

  task automatic test_reset_handshake();
    scu_segment seg;
    longint base;
    logic [47:0] response;
    int stale_before;

    for (int d = 0; d < 6; d++) begin
      // Ingest beat
      seg = random_segment(7, 30, 0, "ingest cut");
      queue_segment(seg);
      start_segment(seg);
      base = accepted_beats[0];
      while (accepted_beats[0] < base + 2)
        @(posedge core_clk);
      repeat (d) @(posedge core_clk);
      core_reset_cut();
      base = accepted_beats[0] + accepted_beats[1] + accepted_beats[2];
      repeat (30) @(posedge core_clk);
      check(accepted_beats[0] + accepted_beats[1] + accepted_beats[2] == base,
            "stream beat taken after a core reset before start");
      expect_idle("after the ingest cut");

      // Challenge
      seg = random_segment(6, 20, 0, "challenge cut");
      queue_segment(seg);
      start_segment(seg);
      wait_rounds(eval_beats + 2);
      stale_before = stale_accepted;
      repeat (CHALLENGE_LATENCY - 3 + d) @(posedge core_clk);
      core_reset_cut();
      repeat (5) @(posedge core_clk);
      check(!tr_chal_tvalid, "challenge still waiting after a core reset");
      expect_idle("after the challenge cut");

      // Evaluation beat held by back-pressure
      seg = random_segment(6, 20, 0, "evaluation cut");
      queue_segment(seg);
      eval_ready_percent = 0;
      start_segment(seg);
      while (!tr_eval_tvalid)
        @(posedge core_clk);
      repeat (d) @(posedge core_clk);
      core_reset_assert();
      eval_ready_percent = (d % 2 == 0) ? 100 : 50;
      repeat (RESET_GATE_EDGES) @(posedge core_clk);
      transcript_abort();
      repeat (core_reset_cycles() - RESET_GATE_EDGES) @(posedge core_clk);
      core_reset_release();
      eval_ready_percent = 100;
      expect_idle("after the evaluation cut");

      // Ring flit around a ring reset
      ring_received.delete();
      ring_send.push_back(flit(1'b0, ID, 32'd0));
      @(posedge ring_clk);
      repeat (d) @(posedge ring_clk);
      ring_reset_assert();
      repeat (6) @(posedge ring_clk);
      ring_reset_release();
      while (ring_received.size() > 0) begin
        response = ring_received.pop_front();
        check(response == {4'd0, 1'b0, 1'b1, 2'd0, ID, 32'h05C0_0001},
              $sformatf("flit cut by a ring reset left as %h", response));
      end
      if (d >= 2) begin
        ring_reset_assert();
        repeat (d) @(posedge ring_clk);
        ring_received.delete();
        ring_send.push_back(flit(1'b0, ID, 32'd0));
        repeat (7 - d) @(posedge ring_clk);
        ring_reset_release();
        repeat (3) @(posedge ring_clk);
        check(ring_received.size() == 0, "flit sent during a ring reset left the unit");
      end
      expect_idle("after the ring cut");
      run_segment(random_segment(5, 20, 0, "recovery"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases of the second review
  // ---------------------------------------------------------------------------
  task automatic test_review();
    scu_segment seg;
    scu_segment next;
    logic [47:0] response;
    bit          arrived;
    logic [31:0] value;
    longint base;
    int stale_before;

    // Streams out of step after a core reset, resynchronised by the segment number
    seg = random_segment(8, 40, 1, "out of step");
    queue_segment(seg);
    stream_hold[2] = 1'b1;
    start_segment(seg);
    base = accepted_beats[1];
    while (accepted_beats[1] < base + 3)
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    core_reset_cut();
    stream_hold[2] = 1'b0;
    expect_idle("after the out-of-step reset");
    next = random_segment(8, 40, 1, "resynchronised");
    run_segment(next);

    // Stale challenge held across a core reset
    seg = random_segment(8, 40, 0, "before stale challenge");
    queue_segment(seg);
    start_segment(seg);
    wait_rounds(eval_beats + 2);
    repeat (2) @(posedge core_clk);
    core_reset_assert();
    repeat (RESET_GATE_EDGES) @(posedge core_clk);
    transcript_abort();
    stale_before = stale_accepted;
    stale_value = seg.challenge[3];
    stale_request = 1'b1;
    repeat (core_reset_cycles()) @(posedge core_clk);
    check(tr_chal_tvalid && stale_accepted == stale_before, "stale challenge held during reset");
    core_reset_release();
    repeat (6) @(posedge core_clk);
    check(stale_accepted == stale_before + 1, "stale challenge taken after the reset");
    expect_idle("after the stale challenge");
    run_segment(random_segment(8, 40, 0, "after stale challenge"));

    // Stale challenge between segments, no reset
    stale_before = stale_accepted;
    stale_value = random_ext();
    stale_request = 1'b1;
    repeat (5) @(posedge core_clk);
    check(stale_accepted == stale_before + 1, "challenge with no round outstanding taken");

    // Stale challenge at the edge that takes a round's beat: the round is
    // outstanding only after that edge, so the challenge is discarded
    // (interface description, section 3.2)
    for (int k = 0; k < 2; k++) begin
      int begin_beats;
      seg = random_segment(6, 20, 0, "challenge at a beat's edge");
      queue_segment(seg);
      begin_beats = eval_beats;
      eval_ready_percent = (k == 0) ? 0 : 100;
      start_segment(seg);
      if (k == 1) begin
        // at round 3's beat
        wait_rounds(begin_beats + 2);
        eval_ready_percent = 0;
      end
      while (!(tr_eval_tvalid && !tr_eval_tready && !round_open))
        @(posedge core_clk);
      stale_before = stale_accepted;
      stale_value = random_ext();
      edge_request = 1'b1;
      repeat (3) @(posedge core_clk);
      check(edge_offered == edge_coincided, "stale challenge not taken at the beat's edge");
      check(stale_accepted == stale_before + 1, "challenge at a beat's edge not counted stale");
      eval_ready_percent = 100;
      finish_segment(seg);
    end

    // Status read in the ring cycle after a start
    for (int k = 0; k < 2; k++) begin
      seg = (k == 0) ? random_segment(6, 20, 0, "read after start")
                     : bad_segment(6, 8);
      queue_segment(seg);
      reg_write(SEGMENT, {16'd0, 8'(seg.number), 3'd0, 5'(seg.n)}, 2'd0, "SEGMENT write");
      ring_received.delete();
      ring_send.push_back(flit(1'b1, CONTROL, 32'd1));
      ring_send.push_back(flit(1'b0, STATUS, 32'd0));
      ring_wait(response, arrived);
      check(response[42] && response[41:40] == 2'd0 && response[39:32] == CONTROL,
            $sformatf("start response %h", response));
      ring_wait(response, arrived);
      check(response[42] && response[39:32] == STATUS && response[15:0] == 16'h0001,
            $sformatf("STATUS read in the cycle after a start: %h", response));
      finish_segment(seg);
    end
    seg = random_segment(6, 20, 0, "read after error");
    queue_segment(seg);
    reg_write(SEGMENT, {16'd0, 8'(seg.number), 3'd0, 5'(seg.n)}, 2'd0, "SEGMENT write");
    ring_received.delete();
    ring_send.push_back(flit(1'b1, CONTROL, 32'd1));
    ring_send.push_back(flit(1'b0, STATUS, 32'd0));
    ring_wait(response, arrived);
    ring_wait(response, arrived);
    check(response[39:32] == STATUS && response[15:0] == 16'h0001,
          $sformatf("STATUS read in the cycle after a start following an error: %h", response));
    finish_segment(seg);

    // Port outputs change only at their own clock's edge, checked in every run
    check(edge_checks > 100, $sformatf("only %0d output changes seen", edge_checks));
    check(core_release_checks > 0, "no challenge ready check after a core reset");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    $timeformat(-9, 1, " ns", 0);

    check(self_check() == 0, "reference model self-check");

    // Both resets from time 0, released in turn
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_reset_release();
    core_reset_release();
    repeat (10) @(posedge ring_clk);

    case (test_name)
      "workload":        test_workload();
      "spread":          test_spread();
      "random":          test_random();
      "back_to_back":    test_back_to_back();
      "stalls":          test_stalls();
      "bad_input":       test_bad_input();
      "weights":         test_weights();
      "reset_alone":     test_reset_alone();
      "reset_min":       test_reset_min();
      "reset_handshake": test_reset_handshake();
      "review":          test_review();
      default:           check(1'b0, {"unknown test ", test_name});
    endcase

    repeat (20) @(posedge core_clk);
    check(expected.size() == 0, "segments still expected at the end");
    finish_run();
  end

endmodule
