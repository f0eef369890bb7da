// ---------------------------------------------------------------------------
// scu_ingest.sv: stream merger, lane steering and input checks
// ---------------------------------------------------------------------------
module scu_ingest
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,

  // Ingest streams
  input  logic [63:0]  in_a_tdata,
  input  logic         in_a_tvalid,
  input  logic         in_a_tlast,
  output logic         in_a_tready,
  input  logic [63:0]  in_b_tdata,
  input  logic         in_b_tvalid,
  input  logic         in_b_tlast,
  output logic         in_b_tready,
  input  logic [63:0]  in_c_tdata,
  input  logic         in_c_tvalid,
  input  logic         in_c_tlast,
  output logic         in_c_tready,

  // Segment control
  input  logic         segment_start,
  input  logic [4:0]   segment_size,
  input  logic [7:0]   segment_number,
  output logic         lanes_started,
  output logic         segment_failed,
  output logic         error,
  output logic [3:0]   error_cause,

  // Down bus
  output logic         dn_valid,
  output logic [2:0]   dn_op,
  output logic [2:0]   dn_lane,
  output logic [16:0]  dn_addr,
  output logic [123:0] dn_data
);

  localparam int STREAMS = 3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SEEK,
    PHASE_WEIGHT,
    PHASE_ROW,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  // ---------------------------------------------------------------------------
  // Skid buffers
  // ---------------------------------------------------------------------------
  logic [63:0] stream_data  [STREAMS];
  logic        stream_valid [STREAMS];
  logic        stream_last  [STREAMS];
  logic        stream_ready [STREAMS];

  assign stream_data[0]  = in_a_tdata;
  assign stream_data[1]  = in_b_tdata;
  assign stream_data[2]  = in_c_tdata;
  assign stream_valid[0] = in_a_tvalid;
  assign stream_valid[1] = in_b_tvalid;
  assign stream_valid[2] = in_c_tvalid;
  assign stream_last[0]  = in_a_tlast;
  assign stream_last[1]  = in_b_tlast;
  assign stream_last[2]  = in_c_tlast;
  assign in_a_tready     = stream_ready[0];
  assign in_b_tready     = stream_ready[1];
  assign in_c_tready     = stream_ready[2];

  logic        active_q;
  logic        head_valid [STREAMS];
  logic [63:0] head_data  [STREAMS];
  logic        head_last  [STREAMS];
  logic        pop        [STREAMS];
  logic        resume     [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_buffer
    scu_skid_buffer u_buffer (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .port_rst_n (port_rst_n),
      .clear      (segment_start),
      .active     (active_q),
      .in_valid   (stream_valid[s]),
      .in_data    (stream_data[s]),
      .in_last    (stream_last[s]),
      .in_ready   (stream_ready[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s]),
      .head_last  (head_last[s]),
      .pop        (pop[s]),
      .resume     (resume[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Segment registers
  // ---------------------------------------------------------------------------
  logic [4:0]  size_q;
  logic [7:0]  number_q;
  logic [4:0]  lane_shift_q;
  logic [16:0] local_mask_q;
  logic [19:0] range_mask_q;
  logic        size_bad;

  assign size_bad = (segment_size < 5'(MIN_SIZE)) || (segment_size > 5'(MAX_SIZE));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      size_q       <= 5'd0;
      number_q     <= 8'd0;
      lane_shift_q <= 5'd0;
      local_mask_q <= 17'd0;
      range_mask_q <= 20'd0;
    end else if (segment_start) begin
      size_q       <= segment_size;
      number_q     <= segment_number;
      lane_shift_q <= segment_size - 5'd3;
      local_mask_q <= 17'((32'd1 << (segment_size - 5'd3)) - 32'd1);
      range_mask_q <= ~20'((32'd1 << segment_size) - 32'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------
  phase_t      phase_q [STREAMS];
  logic        error_q;

  logic        lock_valid_q;
  logic [1:0]  lock_stream_q;
  logic [1:0]  lock_limb_q;
  logic [1:0]  lock_table_q;
  logic [7:0]  lock_address_q;
  logic [2:0]  lock_lane_q;
  logic [92:0] lock_limbs_q;

  logic [3:0]  head_kind      [STREAMS];
  logic [19:0] head_row       [STREAMS];
  logic [1:0]  head_limb      [STREAMS];
  logic [7:0]  head_address   [STREAMS];
  logic [1:0]  head_table     [STREAMS];
  logic [2:0]  head_lane      [STREAMS];
  logic        in_rows        [STREAMS];
  logic        owns_lock      [STREAMS];
  logic        row_ready      [STREAMS];
  logic        weight_good    [STREAMS];
  logic        weight_ready   [STREAMS];
  logic        head_bad       [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_kind[s]    = head_data[s][63:60];
      head_row[s]     = head_data[s][19:0];
      head_limb[s]    = head_data[s][33:32];
      head_address[s] = head_data[s][41:34];
      head_table[s]   = head_data[s][43:42];
      head_lane[s]    = (head_data[s][43:42] == TABLE_HIGH) ? head_data[s][46:44] : 3'd0;

      in_rows[s]   = (phase_q[s] == PHASE_WEIGHT) || (phase_q[s] == PHASE_ROW);
      owns_lock[s] = lock_valid_q && (lock_stream_q == 2'(s));

      row_ready[s] = head_valid[s] && (head_kind[s] == BEAT_ROW) && !owns_lock[s];

      // Every limb of one entry names the same table, address and lane
      weight_good[s] = (head_table[s] != 2'd3)
                    && ((head_table[s] == TABLE_HIGH) ? (head_address[s] < 8'd7) : (head_address[s] != 8'd255))
                    && (head_limb[s] == (owns_lock[s] ? lock_limb_q : 2'd0))
                    && (!owns_lock[s] || (head_table[s] == lock_table_q && head_address[s] == lock_address_q && head_lane[s] == lock_lane_q))
                    && (!head_last[s] || head_limb[s] == 2'd3);

      weight_ready[s] = head_valid[s] && (head_kind[s] == BEAT_WEIGHT) && (phase_q[s] == PHASE_WEIGHT) && weight_good[s];

      head_bad[s] = in_rows[s] && head_valid[s] && !error_q && !row_ready[s] && !weight_ready[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight selection
  // ---------------------------------------------------------------------------
  // The stream is picked from the beat kinds alone, so the wide weight data
  // does not wait for the checks. A bad pick stops the segment anyway.
  logic       weight_candidate [STREAMS];
  logic       weight_present;
  logic       weight_take;
  logic [1:0] weight_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      weight_candidate[s] = head_valid[s] && (head_kind[s] == BEAT_WEIGHT) && (phase_q[s] == PHASE_WEIGHT);
    end
    weight_present = 1'b0;
    weight_stream  = 2'd0;
    if (lock_valid_q) begin
      weight_present = weight_candidate[lock_stream_q];
      weight_stream  = lock_stream_q;
    end else begin
      for (int s = STREAMS - 1; s >= 0; s--) begin
        if (weight_candidate[s]) begin
          weight_present = 1'b1;
          weight_stream  = 2'(s);
        end
      end
    end
  end

  assign weight_take = !error_q && weight_present && weight_ready[weight_stream];

  logic [63:0] weight_beat;
  logic [30:0] weight_limb;
  logic [1:0]  weight_limb_index;

  assign weight_beat = head_data[weight_stream];
  assign weight_limb = (weight_beat[30:0] == M31_P) ? 31'd0 : weight_beat[30:0];
  assign weight_limb_index = weight_beat[33:32];

  // ---------------------------------------------------------------------------
  // Row merge: compare, select and advance in one cycle
  // ---------------------------------------------------------------------------
  logic              any_bad;
  logic              any_member;
  logic              all_rows;
  logic              merge_fire;
  logic [STREAMS-1:0] member;
  logic [STREAMS-1:0] taken;
  logic              a_below_b;
  logic              a_below_c;
  logic              b_below_c;
  logic              a_equals_b;
  logic              a_equals_c;
  logic              b_equals_c;
  logic [19:0]       merge_row;

  always_comb begin
    any_bad    = 1'b0;
    any_member = 1'b0;
    all_rows   = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      member[s] = in_rows[s];
      any_bad   = any_bad | head_bad[s];
      if (in_rows[s]) begin
        any_member = 1'b1;
      end
      // A stream still seeking its header holds the merge back like any
      // other stream without a row at its head
      if (phase_q[s] != PHASE_DONE && !(in_rows[s] && row_ready[s])) begin
        all_rows = 1'b0;
      end
    end
  end

  assign merge_fire = !error_q && !any_bad && any_member && all_rows && !lock_valid_q;

  assign a_below_b  = head_row[0] < head_row[1];
  assign a_below_c  = head_row[0] < head_row[2];
  assign b_below_c  = head_row[1] < head_row[2];
  assign a_equals_b = head_row[0] == head_row[1];
  assign a_equals_c = head_row[0] == head_row[2];
  assign b_equals_c = head_row[1] == head_row[2];

  // A stream is taken when no other member holds a smaller row
  always_comb begin
    taken[0] = member[0]
            && (!member[1] || a_below_b || a_equals_b)
            && (!member[2] || a_below_c || a_equals_c);
    taken[1] = member[1]
            && (!member[0] || !a_below_b)
            && (!member[2] || b_below_c || b_equals_c);
    taken[2] = member[2]
            && (!member[0] || !a_below_c)
            && (!member[1] || !b_below_c);
  end

  always_comb begin
    merge_row = head_row[2];
    if (taken[0]) begin
      merge_row = head_row[0];
    end else if (taken[1]) begin
      merge_row = head_row[1];
    end
  end

  // Order check against each stream's previous row
  logic [19:0] previous_row_q   [STREAMS];
  logic        previous_valid_q [STREAMS];
  logic        order_bad;

  always_comb begin
    order_bad = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (taken[s] && previous_valid_q[s] && head_row[s] <= previous_row_q[s]) begin
        order_bad = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream phases and pops
  // ---------------------------------------------------------------------------
  logic header_match [STREAMS];
  logic ends_stream  [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      header_match[s] = (head_kind[s] == BEAT_HEADER) && (head_data[s][7:0] == number_q);
      pop[s]          = 1'b0;
      resume[s]       = 1'b0;
      ends_stream[s]  = 1'b0;
      case (phase_q[s])
        PHASE_SEEK: begin
          pop[s]         = head_valid[s];
          ends_stream[s] = header_match[s] && head_last[s];
          resume[s]      = pop[s] && head_last[s] && !header_match[s];
        end
        PHASE_DRAIN: begin
          pop[s]         = head_valid[s];
          ends_stream[s] = head_last[s];
        end
        PHASE_WEIGHT,
        PHASE_ROW: begin
          pop[s]         = (merge_fire && taken[s]) || (weight_take && weight_stream == 2'(s));
          ends_stream[s] = head_last[s];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!core_rst_n) begin
        phase_q[s] <= PHASE_IDLE;
      end else if (segment_start) begin
        phase_q[s] <= PHASE_SEEK;
      end else if (pop[s] && ends_stream[s]) begin
        phase_q[s] <= PHASE_DONE;
      // A seeking stream goes on to its header after an error, because
      // beats with tlast may come before it
      end else if (error_q && in_rows[s]) begin
        phase_q[s] <= PHASE_DRAIN;
      end else if (pop[s] && phase_q[s] == PHASE_SEEK && header_match[s]) begin
        phase_q[s] <= error_q ? PHASE_DRAIN : PHASE_WEIGHT;
      end else if (pop[s] && phase_q[s] == PHASE_WEIGHT && head_kind[s] == BEAT_ROW) begin
        phase_q[s] <= PHASE_ROW;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!core_rst_n) begin
        previous_row_q[s]   <= 20'd0;
        previous_valid_q[s] <= 1'b0;
      end else if (segment_start) begin
        previous_valid_q[s] <= 1'b0;
      end else if (merge_fire && taken[s]) begin
        previous_row_q[s]   <= head_row[s];
        previous_valid_q[s] <= 1'b1;
      end
    end
  end

  // Weight assembly
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || segment_start) begin
      lock_valid_q   <= 1'b0;
      lock_stream_q  <= 2'd0;
      lock_limb_q    <= 2'd0;
      lock_table_q   <= 2'd0;
      lock_address_q <= 8'd0;
      lock_lane_q    <= 3'd0;
      lock_limbs_q   <= 93'd0;
    end else begin
      if (weight_take) begin
        lock_valid_q   <= weight_limb_index != 2'd3;
        lock_stream_q  <= weight_stream;
        lock_limb_q    <= weight_limb_index + 2'd1;
        lock_table_q   <= head_table[weight_stream];
        lock_address_q <= head_address[weight_stream];
        lock_lane_q    <= head_lane[weight_stream];
      end
      if (weight_present) begin
        case (weight_limb_index)
          2'd0:    lock_limbs_q[30:0]  <= weight_limb;
          2'd1:    lock_limbs_q[61:31] <= weight_limb;
          default: lock_limbs_q[92:62] <= weight_limb;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment progress
  // ---------------------------------------------------------------------------
  logic all_done;
  logic token_sent_q;

  always_comb begin
    all_done = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (phase_q[s] != PHASE_DONE) begin
        all_done = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_q     <= 1'b0;
      token_sent_q <= 1'b0;
    end else if (segment_start) begin
      active_q     <= 1'b1;
      token_sent_q <= 1'b0;
    end else if (all_done && !token_sent_q) begin
      active_q     <= 1'b0;
      token_sent_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage register
  // ---------------------------------------------------------------------------
  logic         merge_valid_q;
  logic [2:0]   merge_op_q;
  logic [2:0]   merge_taken_q;
  logic [19:0]  merge_row_q;
  logic [123:0] merge_data_q;
  logic [9:0]   merge_address_q;
  logic [2:0]   merge_lane_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_valid_q   <= 1'b0;
      merge_op_q      <= 3'd0;
      merge_taken_q   <= 3'd0;
      merge_row_q     <= 20'd0;
      merge_data_q    <= 124'd0;
      merge_address_q <= 10'd0;
      merge_lane_q    <= 3'd0;
    end else begin
      merge_valid_q <= 1'b0;

      // Payload loads in every cycle, picked by the beat kinds alone
      merge_row_q     <= merge_row;
      merge_taken_q   <= taken;
      merge_address_q <= {head_table[weight_stream], head_address[weight_stream]};
      merge_lane_q    <= head_lane[weight_stream];
      if (weight_present) begin
        merge_data_q <= {weight_limb, lock_limbs_q};
      end else begin
        merge_data_q <= {31'd0, head_data[2][50:20], head_data[1][50:20], head_data[0][50:20]};
      end

      if (segment_start) begin
        merge_valid_q <= 1'b1;
        merge_op_q    <= DN_CLEAR;
      end else if (merge_fire) begin
        merge_valid_q <= 1'b1;
        merge_op_q    <= DN_ROW;
      end else if (weight_take && weight_limb_index == 2'd3) begin
        merge_valid_q <= 1'b1;
        merge_op_q    <= DN_WEIGHT;
      end else if (all_done && !token_sent_q) begin
        merge_valid_q <= 1'b1;
        merge_op_q    <= DN_START;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steering stage
  // ---------------------------------------------------------------------------
  logic         steer_valid_q;
  logic [2:0]   steer_op_q;
  logic [2:0]   steer_lane_q;
  logic [16:0]  steer_address_q;
  logic [123:0] steer_data_q;
  logic [19:0]  shifted_row;

  assign shifted_row = merge_row_q >> lane_shift_q;

  // A stream not taken gives 0, and p is taken as 0
  logic [30:0] union_value [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      union_value[s] = merge_data_q[31*s +: 31];
      if (!merge_taken_q[s] || union_value[s] == M31_P) begin
        union_value[s] = 31'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      steer_valid_q   <= 1'b0;
      steer_op_q      <= 3'd0;
      steer_lane_q    <= 3'd0;
      steer_address_q <= 17'd0;
      steer_data_q    <= 124'd0;
    end else begin
      steer_valid_q <= merge_valid_q;
      if (merge_valid_q) begin
        steer_op_q   <= merge_op_q;
        steer_data_q <= merge_data_q;
        case (merge_op_q)
          DN_ROW: begin
            steer_lane_q    <= shifted_row[2:0];
            steer_address_q <= merge_row_q[16:0] & local_mask_q;
            steer_data_q    <= {31'd0, union_value[2], union_value[1], union_value[0]};
          end
          DN_WEIGHT: begin
            steer_lane_q    <= merge_lane_q;
            steer_address_q <= {7'd0, merge_address_q};
          end
          default: begin
            steer_lane_q    <= 3'd0;
            steer_address_q <= {12'd0, size_q};
          end
        endcase
      end
    end
  end

  logic range_bad;

  assign range_bad = merge_valid_q && (merge_op_q == DN_ROW) && ((merge_row_q & range_mask_q) != 20'd0);

  // ---------------------------------------------------------------------------
  // Lane counts and bus register
  // ---------------------------------------------------------------------------
  logic [8:0] lane_count_q [LANES];
  logic       capacity_bad;
  logic       steer_row;

  assign steer_row    = steer_valid_q && (steer_op_q == DN_ROW);
  assign capacity_bad = steer_row && (lane_count_q[steer_lane_q] == 9'(LANE_ROWS));

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n || segment_start) begin
        lane_count_q[lane] <= 9'd0;
      end else if (steer_row && !capacity_bad && steer_lane_q == 3'(lane)) begin
        lane_count_q[lane] <= lane_count_q[lane] + 9'd1;
      end
    end
  end

  logic         bus_valid_q;
  logic [2:0]   bus_op_q;
  logic [2:0]   bus_lane_q;
  logic [16:0]  bus_address_q;
  logic [123:0] bus_data_q;
  logic         steer_start;

  assign steer_start = steer_valid_q && (steer_op_q == DN_START);

  // Nothing but CLEAR reaches the lanes once an error is known
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_valid_q   <= 1'b0;
      bus_op_q      <= 3'd0;
      bus_lane_q    <= 3'd0;
      bus_address_q <= 17'd0;
      bus_data_q    <= 124'd0;
    end else begin
      bus_valid_q <= steer_valid_q && !capacity_bad && (!error_q || steer_op_q == DN_CLEAR);
      if (steer_valid_q) begin
        bus_op_q      <= steer_op_q;
        bus_lane_q    <= steer_lane_q;
        bus_address_q <= steer_address_q;
        bus_data_q    <= steer_data_q;
      end
    end
  end

  assign dn_valid = bus_valid_q;
  assign dn_op    = bus_op_q;
  assign dn_lane  = bus_lane_q;
  assign dn_addr  = bus_address_q;
  assign dn_data  = bus_data_q;

  // ---------------------------------------------------------------------------
  // Errors and outcome
  // ---------------------------------------------------------------------------
  logic [3:0] cause_q;
  logic       started_q;
  logic       failed_q;

  // The oldest beat wins when several checks fail in one cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_q <= 1'b0;
      cause_q <= ERROR_NONE;
    end else if (segment_start) begin
      error_q <= size_bad;
      cause_q <= size_bad ? ERROR_SIZE : ERROR_NONE;
    end else if (!error_q) begin
      if (capacity_bad) begin
        error_q <= 1'b1;
        cause_q <= ERROR_CAPACITY;
      end else if (range_bad) begin
        error_q <= 1'b1;
        cause_q <= ERROR_RANGE;
      end else if (merge_fire && order_bad) begin
        error_q <= 1'b1;
        cause_q <= ERROR_ORDER;
      end else if (any_bad) begin
        error_q <= 1'b1;
        cause_q <= ERROR_KIND;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started_q <= 1'b0;
      failed_q  <= 1'b0;
    end else begin
      started_q <= steer_start && !error_q;
      failed_q  <= steer_start && error_q;
    end
  end

  assign lanes_started  = started_q;
  assign segment_failed = failed_q;
  assign error          = error_q;
  assign error_cause    = cause_q;

endmodule
