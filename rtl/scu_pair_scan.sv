// ---------------------------------------------------------------------------
// scu_pair_scan.sv: list walker forming pair groups
// ---------------------------------------------------------------------------
module scu_pair_scan (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         pass_start,
  input  logic         running,
  input  logic [8:0]   list_count,
  input  logic         eval_direct,
  input  logic [4:0]   round,

  output logic         row_read,
  output logic [7:0]   row_read_address,
  input  logic         row_data_valid,
  input  logic [16:0]  row_data,

  input  logic         scan_en,
  output logic         value_read,
  output logic [7:0]   value_read_address,
  input  logic [123:0] value_a,
  input  logic [123:0] value_b,
  input  logic [123:0] value_c,

  output logic         group_valid,
  output logic [123:0] group_a0,
  output logic [123:0] group_b0,
  output logic [123:0] group_c0,
  output logic [123:0] group_a1,
  output logic [123:0] group_b1,
  output logic [123:0] group_c1,
  output logic [15:0]  group_index,
  output logic [15:0]  group_eval_index,
  output logic         group_first,
  output logic         group_last,
  output logic         group_middle_end,
  output logic         group_high_end,
  output logic         group_round_end,
  input  logic         group_release
);

  localparam int WINDOW = 6;

  // ---------------------------------------------------------------------------
  // Row window
  // ---------------------------------------------------------------------------
  logic [WINDOW-1:0][16:0] window;
  logic [2:0]              window_count;
  logic [2:0]              rows_in_flight;
  logic [8:0]              row_address;
  logic                    rows_arrived;
  logic [1:0]              pop_count;

  assign row_read         = running && (row_address < list_count)
                         && ({1'b0, window_count} + {1'b0, rows_in_flight} < 4'(WINDOW));
  assign row_read_address = row_address[7:0];
  assign rows_arrived     = (row_address == list_count) && (rows_in_flight == 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      row_address    <= '0;
      rows_in_flight <= '0;
    end else begin
      if (row_read) begin
        row_address <= row_address + 9'd1;
      end
      rows_in_flight <= rows_in_flight + 3'(row_read) - 3'(row_data_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      window       <= '0;
      window_count <= '0;
    end else begin
      logic [WINDOW-1:0][16:0] shifted;
      logic [2:0]              remaining;
      shifted   = window;
      remaining = window_count - 3'(pop_count);
      for (int k = 0; k < WINDOW; k++) begin
        if (pop_count == 2'd1 && k + 1 < WINDOW) begin
          shifted[k] = window[k + 1];
        end
        if (pop_count == 2'd2 && k + 2 < WINDOW) begin
          shifted[k] = window[k + 2];
        end
      end
      if (row_data_valid) begin
        for (int k = 0; k < WINDOW; k++) begin
          if (3'(k) == remaining) begin
            shifted[k] = row_data;
          end
        end
      end
      window       <= shifted;
      window_count <= remaining + 3'(row_data_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Group decision
  // ---------------------------------------------------------------------------
  logic        slot_free;
  logic        pair;
  logic        decidable;
  logic        decide;
  logic [1:0]  size;
  logic        next_exists;
  logic [16:0] next_row;
  logic [15:0] eval_index;
  logic [15:0] next_eval_index;
  logic [4:0]  low_bits;
  logic [4:0]  high_start;
  logic        last_in_eval;
  logic        have_previous;
  logic [15:0] previous_eval_index;
  logic [1:0]  reads_to_issue;

  assign pair      = !window[0][0] && (window_count >= 3'd2) && (window[1] == window[0] + 17'd1);
  assign decidable = (window_count != 3'd0)
                  && ((window_count >= 3'd3) || rows_arrived || ((window_count == 3'd2) && !pair));
  assign decide    = running && slot_free && (reads_to_issue == 2'd0) && decidable;
  assign size      = pair ? 2'd2 : 2'd1;
  assign pop_count = decide ? size : 2'd0;

  assign next_exists = {1'b0, window_count} > {2'd0, size};
  assign next_row    = pair ? window[2] : window[1];

  assign eval_index      = eval_direct ? window[0][16:1] : {1'b0, window[0][16:2]};
  assign next_eval_index = eval_direct ? next_row[16:1] : {1'b0, next_row[16:2]};

  // Pair index bits served by the low table, and the first bit of the high table
  assign low_bits   = (round < 5'd8) ? 5'd8 - round : 5'd0;
  assign high_start = (round < 5'd15) ? 5'd15 - round : 5'd0;

  assign last_in_eval = eval_direct || !next_exists || (next_eval_index != eval_index);

  // ---------------------------------------------------------------------------
  // Value reads
  // ---------------------------------------------------------------------------
  // Two group slots, each with a position for the even and the odd entry. The
  // read pipeline carries the slot and position of every read.
  logic [8:0]  value_address;
  logic        fill_slot;
  logic        head_slot;
  logic [1:0]  slot_valid;
  logic [1:0]  slot_filling;
  logic [1:0][1:0] slot_present;
  logic [1:0][1:0] slot_remaining;
  logic        read_slot;
  logic [1:0]  read_position;
  logic        read_slot_now;
  logic        read_position_now;
  logic [1:0]  read_valid_delay;
  logic [1:0]  read_slot_delay;
  logic [1:0]  read_position_delay;

  // A slot can be decided again in the cycle it is released, and the first read of a
  // group issues in the cycle it is decided.
  assign slot_free          = !slot_filling[fill_slot]
                           && (!slot_valid[fill_slot] || (group_release && head_slot == fill_slot));
  assign value_read         = decide || (reads_to_issue != 2'd0);
  assign value_read_address = value_address[7:0];
  assign read_slot_now      = decide ? fill_slot : read_slot;
  assign read_position_now  = decide ? window[0][0] : read_position[0];

  logic [1:0][15:0] slot_index;
  logic [1:0][15:0] slot_eval_index;
  logic [1:0][4:0]  slot_flags;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      value_address       <= '0;
      reads_to_issue      <= '0;
      read_slot           <= 1'b0;
      read_position       <= '0;
      read_valid_delay    <= '0;
      read_slot_delay     <= '0;
      read_position_delay <= '0;
      fill_slot           <= 1'b0;
      head_slot           <= 1'b0;
      slot_valid          <= '0;
      slot_filling        <= '0;
      slot_present        <= '0;
      slot_remaining      <= '0;
      slot_index          <= '0;
      slot_eval_index     <= '0;
      slot_flags          <= '0;
      have_previous       <= 1'b0;
      previous_eval_index <= '0;
    end else begin
      read_valid_delay    <= {read_valid_delay[0], value_read};
      read_slot_delay     <= {read_slot_delay[0], read_slot_now};
      read_position_delay <= {read_position_delay[0], read_position_now};

      if (value_read) begin
        value_address <= value_address + 9'd1;
      end

      if (decide) begin
        reads_to_issue                <= size - 2'd1;
        read_slot                     <= fill_slot;
        read_position                 <= {1'b0, window[1][0]};
        fill_slot                     <= !fill_slot;
        slot_filling[fill_slot]       <= 1'b1;
        slot_remaining[fill_slot]     <= size;
        slot_present[fill_slot]       <= pair ? 2'b11 : (window[0][0] ? 2'b10 : 2'b01);
        slot_index[fill_slot]         <= window[0][16:1];
        slot_eval_index[fill_slot]    <= eval_index;
        slot_flags[fill_slot]         <= {eval_direct || !have_previous || (previous_eval_index != eval_index),
                                          last_in_eval,
                                          last_in_eval && (!next_exists
                                            || ((next_eval_index >> low_bits) != (eval_index >> low_bits))),
                                          last_in_eval && (!next_exists
                                            || ((next_eval_index >> high_start) != (eval_index >> high_start))),
                                          !next_exists};
        have_previous                 <= 1'b1;
        previous_eval_index           <= eval_index;
      end

      if (read_valid_delay[1]) begin
        slot_remaining[read_slot_delay[1]] <= slot_remaining[read_slot_delay[1]] - 2'd1;
        if (slot_remaining[read_slot_delay[1]] == 2'd1) begin
          slot_filling[read_slot_delay[1]] <= 1'b0;
          slot_valid[read_slot_delay[1]]   <= 1'b1;
        end
      end

      if (!decide && reads_to_issue != 2'd0) begin
        reads_to_issue <= reads_to_issue - 2'd1;
        read_position  <= {1'b0, read_position[1]};
      end

      if (group_release) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot             <= !head_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group slots, loaded straight from the bank multiplexer
  // ---------------------------------------------------------------------------
  logic [1:0][1:0][2:0][123:0] slot_value;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar position = 0; position < 2; position++) begin : g_position
      logic              load_clock;
      logic [2:0][123:0] stored;

      scu_clock_gate u_gate (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable      (read_valid_delay[1] && read_slot_delay[1] == 1'(slot)
                      && read_position_delay[1] == 1'(position)),
        .test_enable (scan_en),
        .gated_clk   (load_clock)
      );

      always_ff @(posedge load_clock) begin
        if (!core_rst_n) begin
          stored <= '0;
        end else begin
          stored <= {value_c, value_b, value_a};
        end
      end

      assign slot_value[slot][position] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Head group
  // ---------------------------------------------------------------------------
  // The head group is picked by one register per table, limb, slot and position,
  // each of which holds "this slot is the head and this entry is present". Each
  // copy drives 31 selected bits of the 744, and the copies must not be merged in
  // synthesis.
  logic [2:0][3:0][1:0][1:0] pick;
  logic [1:0][1:0]      pick_next;
  logic            head_next;
  logic [1:0][1:0] present_next;

  always_comb begin
    head_next    = group_release ? !head_slot : head_slot;
    present_next = slot_present;
    if (decide) begin
      present_next[fill_slot] = pair ? 2'b11 : (window[0][0] ? 2'b10 : 2'b01);
    end
    for (int slot = 0; slot < 2; slot++) begin
      for (int position = 0; position < 2; position++) begin
        pick_next[slot][position] = (head_next == 1'(slot)) && present_next[slot][position];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      pick <= '0;
    end else begin
      pick <= {12{pick_next}};
    end
  end

  function automatic logic [123:0] picked(input logic [3:0][1:0][1:0] select,
                                          input logic [1:0][1:0][2:0][123:0] value,
                                          input int position, input int table_number);
    logic [123:0] first;
    logic [123:0] second;
    logic [123:0] result;
    first  = value[0][position][table_number];
    second = value[1][position][table_number];
    for (int limb = 0; limb < 4; limb++) begin
      result[31*limb +: 31] = ({31{select[limb][0][position]}} & first[31*limb +: 31])
                            | ({31{select[limb][1][position]}} & second[31*limb +: 31]);
    end
    return result;
  endfunction

  assign group_valid      = slot_valid[head_slot];
  assign group_a0         = picked(pick[0], slot_value, 0, 0);
  assign group_b0         = picked(pick[1], slot_value, 0, 1);
  assign group_c0         = picked(pick[2], slot_value, 0, 2);
  assign group_a1         = picked(pick[0], slot_value, 1, 0);
  assign group_b1         = picked(pick[1], slot_value, 1, 1);
  assign group_c1         = picked(pick[2], slot_value, 1, 2);
  assign group_index      = slot_index[head_slot];
  assign group_eval_index = slot_eval_index[head_slot];
  assign group_first      = slot_flags[head_slot][4];
  assign group_last       = slot_flags[head_slot][3];
  assign group_middle_end = slot_flags[head_slot][2];
  assign group_high_end   = slot_flags[head_slot][1];
  assign group_round_end  = slot_flags[head_slot][0];


endmodule
