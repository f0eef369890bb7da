// ---------------------------------------------------------------------------
// scu_lane_unit_tb.sv: lane partition unit testbench with reference model
// ---------------------------------------------------------------------------
module scu_lane_unit_tb;

  localparam longint P = 64'h7FFF_FFFF;

  // Cycles from up_valid to a challenge at the lane pins when the transcript answers
  // at once: six through the reducer to the port and three back through the broadcast.
  localparam int TOP_RETURN = 9;

  localparam logic [2:0] OP_CLEAR  = 3'd1;
  localparam logic [2:0] OP_ROW    = 3'd2;
  localparam logic [2:0] OP_WEIGHT = 3'd3;
  localparam logic [2:0] OP_START  = 3'd4;

  typedef logic [123:0] ext_t;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         dn_valid;
  logic [2:0]   dn_op;
  logic [2:0]   dn_lane;
  logic [16:0]  dn_addr;
  logic [123:0] dn_data;
  logic         dn_chal_valid;
  logic [123:0] dn_chal_data;
  logic         dn_credit;
  logic         up_valid;
  logic [1:0]   up_kind;
  logic [247:0] up_data;
  logic [8:0]   up_count;
  logic         up_busy;
  logic         scan_en;
  logic [scu_pkg::LANE_SCAN_CHAINS-1:0] scan_in;
  logic [scu_pkg::LANE_SCAN_CHAINS-1:0] scan_out;

  scu_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_id       (3'd0),
    .dn_valid      (dn_valid),
    .dn_op         (dn_op),
    .dn_lane       (dn_lane),
    .dn_addr       (dn_addr),
    .dn_data       (dn_data),
    .dn_chal_valid (dn_chal_valid),
    .dn_chal_data  (dn_chal_data),
    .dn_credit     (dn_credit),
    .up_valid      (up_valid),
    .up_kind       (up_kind),
    .up_data       (up_data),
    .up_count      (up_count),
    .up_busy       (up_busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #1 core_clk = !core_clk;

  // ---------------------------------------------------------------------------
  // Field reference
  // ---------------------------------------------------------------------------
  function automatic longint base_mul(longint x, longint y);
    return (x * y) % P;
  endfunction

  function automatic longint base_add(longint x, longint y);
    return (x + y) % P;
  endfunction

  function automatic longint base_sub(longint x, longint y);
    return (x + P - y) % P;
  endfunction

  function automatic longint limb(ext_t x, int k);
    return longint'(x[31*k +: 31]);
  endfunction

  function automatic ext_t pack(longint l0, longint l1, longint l2, longint l3);
    return {l3[30:0], l2[30:0], l1[30:0], l0[30:0]};
  endfunction

  function automatic ext_t ext_add(ext_t x, ext_t y);
    return pack(base_add(limb(x, 0), limb(y, 0)), base_add(limb(x, 1), limb(y, 1)),
                base_add(limb(x, 2), limb(y, 2)), base_add(limb(x, 3), limb(y, 3)));
  endfunction

  function automatic ext_t ext_sub(ext_t x, ext_t y);
    return pack(base_sub(limb(x, 0), limb(y, 0)), base_sub(limb(x, 1), limb(y, 1)),
                base_sub(limb(x, 2), limb(y, 2)), base_sub(limb(x, 3), limb(y, 3)));
  endfunction

  // (x0 + x1 i) + (y0 + y1 i) u with i^2 = -1 and u^2 = 2 + i, multiplied out directly
  function automatic ext_t ext_mul(ext_t a, ext_t b);
    longint x0, x1, y0, y1, z0, z1, w0, w1;
    longint xz0, xz1, yw0, yw1, xw0, xw1, yz0, yz1;
    x0 = limb(a, 0); x1 = limb(a, 1); y0 = limb(a, 2); y1 = limb(a, 3);
    z0 = limb(b, 0); z1 = limb(b, 1); w0 = limb(b, 2); w1 = limb(b, 3);
    xz0 = base_sub(base_mul(x0, z0), base_mul(x1, z1));
    xz1 = base_add(base_mul(x0, z1), base_mul(x1, z0));
    yw0 = base_sub(base_mul(y0, w0), base_mul(y1, w1));
    yw1 = base_add(base_mul(y0, w1), base_mul(y1, w0));
    xw0 = base_sub(base_mul(x0, w0), base_mul(x1, w1));
    xw1 = base_add(base_mul(x0, w1), base_mul(x1, w0));
    yz0 = base_sub(base_mul(y0, z0), base_mul(y1, z1));
    yz1 = base_add(base_mul(y0, z1), base_mul(y1, z0));
    return pack(base_add(xz0, base_sub(base_add(yw0, yw0), yw1)),
                base_add(xz1, base_add(yw0, base_add(yw1, yw1))),
                base_add(xw0, yz0), base_add(xw1, yz1));
  endfunction

  function automatic ext_t random_base();
    case ($urandom % 8)
      0: return '0;
      1: return ext_t'(P - 1);
      default: return ext_t'(longint'($urandom) % P);
    endcase
  endfunction

  function automatic ext_t random_ext();
    return pack(longint'($urandom) % P, longint'($urandom) % P,
                longint'($urandom) % P, longint'($urandom) % P);
  endfunction

  // ---------------------------------------------------------------------------
  // Weight lookup (heap per table, levels by round)
  // ---------------------------------------------------------------------------
  ext_t low_table [256];
  ext_t middle_table [256];
  ext_t high_table [8];

  function automatic int table_entry(int lowest, int variables, int round_number, longint index);
    int level;
    int shift;
    longint part;
    level = round_number + 1 - lowest;
    level = (level < 0) ? 0 : ((level > variables) ? variables : level);
    shift = lowest + level - round_number - 1;
    if (level == variables) begin
      part = 0;
    end else begin
      part = (index >> shift) & ((longint'(1) << (variables - level)) - 1);
    end
    return (1 << (variables + 1)) - (1 << (variables + 1 - level)) + int'(part);
  endfunction

  function automatic ext_t group_weight(int round_number, longint index);
    ext_t weight;
    weight = ext_mul(low_table[table_entry(2, 7, round_number, index)],
                     middle_table[table_entry(9, 7, round_number, index)]);
    return ext_mul(weight, high_table[table_entry(16, 2, round_number, index)]);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference list and rounds
  // ---------------------------------------------------------------------------
  longint list_row [$];
  ext_t   list_a [$];
  ext_t   list_b [$];
  ext_t   list_c [$];

  function automatic ext_t extend(ext_t x1, ext_t x0);
    return ext_sub(ext_add(x1, x1), x0);
  endfunction

  task automatic reference_sums(input int round_number, output ext_t sum0, output ext_t sum2);
    int e;
    sum0 = '0;
    sum2 = '0;
    e = 0;
    while (e < list_row.size()) begin
      longint index;
      ext_t a0, b0, c0, a1, b1, c1;
      ext_t weight;
      index = list_row[e] >> 1;
      {a0, b0, c0, a1, b1, c1} = '0;
      if (list_row[e][0] == 1'b0) begin
        a0 = list_a[e]; b0 = list_b[e]; c0 = list_c[e];
        e++;
      end
      if (e < list_row.size() && (list_row[e] >> 1) == index) begin
        a1 = list_a[e]; b1 = list_b[e]; c1 = list_c[e];
        e++;
      end
      weight = group_weight(round_number, index);
      sum0 = ext_add(sum0, ext_mul(weight, ext_sub(ext_mul(a0, b0), c0)));
      sum2 = ext_add(sum2, ext_mul(weight, ext_sub(ext_mul(extend(a1, a0), extend(b1, b0)),
                                                   extend(c1, c0))));
    end
  endtask

  task automatic reference_bind(input ext_t challenge);
    longint new_row [$];
    ext_t new_a [$];
    ext_t new_b [$];
    ext_t new_c [$];
    int e;
    e = 0;
    while (e < list_row.size()) begin
      longint index;
      ext_t a0, b0, c0, a1, b1, c1;
      index = list_row[e] >> 1;
      {a0, b0, c0, a1, b1, c1} = '0;
      if (list_row[e][0] == 1'b0) begin
        a0 = list_a[e]; b0 = list_b[e]; c0 = list_c[e];
        e++;
      end
      if (e < list_row.size() && (list_row[e] >> 1) == index) begin
        a1 = list_a[e]; b1 = list_b[e]; c1 = list_c[e];
        e++;
      end
      new_row.push_back(index);
      new_a.push_back(ext_add(a0, ext_mul(challenge, ext_sub(a1, a0))));
      new_b.push_back(ext_add(b0, ext_mul(challenge, ext_sub(b1, b0))));
      new_c.push_back(ext_add(c0, ext_mul(challenge, ext_sub(c1, c0))));
    end
    list_row = new_row;
    list_a   = new_a;
    list_b   = new_b;
    list_c   = new_c;
  endtask

  // ---------------------------------------------------------------------------
  // Up-beat monitor and credits
  // ---------------------------------------------------------------------------
  logic [1:0]   beat_kind [$];
  logic [247:0] beat_data [$];
  longint       beat_cycle [$];
  longint       cycle = 0;
  int           errors = 0;
  int           credits_held = 1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && up_valid) begin
      beat_kind.push_back(up_kind);
      beat_data.push_back(up_data);
      beat_cycle.push_back(cycle);
      if (credits_held == 0) begin
        $display("BENCH FAIL beat sent without a credit at cycle %0d", cycle);
        errors++;
      end
      credits_held = 0;
    end
  end

  // The top frees the lane's up slot some cycles after each beat
  int   credit_delay = 0;
  event beat_seen;

  always @(posedge core_clk) begin
    if (core_rst_n && up_valid) begin
      -> beat_seen;
    end
  end

  initial begin
    forever begin
      @(beat_seen);
      repeat (credit_delay) @(negedge core_clk);
      @(negedge core_clk);
      dn_credit = 1'b1;
      credits_held = 1;
      @(negedge core_clk);
      dn_credit = 1'b0;
    end
  end

  // Commands go back to back or with a gap, at random. command_idle ends a burst.
  task automatic command(input logic [2:0] op, input logic [2:0] lane, input logic [16:0] address,
                         input ext_t data);
    @(negedge core_clk);
    dn_valid = 1'b1;
    dn_op    = op;
    dn_lane  = lane;
    dn_addr  = address;
    dn_data  = data;
    if ($urandom % 2 == 0) begin
      @(negedge core_clk);
      dn_valid = 1'b0;
      dn_op    = '0;
    end
  endtask

  task automatic command_idle();
    @(negedge core_clk);
    dn_valid = 1'b0;
    dn_op    = '0;
  endtask

  task automatic wait_beat(output logic [1:0] kind, output logic [247:0] data,
                           output longint when, input string what);
    int waited;
    waited = 0;
    while (beat_kind.size() == 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (beat_kind.size() == 0) begin
      $display("BENCH FAIL no beat for %s", what);
      errors++;
      kind = 2'd3;
      data = '0;
      when = cycle;
    end else begin
      kind = beat_kind.pop_front();
      data = beat_data.pop_front();
      when = beat_cycle.pop_front();
    end
  endtask

  task automatic check_beat(input string what, input logic [1:0] kind, input logic [247:0] data,
                            input logic [1:0] want_kind, input logic [247:0] want_data);
    if (kind !== want_kind || data !== want_data) begin
      $display("BENCH FAIL %s: kind %0d want %0d", what, kind, want_kind);
      $display("  got  %h", data);
      $display("  want %h", want_data);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Segment
  // ---------------------------------------------------------------------------
  longint dense_cycles;

  // A segment may be abandoned after the sums of one round, by CLEAR or by reset,
  // as the top does after an input error; the next segment must then run normally.
  int abort_round = 0;
  int abort_by_reset = 0;

  task automatic abort_segment(input string name);
    repeat (int'($urandom % 20)) @(negedge core_clk);
    if (abort_by_reset != 0) begin
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
      credits_held = 1;
    end else begin
      command(OP_CLEAR, 3'd0, '0, '0);
      command_idle();
      credits_held = 1;
    end
    repeat (credit_delay + 4) @(negedge core_clk);
    beat_kind.delete();
    beat_data.delete();
    beat_cycle.delete();
    if (up_busy !== 1'b0) begin
      $display("BENCH FAIL %s: busy after the segment was abandoned", name);
      errors++;
    end
    abort_round = 0;
  endtask

  task automatic run_segment(input string name, input int size, input longint rows [$],
                             input int challenge_delay, input int quiet);
    int rounds;
    longint start_cycle;
    longint round_start;
    longint total;
    logic [1:0] kind;
    logic [247:0] data;
    longint when;
    ext_t sum0, sum2;
    ext_t challenge;
    string line;

    rounds = size - 3;

    command(OP_CLEAR, 3'd0, '0, '0);

    // weights, with a high table for another lane in between
    for (int entry = 0; entry < 255; entry++) begin
      low_table[entry] = random_ext();
      middle_table[entry] = random_ext();
      command(OP_WEIGHT, 3'($urandom), {7'd0, 2'd0, 8'(entry)}, low_table[entry]);
      command(OP_WEIGHT, 3'($urandom), {7'd0, 2'd1, 8'(entry)}, middle_table[entry]);
    end
    for (int entry = 0; entry < 7; entry++) begin
      high_table[entry] = random_ext();
      command(OP_WEIGHT, 3'd0, {7'd0, 2'd2, 8'(entry)}, high_table[entry]);
      command(OP_WEIGHT, 3'd1 + 3'($urandom % 7), {7'd0, 2'd2, 8'(entry)}, random_ext());
    end

    // rows, with rows of other lanes in between
    list_row.delete();
    list_a.delete();
    list_b.delete();
    list_c.delete();
    foreach (rows[k]) begin
      ext_t a, b, c;
      a = random_base();
      b = random_base();
      c = random_base();
      list_row.push_back(rows[k]);
      list_a.push_back(a);
      list_b.push_back(b);
      list_c.push_back(c);
      if ($urandom % 4 == 0) begin
        command(OP_ROW, 3'd1 + 3'($urandom % 7), 17'($urandom), random_ext());
      end
      command(OP_ROW, 3'd0, 17'(rows[k]), {c[30:0], b[30:0], a[30:0]});
    end

    command_idle();
    repeat (2) @(negedge core_clk);
    if (up_count !== 9'(rows.size())) begin
      $display("BENCH FAIL %s: list count %0d after loading, want %0d", name, up_count, rows.size());
      errors++;
    end

    command(OP_START, 3'd0, 17'(size), '0);
    command_idle();
    start_cycle = cycle;
    round_start = cycle;
    total = 0;
    line = "";

    for (int j = 1; j <= rounds; j++) begin
      wait_beat(kind, data, when, $sformatf("%s round %0d", name, j));
      reference_sums(j, sum0, sum2);
      check_beat($sformatf("%s round %0d sums", name, j), kind, data, 2'd0, {sum2, sum0});
      total += when - round_start;
      line = {line, $sformatf(" %0d", when - round_start)};
      if (j == abort_round) begin
        abort_segment(name);
        return;
      end
      challenge = random_ext();
      reference_bind(challenge);
      while (cycle < when + TOP_RETURN + challenge_delay) begin
        @(negedge core_clk);
      end
      dn_chal_valid = 1'b1;
      dn_chal_data  = challenge;
      round_start   = cycle;
      @(negedge core_clk);
      dn_chal_valid = 1'b0;
    end

    wait_beat(kind, data, when, $sformatf("%s bound A, B", name));
    if (list_row.size() > 1) begin
      $display("BENCH FAIL %s: reference list holds %0d entries after the last round", name,
               list_row.size());
      errors++;
    end
    begin
      ext_t a, b, c;
      a = (list_row.size() != 0) ? list_a[0] : '0;
      b = (list_row.size() != 0) ? list_b[0] : '0;
      c = (list_row.size() != 0) ? list_c[0] : '0;
      check_beat($sformatf("%s bound A, B", name), kind, data, 2'd1, {b, a});
      wait_beat(kind, data, when, $sformatf("%s bound C", name));
      check_beat($sformatf("%s bound C and last weight", name), kind, data, 2'd2, {high_table[6], c});
    end

    repeat (credit_delay + 4) @(negedge core_clk);
    if (up_busy !== 1'b0) begin
      $display("BENCH FAIL %s: busy after the last beat", name);
      errors++;
    end
    if (quiet == 0) begin
      $display("%s: n %0d, rows %0d, cycles per round:%s", name, size, rows.size(), line);
      $display("%s: total %0d cycles over %0d rounds, with the top's %0d a round %0d", name, total,
               rounds, TOP_RETURN, total + TOP_RETURN * rounds);
    end
    if (name == "dense n=20") begin
      dense_cycles = total + TOP_RETURN * rounds;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Row sets
  // ---------------------------------------------------------------------------
  function automatic void random_rows(ref longint rows [$], input int size, input int count);
    longint space;
    longint pick;
    bit taken [longint];
    space = longint'(1) << (size - 3);
    rows.delete();
    if (count > space) begin
      count = int'(space);
    end
    while (rows.size() < count) begin
      pick = longint'($urandom) % space;
      if (!taken.exists(pick)) begin
        taken[pick] = 1'b1;
        rows.push_back(pick);
      end
    end
    rows.sort();
  endfunction

  function automatic void dense_rows(ref longint rows [$], input int size, input longint first);
    longint space;
    space = longint'(1) << (size - 3);
    rows.delete();
    for (longint r = first; r < space && rows.size() < 256; r++) begin
      rows.push_back(r);
    end
  endfunction

  function automatic void spread_rows(ref longint rows [$], input int size, input longint stride,
                                      input int count);
    longint space;
    space = longint'(1) << (size - 3);
    rows.delete();
    for (longint r = 0; r < space && rows.size() < count; r += stride) begin
      rows.push_back(r);
      if (($urandom % 2) == 0 && r + 1 < space && rows.size() < count) begin
        rows.push_back(r + 1);
      end
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Test list
  // ---------------------------------------------------------------------------
  initial begin
    longint rows [$];
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    core_rst_n    = 1'b0;
    dn_valid      = 1'b0;
    dn_op         = '0;
    dn_lane       = '0;
    dn_addr       = '0;
    dn_data       = '0;
    dn_chal_valid = 1'b0;
    dn_chal_data  = '0;
    dn_credit     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // +stress: many random segments, most of them short, stopping at the first miss
    if ($test$plusargs("stress")) begin
      for (int k = 0; k < 200 && errors == 0; k++) begin
        int size;
        size = 4 + int'($urandom % 17);
        random_rows(rows, size, 1 + int'($urandom % ((k % 4 == 0) ? 256 : 12)));
        run_segment($sformatf("stress %0d n=%0d", k, size), size, rows, int'($urandom % 3), 1);
        if (errors != 0) begin
          foreach (rows[r]) $display("  row %0d", rows[r]);
        end
      end
      $display("stress done");
      finish_bench();
    end

    // +small: dense segments from n = 4 to 12
    // +spread: the spread segment of the workload bench, 128 rows 512 apart
    if ($test$plusargs("spread")) begin
      rows.delete();
      for (int k = 0; k < 128; k++) begin
        rows.push_back(longint'(512 * k));
      end
      run_segment("spread 512 n=20", 20, rows, 0, 0);
      finish_bench();
    end

    if ($test$plusargs("small")) begin
      for (int size = 4; size <= 12; size++) begin
        dense_rows(rows, size, 0);
        run_segment($sformatf("dense n=%0d", size), size, rows, 0, 0);
      end
      finish_bench();
    end

    dense_rows(rows, 20, 0);
    run_segment("dense n=20", 20, rows, 0, 0);

    dense_rows(rows, 4, 0);
    run_segment("dense n=4", 4, rows, 0, 0);

    dense_rows(rows, 10, 0);
    run_segment("dense n=10", 10, rows, 3, 0);

    random_rows(rows, 4, 1);
    run_segment("sparse n=4", 4, rows, 1, 0);

    random_rows(rows, 10, 40);
    run_segment("sparse n=10", 10, rows, 2, 0);

    random_rows(rows, 20, 200);
    run_segment("sparse n=20", 20, rows, 5, 0);

    random_rows(rows, 20, 256);
    run_segment("sparse full n=20", 20, rows, 0, 0);

    spread_rows(rows, 20, 512, 256);
    run_segment("spread n=20", 20, rows, 0, 0);

    spread_rows(rows, 20, 128, 256);
    run_segment("spread 128 n=20", 20, rows, 1, 0);

    spread_rows(rows, 10, 4, 256);
    run_segment("spread n=10", 10, rows, 0, 0);

    // only the high part of the pair index changes, the middle part stays
    rows = '{0, 65536};
    run_segment("high part n=20", 20, rows, 0, 0);

    // flushes of the middle and high sums between groups
    rows = '{0, 256};
    run_segment("middle pair n=20", 20, rows, 0, 0);
    rows = '{0, 1, 256};
    run_segment("middle three n=20", 20, rows, 0, 0);
    rows = '{0, 256, 65536, 65536+256};
    run_segment("high four n=20", 20, rows, 0, 0);

    // a value at 0 that returns before the value at 2 of its group is issued
    rows = '{34741, 55566, 61899, 67298, 75691, 75835, 76415, 105855, 120411};
    run_segment("early flush n=20", 20, rows, 0, 0);

    rows = '{1, 16384, 16385, 98303, 131071};
    run_segment("high ends n=20", 20, rows, 2, 0);

    rows.delete();
    run_segment("empty n=20", 20, rows, 0, 0);
    run_segment("empty n=4", 4, rows, 1, 0);

    dense_rows(rows, 20, 1000);
    run_segment("dense offset n=20", 20, rows, 0, 0);

    // segments abandoned mid-round, each followed by a full one
    abort_round = 3;
    random_rows(rows, 16, 150);
    run_segment("cleared n=16", 16, rows, 0, 0);
    random_rows(rows, 14, 90);
    run_segment("after clear n=14", 14, rows, 0, 0);
    abort_round = 2;
    abort_by_reset = 1;
    dense_rows(rows, 12, 0);
    run_segment("reset n=12", 12, rows, 0, 0);
    abort_by_reset = 0;
    random_rows(rows, 14, 90);
    run_segment("after reset n=14", 14, rows, 0, 0);

    // credits held back by the top, past the next round's sums
    credit_delay = 120;
    random_rows(rows, 12, 60);
    run_segment("late credit n=12", 12, rows, 0, 0);
    rows.delete();
    run_segment("late credit empty n=6", 6, rows, 0, 0);
    credit_delay = 0;

    for (int k = 0; k < 6; k++) begin
      int size;
      size = 4 + int'($urandom % 17);
      random_rows(rows, size, 1 + int'($urandom % 256));
      run_segment($sformatf("random %0d n=%0d", k, size), size, rows, int'($urandom % 4), 0);
    end

    $display("FIGURE lane_unit_dense_cycles %0d", dense_cycles);
    $display("FIGURE lane_unit_metric %0d", dense_cycles * scu_pkg::LANE_MULTIPLIERS);
    finish_bench();
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
