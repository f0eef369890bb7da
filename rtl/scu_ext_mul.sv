// ---------------------------------------------------------------------------
// scu_ext_mul.sv: extension-field product scheduler over base multipliers
// ---------------------------------------------------------------------------
module scu_ext_mul #(
  parameter int MULTIPLIERS = scu_pkg::LANE_MULTIPLIERS,
  parameter int TAG_WIDTH   = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en = 1'b0,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_kind,
  input  logic [123:0]         in_a,
  input  logic [123:0]         in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [123:0]         out_product,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_next_valid,
  output logic [TAG_WIDTH-1:0] out_next_tag
);

  // MULTIPLIERS may be 1, 2 or 3; the four-limb operand below relies on it.
  localparam int M = MULTIPLIERS;

  localparam logic [1:0] KIND_EXT_EXT   = 2'd0;
  localparam logic [1:0] KIND_BASE_EXT  = 2'd1;
  localparam logic [1:0] KIND_BASE_BASE = 2'd2;
  localparam logic [1:0] KIND_BASE_PAIR = 2'd3;

  // Sums are left with 2^31 - 1 standing for zero; the multipliers accept that form.
  function automatic logic [30:0] lazy_add(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] sum;
    logic [31:0] wrapped;
    sum     = {1'b0, x} + {1'b0, y};
    wrapped = {1'b0, x} + {1'b0, y} + 32'd1;
    return sum[31] ? wrapped[30:0] : sum[30:0];
  endfunction

  // The same sum with the wrap as a second carry chain, smaller where time allows
  function automatic logic [30:0] lazy_add_serial(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    return sum[30:0] + {30'd0, sum[31]};
  endfunction

  function automatic logic [3:0] base_count(input logic [1:0] kind);
    case (kind)
      KIND_EXT_EXT:   return 4'd9;
      KIND_BASE_EXT:  return 4'd4;
      KIND_BASE_PAIR: return 4'd2;
      default:        return 4'd1;
    endcase
  endfunction

  // Karatsuba tower: x*z, y*w and (x+y)*(z+w), each as three base products
  function automatic logic [8:0][30:0] operands(input logic [1:0] kind, input logic [123:0] value,
                                               input logic base_side);
    logic [30:0] v0, v1, v2, v3;
    logic [30:0] v01, v23, v02, v13;
    logic [8:0][30:0] list;
    {v3, v2, v1, v0} = value;
    v01  = lazy_add(v0, v1);
    v23  = lazy_add(v2, v3);
    v02  = lazy_add(v0, v2);
    v13  = lazy_add(v1, v3);
    list = '0;
    case (kind)
      KIND_EXT_EXT: begin
        list = {31'd0, v13, v02, v23, v3, v2, v01, v1, v0};
      end
      KIND_BASE_EXT: begin
        list[3:0] = base_side ? {v0, v0, v0, v0} : {v3, v2, v1, v0};
      end
      KIND_BASE_PAIR: begin
        list[1:0] = {v1, v0};
      end
      default: begin
        list[0] = v0;
      end
    endcase
    return list;
  endfunction

  // ---------------------------------------------------------------------------
  // Issue queue: entry 0 issues, entry 1 may start in the slots entry 0 leaves
  // ---------------------------------------------------------------------------
  logic [1:0]                 entry_valid;
  logic [1:0][1:0]            entry_kind;
  logic [1:0][TAG_WIDTH-1:0]  entry_tag;
  logic [1:0]                 entry_parity;
  logic [3:0]                 entry_offset;
  logic [1:0][123:0]          entry_a;
  logic [1:0][123:0]          entry_b;
  logic                       accept_parity;

  logic [1:0][8:0][30:0]      entry_x;
  logic [1:0][8:0][30:0]      entry_y;

  // The sum of all four limbs, the last Karatsuba operand, is formed from entry 0
  // in two registered steps. With at most three multipliers that operand issues no
  // earlier than the third cycle of an entry, so both adders leave the issue path.
  logic [30:0] even_x, odd_x, four_x;
  logic [30:0] even_y, odd_y, four_y;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      even_x <= '0;
      odd_x  <= '0;
      four_x <= '0;
      even_y <= '0;
      odd_y  <= '0;
      four_y <= '0;
    end else begin
      even_x <= lazy_add_serial(entry_a[0][30:0], entry_a[0][92:62]);
      odd_x  <= lazy_add_serial(entry_a[0][61:31], entry_a[0][123:93]);
      four_x <= lazy_add_serial(even_x, odd_x);
      even_y <= lazy_add_serial(entry_b[0][30:0], entry_b[0][92:62]);
      odd_y  <= lazy_add_serial(entry_b[0][61:31], entry_b[0][123:93]);
      four_y <= lazy_add_serial(even_y, odd_y);
    end
  end

  always_comb begin
    entry_x[0] = operands(entry_kind[0], entry_a[0], 1'b1);
    entry_y[0] = operands(entry_kind[0], entry_b[0], 1'b0);
    entry_x[1] = operands(entry_kind[1], entry_a[1], 1'b1);
    entry_y[1] = operands(entry_kind[1], entry_b[1], 1'b0);
    if (entry_kind[0] == KIND_EXT_EXT) begin
      entry_x[0][8] = four_x;
      entry_y[0][8] = four_y;
    end
  end

  logic [3:0] head_count;
  logic [3:0] next_count;
  logic [3:0] head_left;
  logic       head_done;
  logic [3:0] spill;
  logic       accept;

  assign head_count = base_count(entry_kind[0]);
  assign next_count = base_count(entry_kind[1]);
  assign head_left  = head_count - entry_offset;
  assign head_done  = entry_valid[0] && (head_left <= 4'(M));
  assign in_ready   = !entry_valid[1] || head_done;
  assign accept     = in_valid && in_ready;

  // At most one product completes per cycle, so the next entry keeps one base product back.
  always_comb begin
    spill = '0;
    if (head_done && entry_valid[1]) begin
      if (4'(M) - head_left < next_count - 4'd1) begin
        spill = 4'(M) - head_left;
      end else begin
        spill = next_count - 4'd1;
      end
    end
  end

  // Slot assignment
  logic [M-1:0][30:0] slot_x;
  logic [M-1:0][30:0] slot_y;
  logic [M-1:0]       slot_valid;
  logic [M-1:0]       slot_parity;
  logic [M-1:0][3:0]  slot_index;

  always_comb begin
    for (int s = 0; s < M; s++) begin
      slot_x[s]      = '0;
      slot_y[s]      = '0;
      slot_valid[s]  = 1'b0;
      slot_parity[s] = 1'b0;
      slot_index[s]  = '0;
      for (int k = 0; k < 9; k++) begin
        if (entry_valid[0] && (4'(k) < head_count) && (entry_offset + 4'(s) == 4'(k))) begin
          slot_x[s]      = entry_x[0][k];
          slot_y[s]      = entry_y[0][k];
          slot_valid[s]  = 1'b1;
          slot_parity[s] = entry_parity[0];
          slot_index[s]  = 4'(k);
        end
      end
      for (int k = 0; k < M; k++) begin
        if ((4'(k) < spill) && (head_left + 4'(k) == 4'(s))) begin
          slot_x[s]      = entry_x[1][k];
          slot_y[s]      = entry_y[1][k];
          slot_valid[s]  = 1'b1;
          slot_parity[s] = entry_parity[1];
          slot_index[s]  = 4'(k);
        end
      end
    end
  end

  // Queue update
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid   <= '0;
      entry_kind    <= '0;
      entry_tag     <= '0;
      entry_parity  <= '0;
      entry_offset  <= '0;
      accept_parity <= 1'b0;
    end else begin
      if (accept) begin
        accept_parity <= !accept_parity;
      end

      if (head_done && entry_valid[1]) begin
        entry_valid[0]  <= 1'b1;
        entry_kind[0]   <= entry_kind[1];
        entry_tag[0]    <= entry_tag[1];
        entry_parity[0] <= entry_parity[1];
        entry_offset    <= spill;
      end else if (head_done || !entry_valid[0]) begin
        entry_valid[0]  <= accept;
        entry_kind[0]   <= in_kind;
        entry_tag[0]    <= in_tag;
        entry_parity[0] <= accept_parity;
        entry_offset    <= '0;
      end else begin
        entry_offset    <= entry_offset + 4'(M);
      end

      if (entry_valid[1] && !head_done) begin
        entry_valid[1] <= 1'b1;
      end else if (entry_valid[0] && !head_done || entry_valid[1]) begin
        entry_valid[1]  <= accept;
        entry_kind[1]   <= in_kind;
        entry_tag[1]    <= in_tag;
        entry_parity[1] <= accept_parity;
      end else begin
        entry_valid[1] <= 1'b0;
      end
    end
  end

  // Operands of the two entries behind clock gates
  logic [1:0]        entry_load;
  logic [1:0][247:0] entry_next;

  assign entry_load[0] = (head_done && entry_valid[1]) || ((head_done || !entry_valid[0]) && accept);
  assign entry_next[0] = (head_done && entry_valid[1]) ? {entry_b[1], entry_a[1]} : {in_b, in_a};
  assign entry_load[1] = accept && entry_valid[0] && !(head_done && !entry_valid[1]);
  assign entry_next[1] = {in_b, in_a};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         load_clock;
    logic [247:0] stored;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_next[e];
      end
    end

    assign {entry_b[e], entry_a[e]} = stored;
  end

  // ---------------------------------------------------------------------------
  // Base multipliers and the record of their products
  // ---------------------------------------------------------------------------
  // Each multiplier registers its own operands, one copy per partial product.
  // The record stages match its four cycles.
  localparam int RECORD_STAGES = 4;

  logic [M-1:0][30:0] base_product;

  logic [RECORD_STAGES-1:0][M-1:0]            record_valid;
  logic [RECORD_STAGES-1:0][M-1:0]            record_parity;
  logic [RECORD_STAGES-1:0][M-1:0][3:0]       record_index;
  logic [RECORD_STAGES-1:0]                   record_done;
  logic [RECORD_STAGES-1:0]                   record_done_parity;
  logic [RECORD_STAGES-1:0][1:0]              record_kind;
  logic [RECORD_STAGES-1:0][TAG_WIDTH-1:0]    record_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid       <= '0;
      record_parity      <= '0;
      record_index       <= '0;
      record_done        <= '0;
      record_done_parity <= '0;
      record_kind        <= '0;
      record_tag         <= '0;
    end else begin
      record_valid[0]       <= slot_valid;
      record_parity[0]      <= slot_parity;
      record_index[0]       <= slot_index;
      record_done[0]        <= head_done;
      record_done_parity[0] <= entry_parity[0];
      record_kind[0]        <= entry_kind[0];
      record_tag[0]         <= entry_tag[0];
      for (int stage = 1; stage < RECORD_STAGES; stage++) begin
        record_valid[stage]       <= record_valid[stage-1];
        record_parity[stage]      <= record_parity[stage-1];
        record_index[stage]       <= record_index[stage-1];
        record_done[stage]        <= record_done[stage-1];
        record_done_parity[stage] <= record_done_parity[stage-1];
        record_kind[stage]        <= record_kind[stage-1];
        record_tag[stage]         <= record_tag[stage-1];
      end
    end
  end

  for (genvar s = 0; s < M; s++) begin : g_multiplier
    scu_m31_mul u_mul (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .in_a        (slot_x[s]),
      .in_b        (slot_y[s]),
      .out_product (base_product[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Assembly of base products
  // ---------------------------------------------------------------------------
  localparam int LAST = RECORD_STAGES - 1;

  // One buffer serves both products of a cycle: the next entry only starts in the
  // last cycle of the head entry, whose values are gathered before that edge.
  logic [8:0][30:0] assembly;
  logic [8:0][30:0] gathered;

  for (genvar k = 0; k < 9; k++) begin : g_index
    logic        load;
    logic [30:0] next;
    logic        load_clock;
    logic [30:0] stored;

    always_comb begin
      load = 1'b0;
      next = '0;
      for (int s = 0; s < M; s++) begin
        if (record_valid[LAST][s] && record_index[LAST][s] == 4'(k)) begin
          load = 1'b1;
          next = base_product[s];
        end
      end
    end

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= next;
      end
    end

    assign assembly[k] = stored;
  end

  // Which multiplier output completes which base product is decoded a stage early
  logic [8:0][M-1:0] live;
  logic [8:0]        buffered;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live <= '0;
    end else begin
      for (int k = 0; k < 9; k++) begin
        for (int s = 0; s < M; s++) begin
          live[k][s] <= record_valid[LAST-1][s] && record_parity[LAST-1][s] == record_done_parity[LAST-1]
                     && record_index[LAST-1][s] == 4'(k);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      buffered[k] = (live[k] == '0);
      gathered[k] = {31{buffered[k]}} & assembly[k];
      for (int s = 0; s < M; s++) begin
        gathered[k] = gathered[k] | ({31{live[k][s]}} & base_product[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recombination: limb sums in carry-save form, then one addition
  // ---------------------------------------------------------------------------
  // Negation is the complement and doubling a rotation, both modulo 2^31 - 1.
  function automatic logic [30:0] twice(input logic [30:0] x);
    return {x[29:0], x[30]};
  endfunction

  // Carry-save step modulo 2^31 - 1, with the carry out of bit 30 wrapped to bit 0
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y,
                                           input logic [30:0] z);
    logic [30:0] sum;
    logic [30:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[29:0], carry[30], sum};
  endfunction

  // Up to nine terms to two vectors in four levels; unused terms are zero
  function automatic logic [61:0] compress_nine(input logic [8:0][30:0] term);
    logic [5:0][30:0] level1;
    logic [3:0][30:0] level2;
    logic [2:0][30:0] level3;
    for (int k = 0; k < 3; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(term[3*k], term[3*k+1], term[3*k+2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  logic [3:0][8:0][30:0] limb_term;
  logic [3:0][30:0]      tower_first;
  logic [3:0][30:0]      tower_second;
  logic [3:0][30:0]      limb_first;
  logic [3:0][30:0]      limb_second;
  logic [8:0][30:0]      p;

  assign p = gathered;

  always_comb begin
    limb_term = '0;
    limb_term[0][5:0] = {~p[5], ~p[4], twice(p[3]), p[3], ~p[1], p[0]};
    limb_term[1][6:0] = {twice(p[5]), ~twice(p[4]), ~p[4], ~p[3], ~p[1], ~p[0], p[2]};
    limb_term[2][5:0] = {p[4], ~p[3], p[1], ~p[0], ~p[7], p[6]};
    limb_term[3]      = {p[4], p[3], ~p[5], p[1], p[0], ~p[2], ~p[7], ~p[6], p[8]};

    for (int limb = 0; limb < 4; limb++) begin
      {tower_second[limb], tower_first[limb]} = compress_nine(limb_term[limb]);
    end

    case (record_kind[LAST])
      KIND_EXT_EXT: begin
        limb_first  = tower_first;
        limb_second = tower_second;
      end
      KIND_BASE_EXT: begin
        limb_first  = p[3:0];
        limb_second = '0;
      end
      KIND_BASE_PAIR: begin
        limb_first  = {62'd0, p[1:0]};
        limb_second = '0;
      end
      default: begin
        limb_first  = {93'd0, p[0]};
        limb_second = '0;
      end
    endcase
  end

  logic                 sum_valid;
  logic [3:0][30:0]     sum_first;
  logic [3:0][30:0]     sum_second;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sum_valid  <= 1'b0;
      sum_first  <= '0;
      sum_second <= '0;
      sum_tag    <= '0;
    end else begin
      sum_valid  <= record_done[LAST];
      sum_first  <= limb_first;
      sum_second <= limb_second;
      sum_tag    <= record_tag[LAST];
    end
  end

  // Tag of the product that leaves in the next cycle, for decoding ahead
  assign out_next_valid = sum_valid;
  assign out_next_tag   = sum_tag;

  // End-around carry addition: only two all-ones vectors would leave 2^31 - 1
  function automatic logic [30:0] fold(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] plain;
    logic [31:0] wrapped;
    plain   = {1'b0, x} + {1'b0, y};
    wrapped = {1'b0, x} + {1'b0, y} + 32'd1;
    if ((&x) && (&y)) begin
      return '0;
    end
    return wrapped[31] ? wrapped[30:0] : plain[30:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid   <= 1'b0;
      out_product <= '0;
      out_tag     <= '0;
    end else begin
      out_valid <= sum_valid;
      out_tag   <= sum_tag;
      for (int limb = 0; limb < 4; limb++) begin
        out_product[31*limb +: 31] <= fold(sum_first[limb], sum_second[limb]);
      end
    end
  end

endmodule
