// ---------------------------------------------------------------------------
// scu_top_tb_tests.svh: test cases of the top-level unit testbench
// ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Down-bus monitor
  // ---------------------------------------------------------------------------
  typedef struct {
    int              lane;
    int              address;
    logic [123:0]    data;
    longint unsigned at;
  } row_command_t;

  row_command_t row_commands [$];
  int           start_commands = 0;
  int           clear_commands = 0;

  always @(posedge core_clk) begin
    if (dut.u_ingest.dn_valid) begin
      case (dut.u_ingest.dn_op)
        3'd1: clear_commands++;
        3'd2: row_commands.push_back('{int'(dut.u_ingest.dn_lane), int'(dut.u_ingest.dn_addr), dut.u_ingest.dn_data, cycle});
        3'd4: start_commands++;
        default: begin end
      endcase
    end
  end

  // Union of the three tables, checked against the commands seen
  task automatic check_union(string name, bit expect_full_rate);
    int     union_rows [$];
    longint value [3];
    int     index [3];
    int     row;
    int     k;
    union_rows = {};
    for (int t = 0; t < 3; t++) for (int j = 0; j < table_count[t]; j++) union_rows.push_back(table_rows[t][j]);
    union_rows.sort();
    union_rows = union_rows.unique();
    if (row_commands.size() != union_rows.size()) begin
      fail($sformatf("%s: %0d row commands for %0d union rows", name, row_commands.size(), union_rows.size()));
      if (trace_on) begin
        foreach (union_rows[u]) begin
          if (u < row_commands.size()) $display("  union %0d: row %0d, command lane %0d address %0d", u, union_rows[u], row_commands[u].lane, row_commands[u].address);
        end
        for (int t = 0; t < 3; t++) $display("  table %0d: %0d rows, first %0d %0d %0d", t, table_count[t], table_rows[t][0], table_rows[t][1], table_rows[t][2]);
      end
      return;
    end
    index = '{0, 0, 0};
    foreach (union_rows[u]) begin
      row = union_rows[u];
      for (int t = 0; t < 3; t++) begin
        value[t] = 0;
        if (index[t] < table_count[t] && table_rows[t][index[t]] == row) begin
          value[t] = table_values[t][index[t]] % P;
          index[t]++;
        end
      end
      if (row_commands[u].lane != (row >> (seg_size - 3)) ||
          row_commands[u].address != (row & ((1 << (seg_size - 3)) - 1)) ||
          row_commands[u].data != {31'd0, 31'(value[2]), 31'(value[1]), 31'(value[0])}) begin
        fail($sformatf("%s: union row %0d (row %0d) wrong", name, u, row));
      end
    end
    if (expect_full_rate) begin
      k = int'(row_commands[row_commands.size()-1].at - row_commands[0].at) + 1;
      $display("%s: %0d union rows in %0d cycles", name, union_rows.size(), k);
      if (k != union_rows.size()) fail($sformatf("%s: merge not at one row per cycle", name));
    end
  endtask

  // Rows only, no weights, so the merge runs back to back
  task automatic merge_case(string name, int rows_a, int rows_b, int rows_c, bit overlap);
    logic [31:0] status;
    seg_size   = 10;
    seg_number = 8'h21;
    make_rows(0, rows_a);
    make_rows(1, rows_b);
    make_rows(2, rows_c);
    if (overlap) begin
      // Force shared rows between streams
      int shared_b [$];
      int shared_c [$];
      for (int k = 0; k < table_count[1]; k++) shared_b.push_back((k % 2 == 0 && k < table_count[0]) ? table_rows[0][k] : table_rows[1][k]);
      for (int k = 0; k < table_count[2]; k++) shared_c.push_back((k % 3 == 1 && k < table_count[0]) ? table_rows[0][k] : table_rows[2][k]);
      shared_b.sort();
      shared_b = shared_b.unique();
      shared_c.sort();
      shared_c = shared_c.unique();
      foreach (shared_b[k]) table_rows[1][k] = shared_b[k];
      foreach (shared_c[k]) table_rows[2][k] = shared_c[k];
      table_count[1] = shared_b.size();
      table_count[2] = shared_c.size();
    end
    for (int t = 0; t < 3; t++) begin
      push(t, header_beat(seg_number), table_count[t] == 0);
      for (int k = 0; k < table_count[t]; k++) push(t, row_beat(table_rows[t][k], table_values[t][k]));
      if (table_count[t] > 0) mark_last(t);
    end
    row_commands.delete();
    answer_rounds = 1'b0;
    start_segment(seg_size, seg_number);
    repeat (2000) @(posedge core_clk);
    read_status(status);
    if (status[2]) fail($sformatf("%s: error status %08h", name, status));
    check_union(name, 1'b1);
    // No weights were sent, so the segment is left to a core reset
    core_reset();
    answer_rounds = 1'b1;
    flush_streams();
  endtask

  task automatic test_merge();
    merge_case("merge three streams", 120, 100, 90, 1'b1);
    merge_case("merge two streams", 150, 140, 0, 1'b1);
    merge_case("merge one stream", 200, 0, 0, 1'b0);
    // Same union through the whole unit
    stream_gap = 30;
    run_segment("merge with gaps end to end", 8, 3, 60, 60, 60);
    stream_gap = 0;
  endtask

  // ---------------------------------------------------------------------------
  // End to end
  // ---------------------------------------------------------------------------
  task automatic test_e2e();
    run_segment("n4", 4, 1, 5, 4, 6);
    run_segment("n10", 10, 2, 200, 150, 180);
    run_segment("n10 sparse", 10, 3, 7, 0, 3);
    run_segment("n4 full", 4, 4, 16, 16, 16);
  endtask

  // ---------------------------------------------------------------------------
  // Input checks
  // ---------------------------------------------------------------------------
  task automatic error_case(string name, logic [3:0] cause);
    logic [31:0] status;
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    start_segment(seg_size, seg_number);
    wait_idle();
    read_status(status);
    if (status[2:0] != 3'b100 || status[15:12] != cause) begin
      fail($sformatf("%s: status %08h, expected error cause %0d", name, status, cause));
    end
    if (eval_beats.size() != 0) fail($sformatf("%s: evaluations left after an error", name));
    for (int s = 0; s < 3; s++) begin
      if (queued(s) != 0) fail($sformatf("%s: stream %0d not drained", name, s));
    end
    $display("%s: error cause %0d, streams drained", name, status[15:12]);
  endtask

  task automatic bad_segment(int n);
    new_segment(n, 9, 40, 30, 20);
    load_streams();
  endtask

  // Replace beat k of stream s
  task automatic poke(int s, int k, logic [63:0] data);
    stream_beats[s][stream_head[s] + k].data = data;
  endtask

  function automatic logic [63:0] peek(int s, int k);
    return stream_beats[s][stream_head[s] + k].data;
  endfunction

  task automatic poke_field(int s, int k, int low, int width, logic [63:0] value);
    logic [63:0] data;
    data = peek(s, k);
    for (int b = 0; b < width; b++) data[low + b] = value[b];
    poke(s, k, data);
  endtask

  function automatic int first_row_beat(int s);
    for (int k = 0; k < queued(s); k++) if (peek(s, k) >> 60 == 0) return k;
    return -1;
  endfunction

  function automatic int first_weight_beat(int s);
    for (int k = 0; k < queued(s); k++) if (peek(s, k) >> 60 == 2) return k;
    return -1;
  endfunction

  task automatic test_checks();
    int k;

    bad_segment(8);
    k = first_row_beat(0);
    poke(0, k + 3, peek(0, k + 2));
    error_case("duplicate row", 4'd1);

    bad_segment(8);
    k = first_row_beat(1);
    poke(1, k + 4, row_beat(table_rows[1][1], 5));
    error_case("falling row", 4'd1);

    bad_segment(8);
    k = first_row_beat(2);
    poke(2, queued(2) - 1, row_beat(256, 5));
    error_case("row beyond 2^n", 4'd2);

    bad_segment(8);
    k = first_row_beat(0);
    poke(0, k + 1, header_beat(9));
    error_case("header among rows", 4'd3);

    bad_segment(8);
    k = first_row_beat(1);
    poke(1, k + 1, weight_beat(1, 0, 0, 0, 0));
    error_case("weight after rows", 4'd3);

    bad_segment(8);
    k = first_row_beat(2);
    poke(2, k, {4'h5, 60'd0});
    error_case("kind 5", 4'd3);

    bad_segment(8);
    k = first_weight_beat(0);
    poke_field(0, k, 42, 2, 3);
    error_case("weight table 3", 4'd3);

    bad_segment(8);
    k = first_weight_beat(1);
    poke_field(1, k + 1, 32, 2, 2);
    error_case("limb out of sequence", 4'd3);

    bad_segment(8);
    k = first_weight_beat(2);
    poke_field(2, k, 34, 8, 255);
    poke_field(2, k, 42, 2, 0);
    error_case("low address 255", 4'd3);

    bad_segment(8);
    k = first_weight_beat(0);
    for (int j = 0; j < 4; j++) begin
      poke_field(0, k + j, 42, 2, 2);
      poke_field(0, k + j, 34, 8, 7);
    end
    error_case("high address 7", 4'd3);

    // 257 rows in lane 1 of an n = 12 segment
    seg_size   = 12;
    seg_number = 12;
    tau = new[13];
    for (int v = 0; v <= 12; v++) tau[v] = e_random();
    for (int j = 0; j < 257; j++) begin
      table_rows[0][j]   = 512 + j;
      table_values[0][j] = j;
    end
    table_count = '{257, 0, 0};
    load_streams(0);
    error_case("257 rows in one lane", 4'd4);

    seg_size = 3;
    seg_number = 13;
    for (int s = 0; s < 3; s++) begin
      push(s, header_beat(13));
      push(s, row_beat(1, 1), 1'b1);
    end
    error_case("n = 3", 4'd5);

    seg_size = 21;
    for (int s = 0; s < 3; s++) push(s, header_beat(13), 1'b1);
    error_case("n = 21", 4'd5);

    // Recovery after errors
    run_segment("good segment after errors", 6, 14, 20, 20, 20);
  endtask

  // ---------------------------------------------------------------------------
  // Segment number resynchronisation
  // ---------------------------------------------------------------------------
  task automatic test_resync();
    logic [31:0] status;
    // Stale tails of an older segment, with and without tlast, before each header
    new_segment(6, 40, 20, 20, 20);
    push(0, row_beat(3, 3));
    push(0, row_beat(4, 4), 1'b1);
    push(1, header_beat(39));
    push(1, weight_beat(1, 0, 0, 0, 0));
    push(1, row_beat(9, 9), 1'b1);
    push(2, {4'h7, 60'd0});
    push(2, header_beat(41), 1'b1);
    push(2, row_beat(5, 5), 1'b1);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    start_segment(seg_size, seg_number);
    wait_idle();
    read_status(status);
    if (status[2:0] != 3'b010) fail($sformatf("resync: status %08h", status));
    check_beats("resync");
    $display("resync: stale beats discarded, %0d beats checked", eval_beats.size());

    // Stream C sends its header late, so the merge must wait for its rows
    new_segment(7, 42, 60, 60, 60);
    load_streams(0);
    stream_tail[2] = stream_head[2];
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    start_segment(seg_size, seg_number);
    repeat (400) @(posedge core_clk);
    push(2, header_beat(seg_number), table_count[2] == 0);
    for (int k = 0; k < table_count[2]; k++) push(2, row_beat(table_rows[2][k], table_values[2][k]));
    if (table_count[2] > 0) mark_last(2);
    wait_idle();
    read_status(status);
    if (status[2:0] != 3'b010) fail($sformatf("late header: status %08h", status));
    check_beats("late header");
    $display("late header: %0d beats checked", eval_beats.size());
  endtask

  // ---------------------------------------------------------------------------
  // Challenge discard
  // ---------------------------------------------------------------------------
  task automatic test_challenge();
    // Challenges with no round open, before start and during ingest
    stray_challenges.push_back(e_random());
    stray_challenges.push_back(e_random());
    repeat (20) @(posedge core_clk);
    new_segment(7, 50, 40, 40, 40);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    stream_gap = 50;
    start_segment(seg_size, seg_number);
    repeat (100) @(posedge core_clk);
    stray_challenges.push_back(e_random());
    wait_idle();
    stream_gap = 0;
    check_beats("stray challenges");
    // While round sums wait at the port, so the lanes wait for a challenge
    new_segment(7, 52, 40, 40, 40);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    eval_hold = 1'b1;
    start_segment(seg_size, seg_number);
    wait (tr_eval_tvalid);
    repeat (30) @(posedge core_clk);
    stray_challenges.push_back(e_random());
    wait (tr_chal_tvalid && tr_chal_tready);
    repeat (30) @(posedge core_clk);
    eval_hold = 1'b0;
    wait_idle();
    check_beats("stray challenge while sums wait");
    // At the very edge that takes a round's beat: the round is not yet
    // outstanding there, so the challenge is discarded (interface
    // description, section 3.2), and the true r_j that follows is taken.
    new_segment(6, 53, 30, 30, 30);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = seg_size;
    eval_hold = 1'b1;
    start_segment(seg_size, seg_number);
    wait (tr_eval_tvalid);
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    eval_hold = 1'b0;
    stray_challenges.push_back(e_random());
    begin
      longint unsigned eval_edge, chal_edge;
      eval_edge = 0;
      chal_edge = 0;
      while (eval_edge == 0 || chal_edge == 0) begin
        @(posedge core_clk);
        if (tr_eval_tvalid && tr_eval_tready && eval_edge == 0) eval_edge = cycle;
        if (tr_chal_tvalid && tr_chal_tready && chal_edge == 0) chal_edge = cycle;
      end
      if (eval_edge != chal_edge)
        fail($sformatf("challenge at the beat's edge: beat taken at %0d, challenge at %0d", eval_edge, chal_edge));
    end
    wait_idle();
    check_beats("challenge at the edge of a beat's acceptance");
    // And after the segment
    stray_challenges.push_back(e_random());
    repeat (20) @(posedge core_clk);
    run_segment("segment after a stray challenge", 5, 51, 10, 10, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Reducer latency and back-pressure
  // ---------------------------------------------------------------------------
  longint unsigned last_up_cycle;
  int              sums_seen;
  int              latency_worst = 0;
  int              latency_rounds = 0;
  logic [7:0]      up_valid_all;
  logic [7:0]      up_sums_all;

  assign up_valid_all = {dut.u_lane7.up_valid, dut.u_lane6.up_valid, dut.u_lane5.up_valid, dut.u_lane4.up_valid,
                         dut.u_lane3.up_valid, dut.u_lane2.up_valid, dut.u_lane1.up_valid, dut.u_lane0.up_valid};
  assign up_sums_all  = up_valid_all & {dut.u_lane7.up_kind == 0, dut.u_lane6.up_kind == 0, dut.u_lane5.up_kind == 0, dut.u_lane4.up_kind == 0,
                                        dut.u_lane3.up_kind == 0, dut.u_lane2.up_kind == 0, dut.u_lane1.up_kind == 0, dut.u_lane0.up_kind == 0};

  bit   tvalid_previous = 1'b0;
  ext_t lane_total0 = '0;
  ext_t lane_total2 = '0;

  always @(posedge core_clk) begin
    if (trace_on) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (up_sums_all[lane]) begin
          case (lane)
            0: begin lane_total0 = e_add(lane_total0, dut.u_lane0.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane0.up_data[247:124]); end
            1: begin lane_total0 = e_add(lane_total0, dut.u_lane1.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane1.up_data[247:124]); end
            2: begin lane_total0 = e_add(lane_total0, dut.u_lane2.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane2.up_data[247:124]); end
            3: begin lane_total0 = e_add(lane_total0, dut.u_lane3.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane3.up_data[247:124]); end
            4: begin lane_total0 = e_add(lane_total0, dut.u_lane4.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane4.up_data[247:124]); end
            5: begin lane_total0 = e_add(lane_total0, dut.u_lane5.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane5.up_data[247:124]); end
            6: begin lane_total0 = e_add(lane_total0, dut.u_lane6.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane6.up_data[247:124]); end
            default: begin lane_total0 = e_add(lane_total0, dut.u_lane7.up_data[123:0]); lane_total2 = e_add(lane_total2, dut.u_lane7.up_data[247:124]); end
          endcase
        end
      end
      if (tr_eval_tvalid && tr_eval_tready) begin
        $display("%0d: eval %h / %h, lane totals %h / %h", cycle, tr_eval_tdata[123:0], tr_eval_tdata[247:124], lane_total0, lane_total2);
        lane_total0 = '0;
        lane_total2 = '0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (up_sums_all != 0) begin
      sums_seen += $countones(up_sums_all);
      if (sums_seen == 8) last_up_cycle = cycle;
    end
    if (tr_eval_tvalid && !tvalid_previous && sums_seen == 8) begin
      // Lane accumulator is final one cycle before its up_valid
      latency_rounds++;
      if (int'(cycle - last_up_cycle) + 1 > latency_worst) latency_worst = int'(cycle - last_up_cycle) + 1;
      sums_seen = 0;
    end
    tvalid_previous = tr_eval_tvalid;
  end

  task automatic test_latency();
`ifdef LANE_MODEL
    // Skewed lanes, the far lane last
    dut.u_lane0.round_delay = 10;
    dut.u_lane1.round_delay = 14;
    dut.u_lane2.round_delay = 18;
    dut.u_lane3.round_delay = 40;
    dut.u_lane4.round_delay = 12;
    dut.u_lane5.round_delay = 16;
    dut.u_lane6.round_delay = 20;
    dut.u_lane7.round_delay = 30;
`endif
    latency_worst = 0;
    latency_rounds = 0;
    run_segment("latency", 8, 60, 50, 50, 50);
    $display("reducer latency: %0d cycles from the last lane accumulator to tr_eval_tvalid over %0d rounds", latency_worst, latency_rounds);
    if (latency_worst > 7) fail("reducer latency above 7 cycles");
    if (latency_rounds != 5) fail("reducer latency not measured on every lane round");
    // Back-pressure on the evaluations port
    eval_stall = 70;
    run_segment("back-pressure", 8, 61, 50, 50, 50);
    eval_stall = 95;
    run_segment("heavy back-pressure", 5, 62, 10, 10, 10);
    eval_stall = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] response;
    logic [1:0]  code;

    ring_read(8'h03, value);
    if (value != 32'h05C0_0001) fail("ID reads wrong");
    ring_write(8'h00, 32'h0000_2A0C, 2'd0);
    ring_read(8'h00, value);
    if (value != 32'h0000_2A0C) fail("SEGMENT does not read back");
    ring_read(8'h01, value);
    if (value != 0) fail("CONTROL does not read 0");
    read_status(value);
    if (value != 0) fail($sformatf("STATUS %08h after reset, expected 0", value));
    ring_access(1'b0, 8'h04, 32'h1234, code, value);
    if (code != 2'd2) fail("unknown register not answered with code 2");
    ring_access(1'b0, 8'hFF, 32'h0, code, value);
    if (code != 2'd2) fail("register FF not answered with code 2");

    // Forwarding
    ring_flit({4'd3, 1'b1, 1'b0, 2'd0, 8'h00, 32'h0000_0505}, response);
    if (response != {4'd2, 1'b1, 1'b0, 2'd0, 8'h00, 32'h0000_0505}) fail("flit with hop 3 not forwarded with hop 2");
    ring_read(8'h00, value);
    if (value != 32'h0000_2A0C) fail("forwarded write was executed");
    ring_flit({4'd0, 1'b1, 1'b1, 2'd1, 8'h01, 32'h0000_0001}, response);
    if (response != {4'd0, 1'b1, 1'b1, 2'd1, 8'h01, 32'h0000_0001}) fail("response flit changed");

    // Status at once after start
    new_segment(6, 70, 20, 20, 20);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = 6;
    stream_gap = 90;
    ring_write(8'h00, {16'd0, 8'd70, 3'd0, 5'd6}, 2'd0);
    ring_write(8'h01, 32'd1, 2'd0);
    read_status(value);
    if (value[2:0] != 3'b001) fail($sformatf("STATUS %08h in the first access after start", value));
    ring_write(8'h01, 32'd1, 2'd1);
    repeat (10) @(posedge ring_clk);
    read_status(value);
    if (value[2:0] != 3'b001 || value[8:4] != 0) fail($sformatf("STATUS %08h during ingest", value));
    // SEGMENT may change while a segment runs
    ring_write(8'h00, {16'd0, 8'd71, 3'd0, 5'd5}, 2'd0);
    stream_gap = 0;
    do begin
      read_status(value);
    end while (value[8:4] == 0 && value[0]);
    if (value[8:4] == 0) fail("round never shown");
    $display("ring: round %0d shown while busy", value[8:4]);
    wait_idle();
    read_status(value);
    if (value[2:0] != 3'b010) fail($sformatf("STATUS %08h after segment", value));
    check_beats("ring segment");

    // Core reset: writes refused, core shown in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    read_status(value);
    if (value != 32'h8) fail($sformatf("STATUS %08h during core reset, expected 8", value));
    ring_write(8'h00, 32'h0000_0104, 2'd1);
    ring_write(8'h01, 32'h1, 2'd1);
    ring_read(8'h00, value);
    if (value != {16'd0, 8'd71, 3'd0, 5'd5}) fail("refused SEGMENT write changed the register");
    ring_read(8'h03, value);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    read_status(value);
    if (value != 32'h0) fail($sformatf("STATUS %08h after core reset, expected 0", value));
    run_segment("segment after core reset", 5, 72, 10, 10, 10);

    // Core reset in mid-segment
    new_segment(8, 73, 60, 60, 60);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = 8;
    start_segment(8, 73);
    wait (eval_beats.size() == 2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    flush_streams();
    repeat (3) @(posedge ring_clk);
    read_status(value);
    if (value != 32'h0) fail($sformatf("STATUS %08h after a core reset in mid-segment", value));
    repeat (40) @(posedge core_clk);
    // The transcript session is aborted, so drop a stale challenge and go on
    run_segment("segment after mid-segment core reset", 6, 74, 20, 20, 20);

    // Ring reset in mid-segment: the core goes on and status comes back
    new_segment(9, 75, 100, 100, 100);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = 9;
    start_segment(9, 75);
    wait (eval_beats.size() == 3);
    ring_reset();
    // The synchronizer releases the ring two edges after the pin
    repeat (2) @(posedge ring_clk);
    ring_access(1'b0, 8'h02, 32'd0, code, value);
    $display("ring: first access after ring reset answered with code %0d, status %08h", code, value);
    if (code != 2'd0 || value[0] != 1'b1) fail("first STATUS read after ring reset does not show busy");
    repeat (4) @(posedge ring_clk);
    read_status(value);
    if (value[0] != 1'b1) fail($sformatf("STATUS %08h after ring reset, segment still running", value));
    ring_read(8'h00, value);
    if (value != 0) fail("SEGMENT not reset by the ring reset");
    ring_write(8'h01, 32'd1, 2'd1);
    wait_idle();
    read_status(value);
    if (value[2:0] != 3'b010) fail($sformatf("STATUS %08h after segment across a ring reset", value));
    check_beats("segment across a ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // Resets at minimum length across the start handshake
  // ---------------------------------------------------------------------------
  // No port may offer a transfer while its domain is in reset
  always @(posedge core_clk) begin
    if (!dut.west_port_rst_n && (in_tready[0] || in_tready[1] || in_tready[2])) begin
      fail("stream ready during core reset");
    end
    if (!dut.east_port_rst_n && (tr_chal_tready || tr_eval_tvalid)) begin
      fail("transcript ready or valid during core reset");
    end
  end

  always @(posedge ring_clk) begin
    if (!dut.ring_port_rst_n && ring_out_valid) fail("ring_out_valid during ring reset");
  end

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  code;
    int          number;
    number = 100;

    // Core reset of 64 cycles at each offset after an accepted start
    for (int offset = 0; offset < 80; offset += 3) begin
      new_segment(5, number, 8, 8, 8);
      load_streams();
      start_segment(5, number);
      repeat (offset) @(negedge core_clk);
      core_reset(64);
      flush_streams();
      read_status(value);
      if (value != 0) fail($sformatf("core reset at offset %0d: STATUS %08h, expected idle", offset, value));
      number++;
    end
    run_segment("segment after core resets", 5, number, 10, 10, 10);
    number++;

    // Ring reset of 6 cycles at each offset after an accepted start: the core runs on
    for (int offset = 0; offset < 12; offset++) begin
      new_segment(5, number, 8, 8, 8);
      load_streams();
      eval_beats.delete();
      eval_lasts.delete();
      rounds_expected = 5;
      start_segment(5, number);
      repeat (offset) @(negedge ring_clk);
      ring_reset(6);
      repeat (2) @(posedge ring_clk);
      ring_access(1'b0, 8'h02, 32'd0, code, value);
      if (code != 0) fail($sformatf("ring reset at offset %0d: STATUS read answered with code %0d", offset, code));
      wait_idle();
      read_status(value);
      if (value[2:0] != 3'b010) fail($sformatf("ring reset at offset %0d: STATUS %08h, expected done", offset, value));
      check_beats($sformatf("ring reset at offset %0d", offset));
      number++;
    end

    // Both together in mid-segment, then an access in the first cycle after
    new_segment(9, number, 100, 100, 100);
    load_streams();
    eval_beats.delete();
    rounds_expected = 9;
    start_segment(9, number);
    wait (eval_beats.size() == 4);
    @(negedge ring_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (7) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    flush_streams();
    repeat (2) @(posedge ring_clk);
    ring_access(1'b0, 8'h02, 32'd0, code, value);
    $display("resets: first STATUS after both resets: code %0d, %08h", code, value);
    repeat (6) @(posedge ring_clk);
    read_status(value);
    if (value != 0) fail($sformatf("both resets: STATUS %08h, expected idle", value));
    number++;
    run_segment("segment after both resets", 6, number, 20, 20, 20);
  endtask

  // ---------------------------------------------------------------------------
  // Drain after an input error
  // ---------------------------------------------------------------------------
  string stream_names [3] = '{"A", "B", "C"};
  int    drain_length [3];

  function automatic bit streams_delivered(int taken [3], int start_taken [3]);
    for (int s = 0; s < 3; s++) if (taken[s] - start_taken[s] < drain_length[s]) return 1'b0;
    return 1'b1;
  endfunction

  // Every stream holds one beat of a later segment behind its tlast, which
  // must stay on the stream.
  task automatic drain_case(string name, int n, int number, logic [31:0] draining, logic [31:0] final_word);
    int          start_taken [3];
    int          taken [3];
    int          bad_reads;
    int          draining_reads;
    logic [31:0] value;
    for (int s = 0; s < 3; s++) start_taken[s] = stream_taken[s];
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = 0;
    start_segment(n, number);
    poll_start();

    // Until every stream has delivered its tlast, then long enough to take one beat too many
    for (int k = 0; k < 400; k++) begin
      @(posedge ring_clk);
      for (int s = 0; s < 3; s++) taken[s] = stream_taken[s];
      if (streams_delivered(taken, start_taken)) break;
    end
    repeat (20) @(posedge ring_clk);
    poll_stop();

    // Busy in every read executed while a stream had beats left
    bad_reads = 0;
    draining_reads = 0;
    for (int i = 0; i < poll_count; i++) begin
      for (int s = 0; s < 3; s++) taken[s] = poll_taken[i][s];
      if (streams_delivered(taken, start_taken)) continue;
      value = poll_value[i];
      checks++;
      if (value === draining) draining_reads++;
      if (value !== 32'h0000_0001 && value !== draining) begin
        bad_reads++;
        if (bad_reads <= 3) fail($sformatf("%s: read at cycle %0d with beats left on the streams: STATUS %08h, expected 00000001 or %08h",
                                           name, poll_cycle[i], value, draining));
      end
    end
    if (bad_reads > 3) fail($sformatf("%s: %0d reads wrong in all while beats were left", name, bad_reads));
    check(draining_reads > 0, $sformatf("%s: STATUS %08h never read while the streams drained", name, draining));
    check(poll_lost == 0, $sformatf("%s: %0d STATUS reads not answered", name, poll_lost));
    value = (poll_count > 0) ? poll_value[poll_count - 1] : 32'hX;
    check(value === final_word, $sformatf("%s: STATUS %08h after the drain, expected %08h", name, value, final_word));

    // Each stream taken up to its tlast and no further
    for (int s = 0; s < 3; s++) begin
      check(stream_taken[s] - start_taken[s] == drain_length[s],
            $sformatf("%s: stream %s took %0d beats, expected %0d up to its tlast", name, stream_names[s], stream_taken[s] - start_taken[s], drain_length[s]));
    end
    check(eval_beats.size() == 0, $sformatf("%s: %0d evaluation beats after an error", name, eval_beats.size()));
    $display("%s: %0d/%0d/%0d beats drained, %0d reads while draining", name,
             stream_taken[0] - start_taken[0], stream_taken[1] - start_taken[1], stream_taken[2] - start_taken[2], draining_reads);
  endtask

  task automatic test_drain();
    int base_a;
    int base_b;
    int taken_b;

    // Kind error on A while B is still in an older segment's beats
    push(0, header_beat(8'h31));
    push(0, {4'h7, 60'd0});
    for (int j = 0; j < 12; j++) push(0, row_beat(5 * j + 1, j + 3));
    mark_last(0);

    // Older segments' beats on B, the fourth with tlast, then its own segment
    push(1, row_beat(40, 1));
    push(1, weight_beat(7, 0, 3, 0, 0));
    push(1, weight_beat(8, 1, 3, 0, 0));
    push(1, row_beat(41, 2), 1'b1);
    push(1, row_beat(12, 3));
    push(1, weight_beat(9, 2, 3, 0, 0));
    push(1, row_beat(50, 4));
    push(1, row_beat(51, 5));
    push(1, weight_beat(1, 0, 4, 1, 0));
    push(1, row_beat(63, 6));
    push(1, header_beat(8'h31));
    for (int q = 0; q < 2; q++) for (int k = 0; k < 4; k++) push(1, weight_beat(q * 4 + k + 1, k, q, 0, 0));
    for (int j = 0; j < 28; j++) push(1, row_beat(2 * j, j + 11));
    mark_last(1);

    push(2, header_beat(8'h31));
    for (int j = 0; j < 10; j++) push(2, row_beat(6 * j, j + 7));
    mark_last(2);

    for (int s = 0; s < 3; s++) push(s, row_beat(2, 2), 1'b1);
    drain_length = '{14, 47, 11};

    // B offers a beat one cycle in seven, so A's bad beat reaches its head
    // before B's first tlast.
    stream_pace[1] = 7;
    base_a = stream_taken[0];
    base_b = stream_taken[1];
    taken_b = -1;
    fork
      begin
        wait (stream_taken[0] - base_a >= 2);
        taken_b = stream_taken[1] - base_b;
      end
    join_none
    drain_case("kind error before B's header", 6, 8'h31, 32'h0000_3005, 32'h0000_3004);
    stream_pace[1] = 1;
    check(taken_b >= 0 && taken_b < 4, $sformatf("stream B had taken %0d beats when A took its bad beat, expected fewer than 4", taken_b));

    // The next start with the same segment number finds none of the failed segment's beats
    run_segment("segment number reused after the drain", 6, 8'h31, 20, 20, 20);

    // Size error with leftovers ending in tlast ahead of the header
    push(0, row_beat(5, 1));
    push(0, row_beat(6, 2));
    push(0, row_beat(7, 3), 1'b1);
    push(0, header_beat(8'h33));
    for (int j = 0; j < 30; j++) push(0, row_beat(j, j + 1));
    mark_last(0);
    for (int s = 1; s < 3; s++) begin
      push(s, header_beat(8'h33));
      for (int j = 0; j < 4; j++) push(s, row_beat(2 * j, j + 1));
      mark_last(s);
    end
    for (int s = 0; s < 3; s++) push(s, row_beat(2, 2), 1'b1);
    drain_length = '{34, 5, 5};
    stream_pace[0] = 7;
    drain_case("n = 3 with leftovers on A", 3, 8'h33, 32'h0000_5005, 32'h0000_5004);
    stream_pace[0] = 1;

    // Size error above 20 with leftovers on C
    for (int s = 0; s < 2; s++) begin
      push(s, header_beat(8'h34));
      push(s, row_beat(9, 1), 1'b1);
    end
    push(2, weight_beat(1, 0, 0, 0, 0));
    push(2, row_beat(30, 2), 1'b1);
    push(2, header_beat(8'h35));
    push(2, row_beat(31, 3), 1'b1);
    push(2, header_beat(8'h34));
    for (int j = 0; j < 30; j++) push(2, row_beat(3 * j, j + 1));
    mark_last(2);
    for (int s = 0; s < 3; s++) push(s, row_beat(2, 2), 1'b1);

    // The beat left behind each stream's last tlast is skipped too
    drain_length = '{3, 3, 36};
    stream_pace[2] = 7;
    drain_case("n = 21 with leftovers on C", 21, 8'h34, 32'h0000_5005, 32'h0000_5004);
    stream_pace[2] = 1;

    run_segment("segment after the drains", 5, 8'h36, 10, 10, 10);
    $display("drain: %0d checks", checks);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS around a core reset
  // ---------------------------------------------------------------------------
  function automatic string either(logic [31:0] a, logic [31:0] b);
    return (a == b) ? $sformatf("%08h", a) : $sformatf("%08h or %08h", a, b);
  endfunction

  int second_word_resets = 0;

  // Reads from from_time on: one of two words until core_in_reset shows, then
  // 0x8 alone, then one of two words after the reset, ending on final_word.
  task automatic check_reset_reads(string name, realtime from_time, logic [31:0] before_a, logic [31:0] before_b,
                                   logic [31:0] after_a, logic [31:0] after_b, logic [31:0] final_word);
    int          phase;
    int          in_reset_reads;
    int          bad_reads;
    bit          second_word;
    bit          good;
    string       expected;
    logic [31:0] value;
    phase          = 0;
    in_reset_reads = 0;
    bad_reads      = 0;
    second_word    = 1'b0;
    for (int i = 0; i < poll_count; i++) begin
      if (poll_time[i] < from_time) continue;
      value = poll_value[i];
      if (phase == 0 && value[3]) phase = 1;
      if (phase == 1 && !value[3]) phase = 2;
      case (phase)
        0: begin
          good = value === before_a || value === before_b;
          expected = either(before_a, before_b);
          if (value === before_b && before_b !== before_a) second_word = 1'b1;
        end
        1: begin
          good = value === 32'h0000_0008;
          expected = "00000008";
          in_reset_reads++;
        end
        default: begin
          good = value === after_a || value === after_b;
          expected = either(after_a, after_b);
        end
      endcase
      checks++;
      if (!good) begin
        bad_reads++;
        if (bad_reads <= 3) fail($sformatf("%s: read at cycle %0d: STATUS %08h, expected %s", name, poll_cycle[i], value, expected));
      end
    end
    if (bad_reads > 3) fail($sformatf("%s: %0d reads wrong in all", name, bad_reads));
    if (second_word) second_word_resets++;
    check(in_reset_reads > 0, $sformatf("%s: core_in_reset never read", name));
    value = (poll_count > 0) ? poll_value[poll_count - 1] : 32'hX;
    check(phase == 2 && value === final_word, $sformatf("%s: STATUS %08h at the end, expected %08h", name, value, final_word));
  endtask

  task automatic reset_transfer_case(int phase, realtime delay, int number);
    string       name;
    realtime     fall_time;
    logic [31:0] settled;
    name = $sformatf("reset %.2f ns after the final beat, phase %0d", delay, phase);
    new_segment(4, number, 5, 4, 6);
    load_streams();
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = 4;
    eval_hold_after = 5;
    start_segment(4, number);

    // Final beat 2 held until the busy status has settled
    wait (tr_eval_tvalid && tr_eval_tlast);
    poll_start();
    repeat (8) @(posedge ring_clk);
    repeat (phase) @(posedge core_clk);
    @(negedge core_clk);
    eval_hold_after = -1;
    do @(posedge core_clk); while (!(tr_eval_tvalid && tr_eval_tready && tr_eval_tlast));

    #(delay);
    fall_time  = $realtime;
    core_rst_n = 1'b0;
    #64;
    core_rst_n = 1'b1;
    repeat (16) @(posedge ring_clk);
    poll_stop();
    flush_streams();

    settled = 32'hX;
    for (int i = 0; i < poll_count; i++) if (poll_time[i] < fall_time) settled = poll_value[i];
    check(settled[2:0] === 3'b001, $sformatf("%s: STATUS %08h before the reset, expected busy", name, settled));
    check(poll_lost == 0, $sformatf("%s: %0d STATUS reads not answered", name, poll_lost));
    check_reset_reads(name, fall_time, settled, 32'h0000_0002, 32'h0, 32'h0, 32'h0);
    check_beats(name);
  endtask

  task automatic test_reset_transfer();
    int number;
    number = 8'h80;
    for (int phase = 0; phase < 10; phase++) begin
      for (int step = 0; step < 15; step++) begin
        reset_transfer_case(phase, 14.25 + 0.5 * step, number % 256);
        number++;
      end
    end
    run_segment("segment after the resets", 5, 8'h7F, 10, 10, 10);
    $display("reset_transfer: %0d resets, done read before core_in_reset after %0d, %0d checks", number - 8'h80, second_word_resets, checks);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS while the ring sees the core in reset
  // ---------------------------------------------------------------------------
  task automatic core_reset_polled(string name, int phase, logic [31:0] settled);
    poll_start();
    repeat (3) @(posedge ring_clk);
    #(phase + 0.25);
    core_rst_n = 1'b0;
    #64;
    core_rst_n = 1'b1;
    repeat (16) @(posedge ring_clk);
    poll_stop();
    flush_streams();
    check(poll_lost == 0, $sformatf("%s: %0d STATUS reads not answered", name, poll_lost));
    check_reset_reads(name, 0.0, settled, settled, 32'h0, 32'h0, 32'h0);
  endtask

  task automatic test_reset_status();
    logic [31:0] value;
    realtime     from_time;
    int          number;
    number = 8'hC0;

    // After done
    for (int phase = 0; phase < 10; phase++) begin
      run_segment($sformatf("done before reset, phase %0d", phase), 4, number, 5, 4, 6);
      number++;
      core_reset_polled($sformatf("core reset after done, phase %0d", phase), phase, 32'h0000_0002);
    end

    // In a lane round and in a finisher round, with the challenge withheld
    for (int k = 0; k < 2; k++) begin
      new_segment(k ? 4 : 6, number, 20, 20, 20);
      load_streams();
      eval_beats.delete();
      eval_lasts.delete();
      rounds_expected = k ? 3 : 0;
      start_segment(seg_size, number);
      wait (eval_beats.size() == rounds_expected + 1);
      repeat (10) @(posedge ring_clk);
      read_status(value);
      check(value == (k ? 32'h0000_0041 : 32'h0000_0011), $sformatf("round %0d outstanding: STATUS %08h", k ? 4 : 1, value));
      core_reset_polled($sformatf("core reset in round %0d", k ? 4 : 1), 5 * k + 2, value);
      number++;
    end

    // Core reset falling during or just after a ring reset, while the ring waits for the core's status
    for (int k = 0; k < 7; k++) begin
      run_segment($sformatf("done before ring reset %0d", k), 4, number, 5, 4, 6);
      number++;
      poll_start();
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      from_time  = $realtime;
      ring_rst_n = 1'b0;
      fork
        begin
          repeat (6) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        begin
          #(25.25 + 10.0 * k);
          core_rst_n = 1'b0;
          #64;
          core_rst_n = 1'b1;
        end
      join
      repeat (20) @(posedge ring_clk);
      poll_stop();
      flush_streams();
      // Busy may show after the core reset too, until the core's resent status arrives
      check_reset_reads($sformatf("core reset %.2f ns into a ring reset", 25.25 + 10.0 * k), from_time,
                        32'h0000_0002, 32'h0000_0001, 32'h0000_0000, 32'h0000_0001, 32'h0000_0000);
    end

    run_segment("segment after the resets", 5, number, 10, 10, 10);
    $display("reset_status: %0d checks", checks);
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  task automatic run_test(string name);
    case (name)
      "e2e":            test_e2e();
      "merge":          test_merge();
      "checks":         test_checks();
      "resync":         test_resync();
      "challenge":      test_challenge();
      "latency":        test_latency();
      "ring":           test_ring();
      "resets":         test_resets();
      "drain":          test_drain();
      "reset_transfer": test_reset_transfer();
      "reset_status":   test_reset_status();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Trace for debugging, with +trace
  // ---------------------------------------------------------------------------
  bit trace_on;
  int finish_state_previous;

  initial trace_on = $test$plusargs("trace");

  always @(posedge core_clk) begin
    if (trace_on) begin
      if (dut.u_ctrl.segment_start) $display("%0d: segment start n=%0d number=%0d", cycle, dut.u_ctrl.segment_size, dut.u_ctrl.segment_number);
      if (dut.u_ingest.dn_valid && dut.u_ingest.dn_op != 3'd2 && dut.u_ingest.dn_op != 3'd3) $display("%0d: dn op %0d", cycle, dut.u_ingest.dn_op);
      if (dut.u_ingest.any_bad && !dut.u_ingest.error_q) begin
        for (int s = 0; s < 3; s++) $display("%0d: stream %0d head %016h valid %0b bad %0b phase %0d lock %0b/%0d/%0d", cycle, s,
                                             dut.u_ingest.head_data[s], dut.u_ingest.head_valid[s], dut.u_ingest.head_bad[s],
                                             dut.u_ingest.phase_q[s], dut.u_ingest.lock_valid_q, dut.u_ingest.lock_stream_q, dut.u_ingest.lock_limb_q);
      end
      if (dut.u_finish.state_q != finish_state_previous) $display("%0d: finisher state %0d got %08b %08b level %0d", cycle, dut.u_finish.state_q, dut.u_finish.got_ab_q, dut.u_finish.got_cw_q, dut.u_finish.level_q);
      finish_state_previous = dut.u_finish.state_q;
      if (dut.u_reduce.launch_go) $display("%0d: launch lane %0d select %08b hold %08b launched %08b nodes %04b", cycle, dut.u_reduce.launch_lane, dut.u_reduce.launch_select, dut.u_reduce.hold_valid_q, dut.u_reduce.launched_q, dut.u_reduce.node_valid_q);
      if (dut.u_reduce.bound_valid) $display("%0d: bound beat lane %0d kind %0d", cycle, dut.u_reduce.bound_lane, dut.u_reduce.bound_kind);
      if (dut.u_ingest.merge_fire && trace_on && test_name == "merge") $display("%0d: merge heads %0d %0d %0d member %03b taken %03b valid %0b%0b%0b", cycle,
        dut.u_ingest.head_row[0], dut.u_ingest.head_row[1], dut.u_ingest.head_row[2], dut.u_ingest.member, dut.u_ingest.taken,
        dut.u_ingest.head_valid[0], dut.u_ingest.head_valid[1], dut.u_ingest.head_valid[2]);
      if (up_valid_all != 0) $display("%0d: up beats %08b", cycle, up_valid_all);
      if (tr_eval_tvalid && tr_eval_tready) $display("%0d: eval beat last=%0b", cycle, tr_eval_tlast);
      if (tr_chal_tvalid && tr_chal_tready) $display("%0d: challenge, round open %0b", cycle, dut.round_open);
      if (dut.u_ingest.lanes_started) $display("%0d: lanes started", cycle);
      if (dut.u_ingest.segment_failed) $display("%0d: segment failed cause %0d", cycle, dut.u_ingest.error_cause);
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        #20us;
        $display("%0d: phases %0d %0d %0d, taken %0d %0d %0d, queue %0d %0d %0d, ready %0b%0b%0b", cycle,
                 dut.u_ingest.phase_q[0], dut.u_ingest.phase_q[1], dut.u_ingest.phase_q[2],
                 stream_taken[0], stream_taken[1], stream_taken[2],
                 queued(0), queued(1), queued(2),
                 in_tready[0], in_tready[1], in_tready[2]);
      end
    end
  end
