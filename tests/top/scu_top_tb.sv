// ---------------------------------------------------------------------------
// scu_top_tb.sv: unit testbench of the top level
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scu_top_tb;
  import scu_tb_field_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and DUT
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  logic [63:0]  in_tdata  [3];
  logic         in_tvalid [3];
  logic         in_tlast  [3];
  logic         in_tready [3];
  logic [123:0] tr_chal_tdata;
  logic         tr_chal_tvalid;
  logic         tr_chal_tready;
  logic [247:0] tr_eval_tdata;
  logic         tr_eval_tvalid;
  logic         tr_eval_tready;
  logic         tr_eval_tlast;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [scu_pkg::SCAN_CHAINS-1:0] scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(string message);
    $display("MISS: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // ---------------------------------------------------------------------------
  // Stream drivers
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } beat_t;

  // Fixed arrays with head and tail, because the simulator lost queue updates here
  beat_t stream_beats [3][16384];
  int    stream_head  [3];
  int    stream_tail  [3];
  int    stream_gap = 0;
  int    stream_pace  [3] = '{1, 1, 1};
  int    stream_taken [3];

  for (genvar s = 0; s < 3; s++) begin : g_driver
    initial begin
      in_tvalid[s] = 1'b0;
      in_tdata[s]  = '0;
      in_tlast[s]  = 1'b0;
    end

    always @(posedge core_clk) begin
      if (in_tvalid[s] && in_tready[s]) begin
        stream_head[s]++;
        stream_taken[s]++;
      end
      if (!(in_tvalid[s] && !in_tready[s])) begin
        if (stream_tail[s] > stream_head[s] && $urandom_range(99) >= stream_gap && cycle % stream_pace[s] == 0) begin
          in_tvalid[s] <= 1'b1;
          in_tdata[s]  <= stream_beats[s][stream_head[s]].data;
          in_tlast[s]  <= stream_beats[s][stream_head[s]].last;
        end else begin
          in_tvalid[s] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [63:0] row_beat(int row, longint value);
    return {4'h0, 9'd0, 31'(value), 20'(row)};
  endfunction

  function automatic logic [63:0] header_beat(int number);
    return {4'h1, 52'd0, 8'(number)};
  endfunction

  function automatic logic [63:0] weight_beat(longint value, int limb_index, int address, int table_index, int lane);
    return {4'h2, 13'd0, 3'(lane), 2'(table_index), 8'(address), 2'(limb_index), 1'b0, 31'(value)};
  endfunction

  function automatic int queued(int s);
    return stream_tail[s] - stream_head[s];
  endfunction

  task automatic push(int s, logic [63:0] data, bit last = 1'b0);
    stream_beats[s][stream_tail[s]] = {last, data};
    stream_tail[s]++;
  endtask

  task automatic mark_last(int s);
    stream_beats[s][stream_tail[s] - 1].last = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // Tasks drive on the falling edge, so they never race the DUT's flops
  task automatic ring_flit(input logic [47:0] flit, output logic [47:0] response);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = flit;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid) begin
      fail($sformatf("ring flit not forwarded one cycle later (rst %0b q %0b in %0b)", dut.ring_port_rst_n, dut.u_ring.out_valid_q, ring_in_valid));
    end
    response = ring_out_data;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] code, output logic [31:0] read_data);
    logic [47:0] response;
    ring_flit({4'd0, write, 1'b0, 2'd0, address, data}, response);
    if (!response[42]) fail("ring response bit not set");
    code      = response[41:40];
    read_data = response[31:0];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected_code);
    logic [1:0]  code;
    logic [31:0] value;
    ring_access(1'b1, address, data, code, value);
    if (code != expected_code) fail($sformatf("ring write %0h: code %0d, expected %0d", address, code, expected_code));
    if (value != data) fail("ring write did not echo its data");
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, input logic [1:0] expected_code = 2'd0);
    logic [1:0] code;
    ring_access(1'b0, address, 32'd0, code, value);
    if (code != expected_code) fail($sformatf("ring read %0h: code %0d, expected %0d", address, code, expected_code));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(8'h02, status);
  endtask

  // STATUS read in every ring cycle, with the stream counts at each read
  bit              poll_on = 1'b0;
  bit              poll_running = 1'b0;
  int              poll_count;
  int              poll_lost;
  logic [31:0]     poll_value [8192];
  realtime         poll_time  [8192];
  longint unsigned poll_cycle [8192];
  int              poll_taken [8192][3];

  task automatic poll_status();
    poll_running = 1'b1;
    poll_count   = 0;
    poll_lost    = 0;
    @(negedge ring_clk);
    while (poll_on && poll_count < 8192) begin
      ring_in_valid = 1'b1;
      ring_in_data  = {4'd0, 1'b0, 1'b0, 2'd0, 8'h02, 32'd0};
      @(posedge ring_clk);
      poll_time[poll_count]  = $realtime;
      poll_cycle[poll_count] = cycle;
      for (int s = 0; s < 3; s++) poll_taken[poll_count][s] = stream_taken[s];
      @(negedge ring_clk);
      if (ring_out_valid && ring_out_data[42] && ring_out_data[41:40] == 2'd0 && ring_out_data[39:32] == 8'h02) begin
        poll_value[poll_count] = ring_out_data[31:0];
        poll_count++;
      end else begin
        poll_lost++;
      end
    end
    if (poll_on) fail("STATUS reads beyond the record of 8192");
    ring_in_valid = 1'b0;
    poll_running  = 1'b0;
  endtask

  task automatic poll_start();
    poll_on = 1'b1;
    fork
      poll_status();
    join_none
    wait (poll_running);
  endtask

  task automatic poll_stop();
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // ---------------------------------------------------------------------------
  // Transcript model
  // ---------------------------------------------------------------------------
  logic [247:0] eval_beats [$];
  bit           eval_lasts [$];
  ext_t         challenges [$];
  int           challenge_latency = 12;
  int           eval_stall = 0;
  bit           eval_hold = 1'b0;
  // Ready held low once this many beats are taken, -1 for never
  int           eval_hold_after = -1;
  bit           answer_rounds = 1'b1;
  int           rounds_expected = 0;
  longint unsigned eval_valid_cycle [$];
  longint unsigned challenge_due [$];
  ext_t         challenge_send [$];
  ext_t         stray_challenges [$];

  initial begin
    tr_eval_tready = 1'b0;
    tr_chal_tvalid = 1'b0;
    tr_chal_tdata  = '0;
  end

  logic         eval_valid_previous = 1'b0;
  logic [247:0] eval_data_previous;

  always @(posedge core_clk) begin
    // AXI rule: a beat stays unchanged until taken
    if (eval_valid_previous && !tr_eval_tvalid && core_rst_n && dut.core_port_rst_n) fail("tr_eval_tvalid dropped before acceptance");
    if (eval_valid_previous && tr_eval_tvalid && tr_eval_tdata != eval_data_previous) fail("tr_eval_tdata changed before acceptance");
    eval_valid_previous <= tr_eval_tvalid && !tr_eval_tready;
    eval_data_previous  <= tr_eval_tdata;

    if (tr_eval_tvalid && tr_eval_tready) begin
      eval_beats.push_back(tr_eval_tdata);
      eval_lasts.push_back(tr_eval_tlast);
      if (answer_rounds && eval_beats.size() <= rounds_expected) begin
        challenge_due.push_back(cycle + challenge_latency);
        challenge_send.push_back(challenges[eval_beats.size() - 1]);
      end
    end
    tr_eval_tready <= !eval_hold && !(eval_hold_after >= 0 && eval_beats.size() >= eval_hold_after) && ($urandom_range(99) >= eval_stall);
  end

  always @(posedge core_clk) begin
    if (tr_chal_tvalid && tr_chal_tready) begin
      tr_chal_tvalid <= 1'b0;
    end
    if (!(tr_chal_tvalid && !tr_chal_tready)) begin
      if (stray_challenges.size() > 0) begin
        tr_chal_tvalid <= 1'b1;
        tr_chal_tdata  <= stray_challenges.pop_front();
      end else if (challenge_due.size() > 0 && cycle >= challenge_due[0]) begin
        void'(challenge_due.pop_front());
        tr_chal_tvalid <= 1'b1;
        tr_chal_tdata  <= challenge_send.pop_front();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment builder and reference
  // ---------------------------------------------------------------------------
  int   seg_size;
  int   seg_number;
  ext_t tau [];
  // Fixed arrays, because the simulator lost updates to queues in an array
  int     table_rows   [3][8192];
  longint table_values [3][8192];
  int     table_count  [3];
  ext_t expected [$];

  // Rows of one table: count distinct rows, clustered or spread
  task automatic make_rows(int t, int count, int lane_limit = 8);
    int   span;
    bit   used [int];
    int   row;
    int   list [$];
    span = 1 << seg_size;
    table_count[t] = 0;
    while (list.size() < count && list.size() < span) begin
      row = $urandom_range(span - 1);
      if ((row >> (seg_size - 3)) >= lane_limit) continue;
      if (!used.exists(row)) begin
        used[row] = 1'b1;
        list.push_back(row);
      end
    end
    list.sort();
    foreach (list[k]) begin
      table_rows[t][k] = list[k];
      case ($urandom_range(9))
        0:       table_values[t][k] = P;
        1:       table_values[t][k] = P - 1;
        default: table_values[t][k] = longint'($urandom) % P;
      endcase
    end
    table_count[t] = list.size();
  endtask

  task automatic make_challenges(int n);
    challenges.delete();
    for (int j = 0; j < n; j++) begin
      challenges.push_back(e_random());
    end
    // One limb equal to p, taken as 0 by the port
    challenges[0][30:0] = 31'h7FFF_FFFF;
  endtask

  function automatic ext_t canonical(ext_t x);
    ext_t r;
    for (int k = 0; k < 4; k++) r[31*k +: 31] = (x[31*k +: 31] == 31'h7FFF_FFFF) ? 31'd0 : x[31*k +: 31];
    return r;
  endfunction

  // Dense reference of the whole segment. Separate arrays per table, because
  // the simulator mishandled an array of dynamic arrays.
  task automatic compute_expected();
    int   n;
    int   size;
    ext_t va [];
    ext_t vb [];
    ext_t vc [];
    ext_t weight [];
    ext_t sum0;
    ext_t sum2;
    ext_t twice_a;
    ext_t twice_b;
    ext_t twice_c;
    ext_t r;
    n    = seg_size;
    size = 1 << n;
    expected.delete();
    va = new[size];
    vb = new[size];
    vc = new[size];
    for (int x = 0; x < size; x++) begin
      va[x] = '0;
      vb[x] = '0;
      vc[x] = '0;
    end
    for (int k = 0; k < table_count[0]; k++) va[table_rows[0][k]] = base(table_values[0][k]);
    for (int k = 0; k < table_count[1]; k++) vb[table_rows[1][k]] = base(table_values[1][k]);
    for (int k = 0; k < table_count[2]; k++) vc[table_rows[2][k]] = base(table_values[2][k]);
    for (int j = 1; j <= n; j++) begin
      size = size / 2;
      weight = new[size];
      for (int i = 0; i < size; i++) begin
        weight[i] = base(1);
        for (int v = j + 1; v <= n; v++) begin
          weight[i] = e_mul(weight[i], eq(tau[v], bit'((i >> (v - j - 1)) & 1)));
        end
      end
      sum0 = '0;
      sum2 = '0;
      for (int i = 0; i < size; i++) begin
        twice_a = e_sub(e_add(va[2*i+1], va[2*i+1]), va[2*i]);
        twice_b = e_sub(e_add(vb[2*i+1], vb[2*i+1]), vb[2*i]);
        twice_c = e_sub(e_add(vc[2*i+1], vc[2*i+1]), vc[2*i]);
        sum0 = e_add(sum0, e_mul(weight[i], e_sub(e_mul(va[2*i], vb[2*i]), vc[2*i])));
        sum2 = e_add(sum2, e_mul(weight[i], e_sub(e_mul(twice_a, twice_b), twice_c)));
      end
      expected.push_back(sum0);
      expected.push_back(sum2);
      r = canonical(challenges[j-1]);
      for (int i = 0; i < size; i++) begin
        va[i] = e_add(va[2*i], e_mul(r, e_sub(va[2*i+1], va[2*i])));
        vb[i] = e_add(vb[2*i], e_mul(r, e_sub(vb[2*i+1], vb[2*i])));
        vc[i] = e_add(vc[2*i], e_mul(r, e_sub(vc[2*i+1], vc[2*i])));
      end
    end
    expected.push_back(va[0]);
    expected.push_back(vb[0]);
    expected.push_back(vc[0]);
    expected.push_back('0);
  endtask

  // Header, weight beats spread over the streams, rows, tlast
  task automatic load_streams(int weight_spread = 1);
    int   s;
    ext_t entry;
    for (int t = 0; t < 3; t++) push(t, header_beat(seg_number));
    for (int table_index = 0; table_index < 3; table_index++) begin
      for (int lane = 0; lane < ((table_index == 2) ? 8 : 1); lane++) begin
        for (int level = 0; level < table_levels(table_index); level++) begin
          for (int q = 0; q < (1 << level_bits(seg_size, table_index, level)); q++) begin
            entry = table_entry(tau, seg_size, table_index, lane, level, q);
            s = weight_spread ? $urandom_range(2) : 0;
            for (int k = 0; k < 4; k++) begin
              push(s, weight_beat(limb(entry, k), k, heap_base(table_index, level) + q, table_index, lane));
            end
          end
        end
      end
    end
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < table_count[t]; k++) push(t, row_beat(table_rows[t][k], table_values[t][k]));
      mark_last(t);
    end
  endtask

  task automatic new_segment(int n, int number, int rows_a, int rows_b, int rows_c);
    seg_size   = n;
    seg_number = number;
    tau = new[n + 1];
    for (int v = 0; v <= n; v++) tau[v] = e_random();
    make_rows(0, rows_a);
    make_rows(1, rows_b);
    make_rows(2, rows_c);
    make_challenges(n);
    compute_expected();
  endtask

  task automatic start_segment(int n, int number, logic [1:0] expected_code = 2'd0);
    ring_write(8'h00, {16'd0, 8'(number), 3'd0, 5'(n)}, 2'd0);
    ring_write(8'h01, 32'd1, expected_code);
  endtask

  task automatic wait_idle(int limit_us = 200);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      read_status(status);
      polls++;
    end while (status[0] && polls < limit_us * 5);
    if (status[0]) fail("segment did not finish");
  endtask

  task automatic check_beats(string name);
    int n;
    n = seg_size;
    if (eval_beats.size() != n + 2) begin
      fail($sformatf("%s: %0d evaluation beats, expected %0d", name, eval_beats.size(), n + 2));
      return;
    end
    for (int j = 0; j < n; j++) begin
      if (eval_beats[j] != {expected[2*j+1], expected[2*j]}) begin
        fail($sformatf("%s: round %0d sums differ", name, j + 1));
        if (trace_on) $display("  expected %h / %h", expected[2*j], expected[2*j+1]);
      end
      if (eval_lasts[j]) fail($sformatf("%s: tlast on round %0d", name, j + 1));
    end
    if (eval_beats[n] != {expected[2*n+1], expected[2*n]}) fail($sformatf("%s: A(r), B(r) differ", name));
    if (eval_beats[n+1] != {expected[2*n+3], expected[2*n+2]}) fail($sformatf("%s: C(r) beat differs", name));
    if (eval_lasts[n] || !eval_lasts[n+1]) fail($sformatf("%s: tlast misplaced on final beats", name));
  endtask

  task automatic run_segment(string name, int n, int number, int rows_a, int rows_b, int rows_c);
    logic [31:0] status;
    new_segment(n, number, rows_a, rows_b, rows_c);
    load_streams();
    if (trace_on) $display("%s: stream beats %0d %0d %0d", name, queued(0), queued(1), queued(2));
    eval_beats.delete();
    eval_lasts.delete();
    rounds_expected = n;
    start_segment(n, number);
    wait_idle();
    read_status(status);
    if (status[2:0] != 3'b010) fail($sformatf("%s: status %08h after segment, expected done", name, status));
    check_beats(name);
    for (int s = 0; s < 3; s++) begin
      if (queued(s) != 0) fail($sformatf("%s: stream %0d not consumed", name, s));
    end
    $display("%s: n = %0d, rows %0d/%0d/%0d, %0d beats checked", name, n, rows_a, rows_b, rows_c, eval_beats.size());
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(int cycles = 80);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    // The ring refuses writes until it sees the core out of reset
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_reset(int cycles = 6);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic flush_streams();
    for (int s = 0; s < 3; s++) stream_tail[s] = stream_head[s] + ((in_tvalid[s] && !in_tready[s]) ? 1 : 0);
    challenge_due.delete();
    challenge_send.delete();
  endtask

  `include "scu_top_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "e2e";
    repeat (3) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    run_test(test_name);
    repeat (10) @(posedge ring_clk);
    if (errors == 0) $display("TEST PASS %s", test_name);
    else             $display("TEST FAIL %s: %0d misses", test_name, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
