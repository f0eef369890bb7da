// ---------------------------------------------------------------------------
// scu_eval.sv: round sum evaluator with nested weight accumulation
// ---------------------------------------------------------------------------
module scu_eval #(
  parameter int TAG_WIDTH = 9,
  parameter int SETS      = 3
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 pass_start,
  input  logic                 eval_on,
  input  logic                 eval_direct,
  input  logic [4:0]           round,

  input  logic                 scan_valid,
  input  logic [123:0]         scan_a0,
  input  logic [123:0]         scan_b0,
  input  logic [123:0]         scan_c0,
  input  logic [123:0]         scan_a1,
  input  logic [123:0]         scan_b1,
  input  logic [123:0]         scan_c1,
  input  logic [15:0]          scan_eval_index,
  input  logic                 scan_middle_end,
  input  logic                 scan_high_end,
  input  logic                 scan_round_end,
  output logic                 scan_release,

  input  logic                 collect_valid,
  input  logic [123:0]         collect_a0,
  input  logic [123:0]         collect_b0,
  input  logic [123:0]         collect_c0,
  input  logic [123:0]         collect_a1,
  input  logic [123:0]         collect_b1,
  input  logic [123:0]         collect_c1,
  input  logic [15:0]          collect_eval_index,
  input  logic                 collect_middle_end,
  input  logic                 collect_high_end,
  input  logic                 collect_round_end,
  output logic                 collect_release,

  output logic                 request_valid,
  output logic [1:0]           request_kind,
  output logic [123:0]         request_a,
  output logic [123:0]         request_b,
  output logic [TAG_WIDTH-1:0] request_tag,
  input  logic                 request_grant,

  input  logic                 result_valid,
  input  logic [TAG_WIDTH-1:0] result_tag,
  input  logic [123:0]         result_product,
  input  logic                 result_next_valid,
  input  logic [TAG_WIDTH-1:0] result_next_tag,

  output logic                 low_read,
  output logic [7:0]           low_address,
  output logic [1:0]           low_slot,
  input  logic                 low_valid,
  input  logic [1:0]           low_valid_slot,
  input  logic [2:0][123:0]    low_weight,
  output logic                 middle_read,
  output logic [7:0]           middle_address,
  output logic [1:0]           middle_slot,
  input  logic                 middle_valid,
  input  logic [1:0]           middle_valid_slot,
  input  logic [3:0][123:0]    middle_weight,
  output logic                 high_read,
  output logic [7:0]           high_address,
  input  logic                 high_valid,
  input  logic [123:0]         high_weight,

  output logic                 sums_ready,
  output logic [123:0]         sum0,
  output logic [123:0]         sum2,
  input  logic                 sums_taken
);

  localparam logic [3:0] DEST_P0  = 4'd3;
  localparam logic [3:0] DEST_P2  = 4'd4;
  localparam logic [3:0] DEST_W0  = 4'd5;
  localparam logic [3:0] DEST_W2  = 4'd6;
  localparam logic [3:0] DEST_FM0 = 4'd7;
  localparam logic [3:0] DEST_FM2 = 4'd8;
  localparam logic [3:0] DEST_FH0 = 4'd9;
  localparam logic [3:0] DEST_FH2 = 4'd10;
  localparam logic [3:0] DEST_WMH = 4'd11;
  localparam logic [3:0] DEST_FE0 = 4'd12;
  localparam logic [3:0] DEST_FE2 = 4'd13;

  localparam logic [1:0] KIND_EXT_EXT   = 2'd0;
  localparam logic [1:0] KIND_BASE_EXT  = 2'd1;
  localparam logic [1:0] KIND_BASE_PAIR = 2'd3;

  function automatic logic [30:0] add31(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] sum;
    logic [31:0] over;
    sum  = {1'b0, x} + {1'b0, y};
    over = {1'b0, x} + {1'b0, y} + 32'd1;
    return over[31] ? over[30:0] : sum[30:0];
  endfunction

  function automatic logic [123:0] ext_add(input logic [123:0] x, input logic [123:0] y);
    logic [123:0] sum;
    for (int limb = 0; limb < 4; limb++) begin
      sum[31*limb +: 31] = add31(x[31*limb +: 31], y[31*limb +: 31]);
    end
    return sum;
  endfunction

  function automatic logic [123:0] ext_sub(input logic [123:0] x, input logic [123:0] y);
    logic [123:0] difference;
    for (int limb = 0; limb < 4; limb++) begin
      difference[31*limb +: 31] = add31(x[31*limb +: 31], ~y[31*limb +: 31]);
    end
    return difference;
  endfunction

  // Twice x minus y, the value at 2 of the line through y and x
  function automatic logic [123:0] extend(input logic [123:0] x, input logic [123:0] y);
    logic [123:0] doubled;
    for (int limb = 0; limb < 4; limb++) begin
      doubled[31*limb +: 31] = {x[31*limb +: 30], x[31*limb + 30]};
    end
    return ext_sub(doubled, y);
  endfunction

  // ---------------------------------------------------------------------------
  // Weight addresses
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] heap_address(input int lowest, input int width,
                                              input logic [4:0] round_number,
                                              input logic [15:0] index);
    int level;
    int shift;
    logic [15:0] part;
    level = int'(round_number) + 1 - lowest;
    if (level < 0) begin
      level = 0;
    end
    if (level > width) begin
      level = width;
    end
    shift = lowest + level - int'(round_number) - 1;
    if (shift < 0) begin
      shift = 0;
    end
    part = (index >> shift) & ((16'd1 << (width - level)) - 16'd1);
    return 8'((1 << (width + 1)) - (1 << (width + 1 - level))) + part[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Group source
  // ---------------------------------------------------------------------------
  logic         source_valid;
  logic [123:0] source_a0;
  logic [123:0] source_b0;
  logic [123:0] source_c0;
  logic [123:0] source_a1;
  logic [123:0] source_b1;
  logic [123:0] source_c1;
  logic [15:0]  source_index;
  logic [2:0]   source_flags;

  // First-round values are base values, so only limb 0 is chosen between the scanner
  // and the collector. The collector holds zeros in that round.
  function automatic logic [123:0] choose(input logic direct, input logic [123:0] scanned,
                                          input logic [123:0] collected);
    return {collected[123:31], direct ? scanned[30:0] : collected[30:0]};
  endfunction

  assign source_valid = eval_direct ? scan_valid : collect_valid;
  assign source_a0    = choose(eval_direct, scan_a0, collect_a0);
  assign source_b0    = choose(eval_direct, scan_b0, collect_b0);
  assign source_c0    = choose(eval_direct, scan_c0, collect_c0);
  assign source_a1    = choose(eval_direct, scan_a1, collect_a1);
  assign source_b1    = choose(eval_direct, scan_b1, collect_b1);
  assign source_c1    = choose(eval_direct, scan_c1, collect_c1);
  assign source_index = eval_direct ? scan_eval_index : collect_eval_index;
  assign source_flags = eval_direct ? {scan_middle_end, scan_high_end, scan_round_end}
                                    : {collect_middle_end, collect_high_end, collect_round_end};

  // ---------------------------------------------------------------------------
  // Table products: c values wait in the buffer and become g = P - c
  // ---------------------------------------------------------------------------
  // Each group context holds the two values of one group, at 0 and at 2
  localparam int CONTEXTS = 3;

  function automatic logic [1:0] next_context(input logic [1:0] pointer);
    return (pointer == 2'(CONTEXTS - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  logic [CONTEXTS-1:0][1:0][123:0] slot_value;
  logic [CONTEXTS-1:0][1:0]        slot_converted;
  logic [1:0]              convert_context;
  logic                    convert_phase;
  logic                    product_phase;
  logic                    product_last;

  logic [CONTEXTS-1:0][15:0] context_index;
  logic [CONTEXTS-1:0][2:0]  context_flags;
  logic [1:0]              context_push_pointer;
  logic [1:0]              context_pop_pointer;
  logic [2:0]              context_count;

  logic         product_ready;
  logic [123:0] product_a;
  logic [123:0] product_b;
  logic [123:0] product_c;

  // Values at 2 are registered from the group a cycle after it appears, which keeps
  // the subtraction off the issue path. The product that needs them comes second.
  logic [123:0] extended_a;
  logic [123:0] extended_b;
  logic [123:0] extended_c;
  logic         extended_ready;
  logic         extended_clock;
  logic         group_release;

  scu_clock_gate u_gate_extended (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (source_valid),
    .test_enable (scan_en),
    .gated_clk   (extended_clock)
  );

  always_ff @(posedge extended_clock) begin
    if (!core_rst_n) begin
      extended_a <= '0;
      extended_b <= '0;
      extended_c <= '0;
    end else begin
      extended_a <= extend(source_a1, source_a0);
      extended_b <= extend(source_b1, source_b0);
      extended_c <= extend(source_c1, source_c0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      extended_ready <= 1'b0;
    end else begin
      extended_ready <= source_valid && !group_release;
    end
  end

  // In the first round both table products of a group are base products and go
  // as one pair product, with the value at 2 in limb 1.
  assign product_ready = eval_on && source_valid
                      && (product_phase || (context_count < 3'(CONTEXTS)))
                      && (extended_ready || !product_last);
  assign product_last  = product_phase || eval_direct;

  always_comb begin
    if (eval_direct) begin
      product_a = {62'd0, extended_a[30:0], source_a0[30:0]};
      product_b = {62'd0, extended_b[30:0], source_b0[30:0]};
      product_c = {62'd0, extended_c[30:0], source_c0[30:0]};
    end else if (product_phase) begin
      product_a = extended_a;
      product_b = extended_b;
      product_c = extended_c;
    end else begin
      product_a = source_a0;
      product_b = source_b0;
      product_c = source_c0;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight products and flushes
  // ---------------------------------------------------------------------------
  // Inner sums rotate through two or three sets, one per middle block, so the
  // weight products of later blocks go on while the flush of a block waits for its
  // last values. Flushes leave the sets in block order. Middle weight registers 0
  // to SETS-1 belong to the sets, register 3 to the end weight.

  function automatic logic [1:0] next_set(input logic [1:0] set);
    return (set == 2'(SETS - 1)) ? 2'd0 : set + 2'd1;
  endfunction

  logic         weight_phase;
  logic [CONTEXTS-1:0] low_loaded;
  logic [3:0]   middle_loaded;
  logic         high_loaded;
  logic [1:0]   block_set;
  logic [1:0]   flush_set;
  logic [SETS-1:0] closing;
  logic         middle_closing;
  logic [SETS-1:0][15:0] flush_index;

  logic [SETS-1:0][123:0] inner0, inner2;
  logic [123:0] middle0, middle2, outer0, outer2;
  logic [SETS-1:0] inner0_full, inner2_full;
  logic         middle0_full, middle2_full;
  logic [SETS-1:0][1:0] inner0_flags, inner2_flags;
  logic         middle0_flags, middle2_flags;
  logic         done0, done2;

  // End of round: the middle and high weights of the last block are multiplied
  // ahead, so the last inner sums reach the outer sums in one product when the
  // middle sums of that high block are empty.
  typedef enum logic [2:0] {
    END_IDLE, END_WAIT, END_READ, END_ISSUE, END_PENDING, END_READY
  } end_state_t;

  end_state_t   end_state;
  logic [15:0]  end_index;
  logic [123:0] end_weight;
  logic         end_busy;
  logic         end_block0;
  logic         end_block2;
  logic         middle_used;
  logic         end_read;
  logic         end_weight_ready;
  logic         flush_end0_ready;
  logic         flush_end2_ready;
  logic         normal_middle_read;
  logic         normal_high_read;

  logic         weight_ready;
  logic         flush_middle0_ready;
  logic         flush_middle2_ready;
  logic         flush_high0_ready;
  logic         flush_high2_ready;

  logic         weight_slot;
  logic [2:0]   head_flags;

  assign head_flags = context_flags[context_pop_pointer];

  assign weight_slot         = weight_phase && !eval_direct;
  assign end_busy            = (end_state == END_READ) || (end_state == END_ISSUE);
  assign weight_ready        = (context_count != 3'd0) && slot_converted[context_pop_pointer][weight_slot]
                            && low_loaded[context_pop_pointer] && !closing[block_set];
  // The last block goes straight to the outer sums when its high block has no
  // middle sums. A flush waits for the weight read that the last product of its
  // block started, because a value at 0 can return before the value at 2 of its
  // group is issued.
  assign end_block0          = inner0_flags[flush_set][1] && !middle_used;
  assign end_block2          = inner2_flags[flush_set][1] && !middle_used;
  assign flush_middle0_ready = inner0_full[flush_set] && closing[flush_set] && !end_block0
                            && middle_loaded[flush_set] && !middle_closing;
  assign flush_middle2_ready = inner2_full[flush_set] && closing[flush_set] && !end_block2
                            && middle_loaded[flush_set] && !middle_closing && !inner0_full[flush_set]
                            && !(inner2_flags[flush_set][0] && end_busy);
  // The end products wait for the high flush of the block before, whose results
  // must reach the outer sums first.
  assign flush_end0_ready    = inner0_full[flush_set] && closing[flush_set] && end_block0
                            && (end_state == END_READY) && !middle_closing;
  assign flush_end2_ready    = inner2_full[flush_set] && closing[flush_set] && end_block2
                            && (end_state == END_READY) && !middle_closing && !inner0_full[flush_set];
  assign end_weight_ready    = end_state == END_ISSUE;
  assign flush_high0_ready   = middle0_full && middle_closing && high_loaded;
  assign flush_high2_ready   = middle2_full && middle_closing && high_loaded;

  // Flushes come first, because they free the sums that later products need. Table
  // products go ahead of weight products, so that all contexts stay in use.
  typedef enum logic [3:0] {
    PICK_NONE, PICK_END_WEIGHT, PICK_HIGH0, PICK_HIGH2, PICK_END0, PICK_END2, PICK_MIDDLE0,
    PICK_MIDDLE2, PICK_WEIGHT, PICK_PRODUCT
  } pick_t;

  pick_t pick;

  always_comb begin
    if (end_weight_ready) begin
      pick = PICK_END_WEIGHT;
    end else if (flush_high0_ready) begin
      pick = PICK_HIGH0;
    end else if (flush_high2_ready) begin
      pick = PICK_HIGH2;
    end else if (flush_end0_ready) begin
      pick = PICK_END0;
    end else if (flush_end2_ready) begin
      pick = PICK_END2;
    end else if (flush_middle0_ready) begin
      pick = PICK_MIDDLE0;
    end else if (flush_middle2_ready) begin
      pick = PICK_MIDDLE2;
    end else if (product_ready) begin
      pick = PICK_PRODUCT;
    end else if (weight_ready) begin
      pick = PICK_WEIGHT;
    end else begin
      pick = PICK_NONE;
    end
  end

  always_comb begin
    request_valid = pick != PICK_NONE;
    request_kind  = KIND_EXT_EXT;
    request_a     = '0;
    request_b     = '0;
    request_tag   = '0;
    case (pick)
      PICK_END_WEIGHT: begin
        request_a   = middle_weight[3];
        request_b   = high_weight;
        request_tag = TAG_WIDTH'(DEST_WMH);
      end
      PICK_END0: begin
        request_a   = inner0[flush_set];
        request_b   = end_weight;
        request_tag = TAG_WIDTH'({3'b111, DEST_FE0});
      end
      PICK_END2: begin
        request_a   = inner2[flush_set];
        request_b   = end_weight;
        request_tag = TAG_WIDTH'({3'b111, DEST_FE2});
      end
      PICK_HIGH0: begin
        request_a   = middle0;
        request_b   = high_weight;
        request_tag = TAG_WIDTH'({middle0_flags, 2'b11, DEST_FH0});
      end
      PICK_HIGH2: begin
        request_a   = middle2;
        request_b   = high_weight;
        request_tag = TAG_WIDTH'({middle2_flags, 2'b11, DEST_FH2});
      end
      PICK_MIDDLE0: begin
        request_a   = inner0[flush_set];
        request_b   = middle_weight[flush_set];
        request_tag = TAG_WIDTH'({inner0_flags[flush_set], 1'b1, DEST_FM0});
      end
      PICK_MIDDLE2: begin
        request_a   = inner2[flush_set];
        request_b   = middle_weight[flush_set];
        request_tag = TAG_WIDTH'({inner2_flags[flush_set], 1'b1, DEST_FM2});
      end
      PICK_WEIGHT: begin
        request_kind = eval_direct ? KIND_BASE_EXT : KIND_EXT_EXT;
        if (eval_direct && weight_phase) begin
          request_a = {93'd0, slot_value[context_pop_pointer][0][61:31]};
        end else begin
          request_a = slot_value[context_pop_pointer][weight_slot];
        end
        request_b    = low_weight[context_pop_pointer];
        request_tag  = TAG_WIDTH'({block_set, head_flags[0], head_flags[1], head_flags[2],
                                   weight_phase ? DEST_W2 : DEST_W0});
      end
      PICK_PRODUCT: begin
        request_kind = eval_direct ? KIND_BASE_PAIR : KIND_EXT_EXT;
        request_a    = product_a;
        request_b    = product_b;
        request_tag  = TAG_WIDTH'(product_phase ? DEST_P2 : DEST_P0);
      end
      default: begin
        request_valid = 1'b0;
      end
    endcase
  end

  logic grant_product;
  logic grant_weight;
  logic grant_weight_last;
  logic grant_middle0;
  logic grant_middle2;
  logic grant_high0;
  logic grant_high2;
  logic grant_end0;
  logic grant_end2;
  logic grant_end_weight;

  assign grant_product     = request_grant && (pick == PICK_PRODUCT);
  assign grant_weight      = request_grant && (pick == PICK_WEIGHT);
  assign grant_weight_last = grant_weight && weight_phase;
  assign grant_middle0     = request_grant && (pick == PICK_MIDDLE0);
  assign grant_middle2     = request_grant && (pick == PICK_MIDDLE2);
  assign grant_high0       = request_grant && (pick == PICK_HIGH0);
  assign grant_high2       = request_grant && (pick == PICK_HIGH2);
  assign grant_end0        = request_grant && (pick == PICK_END0);
  assign grant_end2        = request_grant && (pick == PICK_END2);
  assign grant_end_weight  = request_grant && (pick == PICK_END_WEIGHT);

  assign group_release   = grant_product && product_last;
  assign scan_release    = group_release && eval_direct;
  assign collect_release = group_release && !eval_direct;

  // ---------------------------------------------------------------------------
  // Weight reads
  // ---------------------------------------------------------------------------
  // The low weight of a group is read as its context is pushed, into its own register
  assign low_read       = grant_product && !product_phase;
  assign low_address    = heap_address(2, 7, round, source_index);
  assign low_slot       = context_push_pointer;
  assign normal_middle_read = grant_weight_last && head_flags[2];
  assign normal_high_read   = grant_middle2 && inner2_flags[flush_set][0];
  assign end_read           = (end_state == END_WAIT) && !middle_closing
                           && !normal_middle_read && !normal_high_read;

  assign middle_read    = normal_middle_read || end_read;
  assign middle_slot    = end_read ? 2'd3 : block_set;
  assign high_read      = normal_high_read || end_read;

  // Both addresses are formed before the select, because end_read follows the grant
  assign middle_address = end_read ? heap_address(9, 7, round, end_index)
                                   : heap_address(9, 7, round, context_index[context_pop_pointer]);
  assign high_address   = end_read ? heap_address(16, 2, round, end_index)
                                   : heap_address(16, 2, round, flush_index[flush_set]);

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic [3:0] result_destination;
  logic       result_middle_end;
  logic       result_high_end;
  logic       result_round_end;
  logic [1:0] result_set;

  assign result_destination = result_tag[3:0];
  assign result_middle_end  = result_tag[4];
  assign result_high_end    = result_tag[5];
  assign result_round_end   = result_tag[6];
  assign result_set         = result_tag[8:7];

  // One adder serves every result: a product arrives at most once a cycle. Its
  // operand is picked by flags decoded from the tag a cycle ahead.
  logic [123:0] addend;
  logic [123:0] result_sum;
  logic [10:0]  addend_pick;
  logic [CONTEXTS-1:0][1:0] slot_pick;
  logic [1:0]   convert_context_next;
  logic         convert_phase_next;
  logic [3:0]   next_destination;

  assign next_destination = result_next_tag[3:0];

  logic [10:0]              pick_next;
  logic [CONTEXTS-1:0][1:0] slot_pick_next;
  logic [123:0]             addend_next;

  always_comb begin
    pick_next    = '0;
    pick_next[0] = result_next_valid && (next_destination == DEST_P0 || next_destination == DEST_P2);
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int h = 0; h < 2; h++) begin
        slot_pick_next[c][h] = pick_next[0] && convert_context_next == 2'(c) && convert_phase_next == 1'(h);
      end
    end
    for (int set = 0; set < SETS; set++) begin
      pick_next[1+set] = result_next_valid && next_destination == DEST_W0 && result_next_tag[8:7] == 2'(set);
      pick_next[4+set] = result_next_valid && next_destination == DEST_W2 && result_next_tag[8:7] == 2'(set);
    end
    pick_next[7]  = result_next_valid && next_destination == DEST_FM0;
    pick_next[8]  = result_next_valid && next_destination == DEST_FM2;
    pick_next[9]  = result_next_valid && (next_destination == DEST_FH0 || next_destination == DEST_FE0);
    pick_next[10] = result_next_valid && (next_destination == DEST_FH2 || next_destination == DEST_FE2);
  end

  // Slot the next table product converts, once this cycle's result is taken
  always_comb begin
    convert_context_next = convert_context;
    convert_phase_next   = convert_phase;
    if (addend_pick[0]) begin
      convert_phase_next = !convert_phase && !eval_direct;
      if (convert_phase || eval_direct) begin
        convert_context_next = next_context(convert_context);
      end
    end
  end

  // The addend of the next result is registered a cycle ahead. When this cycle's
  // result goes to the same sum, that sum is not yet written, so it is taken from
  // the adder instead.
  always_comb begin
    addend_next = {124{1'b0}};
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int h = 0; h < 2; h++) begin
        addend_next = addend_next | ({124{slot_pick_next[c][h]}} & ~slot_value[c][h]);
      end
    end
    for (int set = 0; set < SETS; set++) begin
      addend_next = addend_next
                  | ({124{pick_next[1+set]}} & inner0[set])
                  | ({124{pick_next[4+set]}} & inner2[set]);
    end
    addend_next = addend_next
                | ({124{pick_next[7]}} & middle0)
                | ({124{pick_next[8]}} & middle2)
                | ({124{pick_next[9]}} & outer0)
                | ({124{pick_next[10]}} & outer2);
    if ((pick_next[10:1] & addend_pick[10:1]) != '0) begin
      addend_next = result_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      addend_pick <= '0;
      slot_pick   <= '0;
      addend      <= '0;
    end else begin
      addend_pick <= pick_next;
      slot_pick   <= slot_pick_next;
      addend      <= addend_next;
    end
  end

  assign result_sum = ext_add(result_product, addend);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      slot_converted       <= '0;
      convert_context      <= '0;
      convert_phase        <= 1'b0;
      product_phase        <= 1'b0;
      context_index        <= '0;
      context_flags        <= '0;
      context_push_pointer <= '0;
      context_pop_pointer  <= '0;
      context_count        <= '0;
      weight_phase         <= 1'b0;
      low_loaded           <= '0;
      middle_loaded        <= '0;
      high_loaded          <= 1'b0;
      block_set            <= '0;
      flush_set            <= '0;
      closing              <= '0;
      middle_closing       <= 1'b0;
      flush_index          <= '0;
      inner0_full          <= '0;
      inner2_full          <= '0;
      middle0_full         <= 1'b0;
      middle2_full         <= 1'b0;
      inner0_flags         <= '0;
      inner2_flags         <= '0;
      middle0_flags        <= 1'b0;
      middle2_flags        <= 1'b0;
      end_state            <= END_IDLE;
      end_index            <= '0;
      middle_used          <= 1'b0;
    end else begin
      // end weight
      case (end_state)
        END_IDLE: begin
          if (grant_product && !product_phase && source_flags[0]) begin
            end_state <= END_WAIT;
            end_index <= source_index;
          end
        end
        END_WAIT: begin
          if (end_read) begin
            end_state <= END_READ;
          end
        end
        END_READ: begin
          if (middle_loaded[3] && high_loaded) begin
            end_state <= END_ISSUE;
          end
        end
        END_ISSUE: begin
          if (grant_end_weight) begin
            end_state <= END_PENDING;
          end
        end
        END_PENDING: begin
          if (result_valid && result_destination == DEST_WMH) begin
            end_state  <= END_READY;
          end
        end
        default: begin
        end
      endcase

      // table products
      if (grant_product) begin
        product_phase <= !product_last;
        if (!product_phase) begin
          context_index[context_push_pointer] <= source_index;
          context_flags[context_push_pointer] <= source_flags;
        end
        if (product_last) begin
          context_push_pointer <= next_context(context_push_pointer);
        end
      end

      if (result_valid && (result_destination == DEST_P0 || result_destination == DEST_P2)) begin
        slot_converted[convert_context][convert_phase] <= 1'b1;
        convert_phase <= !convert_phase && !eval_direct;
        if (convert_phase || eval_direct) begin
          convert_context <= next_context(convert_context);
        end
      end

      context_count <= context_count + 3'(grant_product && !product_phase) - 3'(grant_weight_last);

      // weight products
      if (grant_weight) begin
        weight_phase <= !weight_phase;
      end
      if (grant_weight_last) begin
        context_pop_pointer <= next_context(context_pop_pointer);
        low_loaded[context_pop_pointer] <= 1'b0;
        slot_converted[context_pop_pointer] <= 2'b00;
        if (head_flags[2]) begin
          closing[block_set]     <= 1'b1;
          flush_index[block_set] <= context_index[context_pop_pointer];
          block_set              <= next_set(block_set);
        end
      end

      if (middle_read) begin
        middle_loaded[middle_slot] <= 1'b0;
      end
      if (high_read) begin
        high_loaded <= 1'b0;
      end

      if (low_valid) begin
        low_loaded[low_valid_slot] <= 1'b1;
      end
      if (middle_valid) begin
        middle_loaded[middle_valid_slot] <= 1'b1;
      end
      if (high_valid) begin
        high_loaded <= 1'b1;
      end

      // flush issue
      if (grant_middle0) begin
        inner0_full[flush_set] <= 1'b0;
        if (!inner0_flags[flush_set][0]) begin
          middle_used <= 1'b1;
        end
      end
      if (grant_end0) begin
        inner0_full[flush_set] <= 1'b0;
      end
      if (grant_end2) begin
        inner2_full[flush_set] <= 1'b0;
        closing[flush_set]     <= 1'b0;
        flush_set              <= next_set(flush_set);
      end
      if (grant_middle2) begin
        inner2_full[flush_set] <= 1'b0;
        closing[flush_set]     <= 1'b0;
        flush_set              <= next_set(flush_set);
        if (inner2_flags[flush_set][0]) begin
          middle_closing <= 1'b1;
        end
      end
      if (grant_high0) begin
        middle0_full <= 1'b0;
      end
      if (grant_high2) begin
        middle2_full   <= 1'b0;
        middle_closing <= 1'b0;
        middle_used    <= 1'b0;
      end

      // accumulation
      if (result_valid) begin
        case (result_destination)
          DEST_W0: begin
            if (result_middle_end) begin
              inner0_full[result_set]  <= 1'b1;
              inner0_flags[result_set] <= {result_round_end, result_high_end};
            end
          end
          DEST_W2: begin
            if (result_middle_end) begin
              inner2_full[result_set]  <= 1'b1;
              inner2_flags[result_set] <= {result_round_end, result_high_end};
            end
          end
          DEST_FM0: begin
            if (result_high_end) begin
              middle0_full  <= 1'b1;
              middle0_flags <= result_round_end;
            end
          end
          DEST_FM2: begin
            if (result_high_end) begin
              middle2_full  <= 1'b1;
              middle2_flags <= result_round_end;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wide registers behind clock gates
  // ---------------------------------------------------------------------------
  // Each loads the shared sum, a table value or zero, and holds otherwise.
  localparam int WIDE  = 2 * CONTEXTS + 2 * SETS + 5;
  localparam int INNER = 2 * CONTEXTS;
  localparam int OTHER = 2 * CONTEXTS + 2 * SETS;

  logic [WIDE-1:0]        wide_load;
  logic [WIDE-1:0][123:0] wide_next;
  logic [WIDE-1:0][123:0] wide_value;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int h = 0; h < 2; h++) begin
        wide_load[2*c+h] = (grant_product && context_push_pointer == 2'(c) && product_phase == 1'(h))
                        || slot_pick[c][h];
        wide_next[2*c+h] = slot_pick[c][h] ? result_sum : product_c;
      end
    end
    // inner sums: value at 0 of every set, then value at 2 of every set
    for (int set = 0; set < SETS; set++) begin
      wide_load[INNER+set]      = ((grant_middle0 || grant_end0) && flush_set == 2'(set))
                               || addend_pick[1+set];
      wide_next[INNER+set]      = addend_pick[1+set] ? result_sum : '0;
      wide_load[INNER+SETS+set] = ((grant_middle2 || grant_end2) && flush_set == 2'(set))
                               || addend_pick[4+set];
      wide_next[INNER+SETS+set] = addend_pick[4+set] ? result_sum : '0;
    end
    wide_load[OTHER]   = grant_high0 || addend_pick[7];
    wide_next[OTHER]   = grant_high0 ? '0 : result_sum;
    wide_load[OTHER+1] = grant_high2 || addend_pick[8];
    wide_next[OTHER+1] = grant_high2 ? '0 : result_sum;
    wide_load[OTHER+2] = sums_taken || addend_pick[9];
    wide_next[OTHER+2] = sums_taken ? '0 : result_sum;
    wide_load[OTHER+3] = sums_taken || addend_pick[10];
    wide_next[OTHER+3] = sums_taken ? '0 : result_sum;
    wide_load[OTHER+4] = result_valid && result_destination == DEST_WMH;
    wide_next[OTHER+4] = result_product;
  end

  for (genvar w = 0; w < WIDE; w++) begin : g_wide
    logic         load_clock;
    logic [123:0] stored;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (wide_load[w]),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= wide_next[w];
      end
    end

    assign wide_value[w] = stored;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot
    assign slot_value[c] = {wide_value[2*c+1], wide_value[2*c]};
  end

  for (genvar set = 0; set < SETS; set++) begin : g_inner
    assign inner0[set] = wide_value[INNER+set];
    assign inner2[set] = wide_value[INNER+SETS+set];
  end

  assign middle0    = wide_value[OTHER];
  assign middle2    = wide_value[OTHER+1];
  assign outer0     = wide_value[OTHER+2];
  assign outer2     = wide_value[OTHER+3];
  assign end_weight = wide_value[OTHER+4];

  // Round sums stay through the start of the next pass until the beat takes them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || sums_taken) begin
      done0 <= 1'b0;
      done2 <= 1'b0;
    end else if (result_valid) begin
      if (result_destination == DEST_FH0 || result_destination == DEST_FE0) begin
        done0 <= result_round_end;
      end
      if (result_destination == DEST_FH2 || result_destination == DEST_FE2) begin
        done2 <= result_round_end;
      end
    end
  end

  assign sums_ready = done0 && done2;
  assign sum0       = outer0;
  assign sum2       = outer2;

endmodule
