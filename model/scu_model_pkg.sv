// ---------------------------------------------------------------------------
// scu_model_pkg.sv: reference model of the sumcheck unit
// ---------------------------------------------------------------------------
package scu_model_pkg;

  typedef logic [30:0]  m31_t;
  typedef logic [61:0]  cm31_t;
  typedef logic [123:0] qm31_t;
  typedef logic [247:0] eval_t;
  typedef logic [64:0]  beat_t;

  localparam m31_t  P         = 31'h7FFF_FFFF;
  localparam qm31_t QM31_ONE  = 124'd1;
  localparam qm31_t QM31_ZERO = 124'd0;

  // Error causes
  localparam int CAUSE_NONE     = 0;
  localparam int CAUSE_ORDER    = 1;
  localparam int CAUSE_RANGE    = 2;
  localparam int CAUSE_KIND     = 3;
  localparam int CAUSE_CAPACITY = 4;
  localparam int CAUSE_SIZE     = 5;

  // ===========================================================================
  // Base field
  // ===========================================================================
  function automatic m31_t m31_canon(logic [30:0] a);
    return (a == P) ? 31'd0 : a;
  endfunction

  function automatic m31_t m31_add(m31_t a, m31_t b);
    longint unsigned s;
    s = (longint'(a) + longint'(b)) % 64'h7FFF_FFFF;
    return m31_t'(s);
  endfunction

  function automatic m31_t m31_sub(m31_t a, m31_t b);
    longint unsigned s;
    s = (longint'(a) + 64'h7FFF_FFFF - longint'(b)) % 64'h7FFF_FFFF;
    return m31_t'(s);
  endfunction

  function automatic m31_t m31_mul(m31_t a, m31_t b);
    longint unsigned x;
    x = (longint'(a) * longint'(b)) % 64'h7FFF_FFFF;
    return m31_t'(x);
  endfunction

  // ===========================================================================
  // Extension field, tower over CM31
  // ===========================================================================
  function automatic m31_t limb(qm31_t x, int k);
    return x[31*k +: 31];
  endfunction

  function automatic qm31_t qm31_pack(m31_t l0, m31_t l1, m31_t l2, m31_t l3);
    return {l3, l2, l1, l0};
  endfunction

  function automatic qm31_t qm31_base(m31_t a);
    return qm31_pack(a, 31'd0, 31'd0, 31'd0);
  endfunction

  function automatic qm31_t qm31_canon(qm31_t x);
    return qm31_pack(m31_canon(limb(x, 0)), m31_canon(limb(x, 1)),
                     m31_canon(limb(x, 2)), m31_canon(limb(x, 3)));
  endfunction

  function automatic qm31_t qm31_add(qm31_t x, qm31_t y);
    return qm31_pack(m31_add(limb(x, 0), limb(y, 0)), m31_add(limb(x, 1), limb(y, 1)),
                     m31_add(limb(x, 2), limb(y, 2)), m31_add(limb(x, 3), limb(y, 3)));
  endfunction

  function automatic qm31_t qm31_sub(qm31_t x, qm31_t y);
    return qm31_pack(m31_sub(limb(x, 0), limb(y, 0)), m31_sub(limb(x, 1), limb(y, 1)),
                     m31_sub(limb(x, 2), limb(y, 2)), m31_sub(limb(x, 3), limb(y, 3)));
  endfunction

  function automatic qm31_t qm31_double(qm31_t x);
    return qm31_add(x, x);
  endfunction

  function automatic cm31_t cm31_mul(cm31_t x, cm31_t y);
    m31_t re;
    m31_t im;
    re = m31_sub(m31_mul(x[30:0], y[30:0]), m31_mul(x[61:31], y[61:31]));
    im = m31_add(m31_mul(x[30:0], y[61:31]), m31_mul(x[61:31], y[30:0]));
    return {im, re};
  endfunction

  function automatic cm31_t cm31_add(cm31_t x, cm31_t y);
    return {m31_add(x[61:31], y[61:31]), m31_add(x[30:0], y[30:0])};
  endfunction

  // (x0 + x1 u)(y0 + y1 u) with u^2 = 2 + i, schoolbook
  function automatic qm31_t qm31_mul(qm31_t x, qm31_t y);
    cm31_t x0;
    cm31_t x1;
    cm31_t y0;
    cm31_t y1;
    cm31_t high;
    cm31_t lower;
    cm31_t upper;
    x0 = x[61:0];
    x1 = x[123:62];
    y0 = y[61:0];
    y1 = y[123:62];
    high  = cm31_mul(cm31_mul(x1, y1), {31'd1, 31'd2});
    lower = cm31_add(cm31_mul(x0, y0), high);
    upper = cm31_add(cm31_mul(x0, y1), cm31_mul(x1, y0));
    return {upper, lower};
  endfunction

  // eq(t, 0) = 1 - t, eq(t, 1) = t
  function automatic qm31_t eq_factor(qm31_t t, bit b);
    return b ? t : qm31_sub(QM31_ONE, t);
  endfunction

  // ===========================================================================
  // Ingest beats
  // ===========================================================================
  function automatic logic [63:0] header_beat(int number);
    return {4'h1, 52'd0, 8'(number)};
  endfunction

  function automatic logic [63:0] row_beat(int row, m31_t value);
    return {4'h0, 9'd0, value, 20'(row)};
  endfunction

  function automatic logic [63:0] weight_beat(int table_id, int lane, int address, int limb_index,
                                              m31_t value);
    return {4'h2, 13'd0, 3'(lane), 2'(table_id), 8'(address), 2'(limb_index), 1'b0, value};
  endfunction

  // ===========================================================================
  // Weight tables
  // ===========================================================================
  // Table geometry: first variable and number of variables
  function automatic int table_first(int table_id);
    return (table_id == 0) ? 2 : (table_id == 1) ? 9 : 16;
  endfunction

  function automatic int table_vars(int table_id);
    return (table_id == 2) ? 2 : 7;
  endfunction

  function automatic int heap_base(int table_id, int level);
    if (table_id == 2)
      return (level == 0) ? 0 : (level == 1) ? 4 : 6;
    return 256 - (1 << (8 - level));
  endfunction

  // Entries of a level that a lane can read for this n
  function automatic int level_entries(int table_id, int level, int n);
    int m;
    int last;
    int bits;
    m = n - 3;
    last = table_first(table_id) + table_vars(table_id) - 1;
    if (last > m)
      last = m;
    bits = last - table_first(table_id) - level + 1;
    return (bits > 0) ? (1 << bits) : 1;
  endfunction

  function automatic qm31_t lane_factor(const ref qm31_t tau[], int n, int lane);
    qm31_t w;
    w = eq_factor(tau[n - 2], lane[0]);
    w = qm31_mul(w, eq_factor(tau[n - 1], lane[1]));
    w = qm31_mul(w, eq_factor(tau[n], lane[2]));
    return w;
  endfunction

  // Entry of table, level, index q from tau (tau[1..n])
  function automatic qm31_t table_entry(const ref qm31_t tau[], int n, int table_id, int lane,
                                        int level, int q);
    int m;
    int first;
    int last;
    qm31_t w;
    m = n - 3;
    first = table_first(table_id);
    last = first + table_vars(table_id) - 1;
    if (last > m)
      last = m;
    w = (table_id == 2) ? lane_factor(tau, n, lane) : QM31_ONE;
    for (int v = first + level; v <= last; v++)
      w = qm31_mul(w, eq_factor(tau[v], q[v - first - level]));
    return w;
  endfunction

  // Heap lookup of round j, lane-local pair index i
  function automatic int table_address(int table_id, int j, int i);
    int first;
    int vars;
    int level;
    int shift;
    int q;
    first = table_first(table_id);
    vars = table_vars(table_id);
    level = j + 1 - first;
    if (level < 0)
      level = 0;
    if (level > vars)
      level = vars;
    shift = first + level - j - 1;
    q = (shift >= 0) ? (i >> shift) : 0;
    q = q & ((1 << (vars - level)) - 1);
    return heap_base(table_id, level) + q;
  endfunction

  // ===========================================================================
  // Segment: input streams and expected outcome
  // ===========================================================================
  // Beats of one stream. The simulator loses writes made straight through an
  // array of handles into a member queue, so every change goes through a method.
  class scu_stream;
    beat_t beat[$];

    function void add(beat_t b);
      beat.push_back(b);
    endfunction

    function void mark_last();
      beat[beat.size() - 1][64] = 1'b1;
    endfunction

    function beat_t get(int k);
      return beat[k];
    endfunction

    function beat_t front();
      return beat[0];
    endfunction

    function void drop();
      void'(beat.pop_front());
    endfunction

    function int size();
      return beat.size();
    endfunction
  endclass

  // Values of one table by row
  class scu_values;
    m31_t value[int];

    function void set(int row, m31_t v);
      value[row] = v;
    endfunction

    function void clear();
      value.delete();
    endfunction
  endclass

  class scu_segment;
    int        n;
    int        number;
    scu_stream stream[3];
    qm31_t   tau[];
    qm31_t   challenge[];
    int      cause;
    eval_t   evals[$];
    int      lane_rows[8];
    string   name;

    function new(int n = 4, int number = 0);
      this.n = n;
      this.number = number;
      this.cause = 0;
      this.name = "segment";
      foreach (stream[s])
        stream[s] = new();
      foreach (lane_rows[k])
        lane_rows[k] = 0;
    endfunction

    function void push(int s, logic [63:0] data);
      stream[s].add({1'b0, data});
    endfunction

    // Close every stream for this segment with tlast on its last beat
    function void close();
      for (int s = 0; s < 3; s++)
        stream[s].mark_last();
    endfunction

    function int beat_count();
      return stream[0].beat.size() + stream[1].beat.size() + stream[2].beat.size();
    endfunction
  endclass

  // Weight beats of every readable entry of all heap levels. Mode 0 puts the low,
  // middle and high tables on streams A, B and C, and mode 1 picks a stream per entry.
  function automatic void add_weights(scu_segment seg, int mode);
    int n;
    int s;
    qm31_t w;
    n = seg.n;
    for (int table_id = 0; table_id < 3; table_id++)
      for (int lane = 0; lane < ((table_id == 2) ? 8 : 1); lane++)
        for (int level = 0; level <= table_vars(table_id); level++)
          for (int q = 0; q < level_entries(table_id, level, n); q++) begin
            w = table_entry(seg.tau, n, table_id, lane, level, q);
            s = (mode == 0) ? table_id : $urandom_range(2);
            for (int k = 0; k < 4; k++)
              seg.push(s, weight_beat(table_id, lane, heap_base(table_id, level) + q, k,
                                      limb(w, k)));
          end
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================
  // Table, address and lane of a weight beat. The lane counts for the high table alone.
  function automatic logic [12:0] weight_key(logic [63:0] d);
    return {(d[43:42] == 2'd2) ? d[46:44] : 3'd0, d[43:42], d[41:34]};
  endfunction

  class scu_model;
    qm31_t low[256];
    qm31_t middle[256];
    qm31_t high[8][8];
    scu_values table_values[3];
    int    cause;

    function new();
      foreach (table_values[s])
        table_values[s] = new();
    endfunction

    function void set_cause(int c);
      if (cause == CAUSE_NONE)
        cause = c;
    endfunction

    // Input checks and table loading of one stream
    function void parse(scu_segment seg, int s);
      int    state;
      int    previous;
      int    expected_limb;
      qm31_t word;
      logic [63:0] d;
      logic [12:0] entry;
      state = 0;
      previous = -1;
      expected_limb = 0;
      word = '0;
      foreach (seg.stream[s].beat[k]) begin
        d = seg.stream[s].beat[k][63:0];

        // Discard up to the header of this segment
        if (state == 0) begin
          if (d[63:60] == 4'h1 && d[7:0] == 8'(seg.number))
            state = 1;
          continue;
        end

        case (d[63:60])
          4'h0: begin
            if (expected_limb != 0)
              set_cause(CAUSE_KIND);
            else if (int'(d[19:0]) <= previous)
              set_cause(CAUSE_ORDER);
            else if (int'(d[19:0]) >= (1 << seg.n))
              set_cause(CAUSE_RANGE);
            else
              table_values[s].set(int'(d[19:0]), m31_canon(d[50:20]));
            previous = int'(d[19:0]);
            state = 2;
          end
          4'h2: begin
            if (state == 2 || d[43:42] == 2'd3 || int'(d[33:32]) != expected_limb)
              set_cause(CAUSE_KIND);
            else if (d[43:42] == 2'd2 && d[41:34] >= 8'd7)
              set_cause(CAUSE_KIND);
            else if (d[41:34] >= 8'd255)
              set_cause(CAUSE_KIND);
            else if (expected_limb != 0 && weight_key(d) != entry)
              set_cause(CAUSE_KIND);
            else begin
              if (expected_limb == 0)
                entry = weight_key(d);
              word[31*expected_limb +: 31] = m31_canon(d[30:0]);
              expected_limb = (expected_limb + 1) % 4;
              if (expected_limb == 0) begin
                case (d[43:42])
                  2'd0: low[d[41:34]] = word;
                  2'd1: middle[d[41:34]] = word;
                  default: high[d[46:44]][d[36:34]] = word;
                endcase
              end
            end
          end
          default: set_cause(CAUSE_KIND);
        endcase

        if (seg.stream[s].beat[k][64]) begin
          if (expected_limb != 0)
            set_cause(CAUSE_KIND);
          break;
        end
      end
    endfunction

    // Weight of a group in round j from the tables
    function qm31_t table_weight(int n, int j, int i);
      int m;
      int lane;
      int local_index;
      qm31_t last[8];
      qm31_t pair[4];
      m = n - 3;
      if (j <= m) begin
        lane = i >> (m - j);
        local_index = i & ((1 << (m - j)) - 1);
        return qm31_mul(qm31_mul(low[table_address(0, j, local_index)],
                                 middle[table_address(1, j, local_index)]),
                        high[lane][table_address(2, j, local_index)]);
      end
      for (int k = 0; k < 8; k++)
        last[k] = high[k][6];
      for (int k = 0; k < 4; k++)
        pair[k] = qm31_add(last[2*k], last[2*k + 1]);
      if (j == m + 1)
        return pair[i];
      pair[0] = qm31_add(pair[0], pair[1]);
      pair[1] = qm31_add(pair[2], pair[3]);
      if (j == m + 2)
        return pair[i];
      return qm31_add(pair[0], pair[1]);
    endfunction

    // Evaluation beats of a checked segment, straight from the definition.
    // With direct set, weights come from tau instead of the tables.
    function void sums(scu_segment seg, bit direct);
      qm31_t va[int];
      qm31_t vb[int];
      qm31_t vc[int];
      qm31_t na[int];
      qm31_t nb[int];
      qm31_t nc[int];
      int    groups[int];
      qm31_t a0, a1, b0, b1, c0, c1;
      qm31_t g0, g2, w, r, s0, s2;
      int    n;
      n = seg.n;

      // Union of the three tables
      for (int s = 0; s < 3; s++)
        foreach (table_values[s].value[row]) begin
          va[row] = QM31_ZERO;
          vb[row] = QM31_ZERO;
          vc[row] = QM31_ZERO;
        end
      foreach (table_values[0].value[row]) va[row] = qm31_base(table_values[0].value[row]);
      foreach (table_values[1].value[row]) vb[row] = qm31_base(table_values[1].value[row]);
      foreach (table_values[2].value[row]) vc[row] = qm31_base(table_values[2].value[row]);

      for (int j = 1; j <= n; j++) begin
        groups.delete();
        foreach (va[row])
          groups[row >> 1] = 1;
        s0 = QM31_ZERO;
        s2 = QM31_ZERO;
        r = qm31_canon(seg.challenge[j]);
        na.delete();
        nb.delete();
        nc.delete();
        foreach (groups[i]) begin
          a0 = va.exists(2*i) ? va[2*i] : QM31_ZERO;
          b0 = vb.exists(2*i) ? vb[2*i] : QM31_ZERO;
          c0 = vc.exists(2*i) ? vc[2*i] : QM31_ZERO;
          a1 = va.exists(2*i + 1) ? va[2*i + 1] : QM31_ZERO;
          b1 = vb.exists(2*i + 1) ? vb[2*i + 1] : QM31_ZERO;
          c1 = vc.exists(2*i + 1) ? vc[2*i + 1] : QM31_ZERO;
          g0 = qm31_sub(qm31_mul(a0, b0), c0);
          g2 = qm31_sub(qm31_mul(qm31_sub(qm31_double(a1), a0), qm31_sub(qm31_double(b1), b0)),
                        qm31_sub(qm31_double(c1), c0));
          if (direct) begin
            w = QM31_ONE;
            for (int v = j + 1; v <= n; v++)
              w = qm31_mul(w, eq_factor(seg.tau[v], i[v - j - 1]));
          end else
            w = table_weight(n, j, i);
          s0 = qm31_add(s0, qm31_mul(w, g0));
          s2 = qm31_add(s2, qm31_mul(w, g2));
          na[i] = qm31_add(a0, qm31_mul(r, qm31_sub(a1, a0)));
          nb[i] = qm31_add(b0, qm31_mul(r, qm31_sub(b1, b0)));
          nc[i] = qm31_add(c0, qm31_mul(r, qm31_sub(c1, c0)));
        end
        seg.evals.push_back({s2, s0});
        va = na;
        vb = nb;
        vc = nc;
      end

      // Final values
      a0 = va.exists(0) ? va[0] : QM31_ZERO;
      b0 = vb.exists(0) ? vb[0] : QM31_ZERO;
      c0 = vc.exists(0) ? vc[0] : QM31_ZERO;
      seg.evals.push_back({b0, a0});
      seg.evals.push_back({QM31_ZERO, c0});
    endfunction

    // Outcome of a segment: error cause, or evaluation beats
    function void run(scu_segment seg, bit direct = 0);
      int count[8];
      int union_rows[int];
      int m;
      cause = CAUSE_NONE;
      seg.evals.delete();
      foreach (low[k]) low[k] = QM31_ZERO;
      foreach (middle[k]) middle[k] = QM31_ZERO;
      foreach (high[l, k]) high[l][k] = QM31_ZERO;
      for (int s = 0; s < 3; s++)
        table_values[s].clear();

      if (seg.n < 4 || seg.n > 20) begin
        seg.cause = CAUSE_SIZE;
        return;
      end

      for (int s = 0; s < 3; s++)
        parse(seg, s);

      // Lane capacity of the union
      m = seg.n - 3;
      foreach (count[k]) count[k] = 0;
      for (int s = 0; s < 3; s++)
        foreach (table_values[s].value[row])
          union_rows[row] = 1;
      foreach (union_rows[row])
        count[row >> m]++;
      foreach (count[k]) begin
        seg.lane_rows[k] = count[k];
        if (count[k] > 256)
          set_cause(CAUSE_CAPACITY);
      end

      seg.cause = cause;
      if (cause == CAUSE_NONE)
        sums(seg, direct);
    endfunction
  endclass

  // ===========================================================================
  // Self-check against independent figures
  // ===========================================================================
  // Case generator shared with the arithmetic check script
  class scu_case_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function m31_t next();
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return m31_t'((state >> 33) % 64'h7FFF_FFFF);
    endfunction

    function qm31_t next_ext();
      m31_t l0, l1, l2, l3;
      l0 = next();
      l1 = next();
      l2 = next();
      l3 = next();
      return qm31_pack(l0, l1, l2, l3);
    endfunction
  endclass

  // Segment of the self-check: n = 4, rows drawn with the shared generator
  function automatic scu_segment check_segment();
    scu_segment seg;
    scu_case_random source;
    m31_t a, b, c;
    seg = new(4, 7);
    source = new(64'd1);
    seg.tau = new[5];
    seg.challenge = new[5];
    for (int s = 0; s < 3; s++)
      seg.push(s, header_beat(7));
    for (int v = 1; v <= 4; v++)
      seg.tau[v] = source.next_ext();
    for (int v = 1; v <= 4; v++)
      seg.challenge[v] = source.next_ext();
    add_weights(seg, 0);
    for (int row = 0; row < 16; row++) begin
      if (source.next() % 4 == 0)
        continue;
      a = source.next();
      b = source.next();
      c = source.next();
      if (a % 3 != 0) seg.push(0, row_beat(row, a));
      if (b % 3 != 0) seg.push(1, row_beat(row, b));
      if (c % 3 != 0) seg.push(2, row_beat(row, c));
    end
    seg.close();
    return seg;
  endfunction

  // Figures from the independent check script
  localparam qm31_t CHECK_X = {31'h1234_5678, 31'h7FFF_FFFE, 31'h0000_0003, 31'h5555_5555};
  localparam qm31_t CHECK_Y = {31'h0ABC_DEF0, 31'h0000_0001, 31'h7000_0000, 31'h2468_ACE0};

  localparam qm31_t CHECK_PRODUCT = 124'h62cc5d800320fff288fc64293edefbe;
  localparam eval_t CHECK_BEATS[6] = '{
    248'hd97aeafb76f4fe5a72ff05d464a4a7f9f425b868170569ddac07fbc76711da,
    248'hf541ecf5c1f75130db433803ffd12527c89067d3fe19ca1c12bd3811fb4745,
    248'h2541d6ed2c5b658b49cc0c74e870f95f6805589c31cca6169231c8cfb730da,
    248'hd3ac32741879bc68dfb822655cbf87b641db1154d79f71ac526367f132b148,
    248'h52a65d1f147a41b8a692494bb676a2e2335cc3927d4ec82b55c9fb2d7569a5,
    248'h00000000000000000000000000000006d1ad4cb43b9cfd8a797446e3ce6ecc
  };

  // Count of disagreements with those figures, by tables and from tau
  function automatic int self_check();
    scu_segment seg;
    scu_model   model;
    int errors;
    errors = 0;
    if (qm31_mul(CHECK_X, CHECK_Y) != CHECK_PRODUCT)
      errors++;
    seg = check_segment();
    model = new();
    for (int direct = 0; direct < 2; direct++) begin
      model.run(seg, direct[0]);
      if (seg.cause != 0 || seg.evals.size() != 6)
        return errors + 1;
      for (int k = 0; k < 6; k++)
        if (seg.evals[k] != CHECK_BEATS[k])
          errors++;
    end
    return errors;
  endfunction

endpackage
