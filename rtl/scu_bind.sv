// ---------------------------------------------------------------------------
// scu_bind.sv: binder issuing r*(V1-V0) and collecting bound values
// ---------------------------------------------------------------------------
module scu_bind #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 pass_start,
  input  logic                 bind_on,
  input  logic                 base_values,
  input  logic                 final_pass,
  input  logic [123:0]         challenge,

  input  logic                 group_valid,
  input  logic [123:0]         group_a0,
  input  logic [123:0]         group_b0,
  input  logic [123:0]         group_c0,
  input  logic [123:0]         group_a1,
  input  logic [123:0]         group_b1,
  input  logic [123:0]         group_c1,
  input  logic [15:0]          group_index,
  input  logic                 group_first,
  input  logic                 group_last,
  input  logic                 group_middle_end,
  input  logic                 group_high_end,
  input  logic                 group_round_end,
  output logic                 group_release,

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

  output logic [2:0]           write_enable,
  output logic [7:0]           write_address,
  output logic [123:0]         write_value,
  output logic [15:0]          write_row,
  output logic [8:0]           out_count,

  output logic                 collect_valid,
  output logic [123:0]         collect_a0,
  output logic [123:0]         collect_b0,
  output logic [123:0]         collect_c0,
  output logic [123:0]         collect_a1,
  output logic [123:0]         collect_b1,
  output logic [123:0]         collect_c1,
  output logic [15:0]          collect_eval_index,
  output logic                 collect_middle_end,
  output logic                 collect_high_end,
  output logic                 collect_round_end,
  input  logic                 collect_release,

  output logic                 final_valid,
  output logic [123:0]         final_a,
  output logic [123:0]         final_b,
  output logic [123:0]         final_c
);

  localparam logic [3:0] DEST_BIND_C = 4'd2;

  localparam logic [1:0] KIND_EXT_EXT  = 2'd0;
  localparam logic [1:0] KIND_BASE_EXT = 2'd1;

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

  // ---------------------------------------------------------------------------
  // Issue: tables A, B and C of one group in turn
  // ---------------------------------------------------------------------------
  logic [1:0]   table_phase;
  logic [1:0]   open_groups;
  logic         allocate;
  logic [123:0] low_value;

  // Start values of the bind products in flight
  localparam int DEPTH         = 4;
  localparam int POINTER_WIDTH = 2;

  logic [DEPTH-1:0][123:0]         start_value;
  logic [DEPTH-1:0][15:0]          start_index;
  logic [DEPTH-1:0][3:0]           start_flags;
  logic [POINTER_WIDTH-1:0]        push_pointer;
  logic [POINTER_WIDTH-1:0]        pop_pointer;
  logic [POINTER_WIDTH:0]          pending;

  always_comb begin
    case (table_phase)
      2'd0:    low_value = group_a0;
      2'd1:    low_value = group_b0;
      default: low_value = group_c0;
    endcase
  end

  // The difference for each request is registered, so the subtraction stays off
  // the issue path. Each table has its own subtractor, and the phase and the grant
  // pick among their results, so no select reaches the adders. A new group waits one
  // cycle for its first difference.
  logic [2:0][123:0] table_difference;
  logic [2:0]        next_table;
  logic [123:0]      difference;
  logic              difference_ready;
  logic              difference_clock;

  assign table_difference[0] = ext_sub(group_a1, group_a0);
  assign table_difference[1] = ext_sub(group_b1, group_b0);
  assign table_difference[2] = ext_sub(group_c1, group_c0);

  always_comb begin
    next_table = '0;
    if (request_grant) begin
      next_table[(table_phase == 2'd2) ? 2'd0 : table_phase + 2'd1] = 1'b1;
    end else begin
      next_table[table_phase] = 1'b1;
    end
  end

  scu_clock_gate u_gate_difference (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    if (!core_rst_n) begin
      difference <= '0;
    end else begin
      difference <= ({124{next_table[0]}} & table_difference[0])
                  | ({124{next_table[1]}} & table_difference[1])
                  | ({124{next_table[2]}} & table_difference[2]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      difference_ready <= 1'b0;
    end else begin
      difference_ready <= group_valid && !group_release;
    end
  end

  assign allocate      = (table_phase == 2'd0) && group_first;
  assign request_valid = bind_on && group_valid && difference_ready
                      && (pending < (POINTER_WIDTH+1)'(DEPTH))
                      && (!allocate || (open_groups < 2'd2));
  assign request_kind  = base_values ? KIND_BASE_EXT : KIND_EXT_EXT;
  assign request_a     = difference;
  assign request_b     = challenge;
  assign request_tag   = TAG_WIDTH'({2'd0, table_phase});
  assign group_release = request_grant && (table_phase == 2'd2);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Collector: two eval groups of bound values
  // ---------------------------------------------------------------------------
  logic [1:0][1:0][2:0][123:0] collector;
  logic [1:0][1:0]             present;
  logic [1:0]                  complete;
  logic [1:0][15:0]            complete_index;
  logic [1:0][2:0]             complete_flags;
  logic                        allocate_pointer;
  logic                        fill_pointer;
  logic                        head_pointer;

  logic                        result_bind;
  logic [123:0]                bound;
  logic [1:0]                  result_table;
  logic [15:0]                 result_index;
  logic [3:0]                  result_flags;
  logic [15:0]                 result_eval_index;
  logic                        result_ends_group;

  // The start value of the next bind product is picked a cycle ahead
  logic                     next_bind;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [123:0]             head_value;
  logic [15:0]              head_index;
  logic [3:0]               head_flags;

  assign next_bind    = result_next_valid && (result_next_tag[3:0] <= DEST_BIND_C);
  assign next_pointer = result_bind ? advance(pop_pointer) : pop_pointer;

  assign result_bind       = result_valid && (result_tag[3:0] <= DEST_BIND_C);
  assign bound             = ext_add(head_value, result_product);
  assign result_table      = result_tag[1:0];
  assign result_index      = head_index;
  assign result_flags      = head_flags;
  assign result_eval_index = {1'b0, result_index[15:1]};
  assign result_ends_group = result_bind && (result_table == 2'd2) && result_flags[3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || pass_start) begin
      table_phase      <= '0;
      open_groups      <= '0;
      start_index      <= '0;
      start_flags      <= '0;
      head_index       <= '0;
      head_flags       <= '0;
      push_pointer     <= '0;
      pop_pointer      <= '0;
      pending          <= '0;
      present          <= '0;
      complete         <= '0;
      complete_index   <= '0;
      complete_flags   <= '0;
      allocate_pointer <= 1'b0;
      fill_pointer     <= 1'b0;
      head_pointer     <= 1'b0;
      out_count        <= '0;
    end else begin
      if (request_grant) begin
        table_phase                    <= (table_phase == 2'd2) ? 2'd0 : table_phase + 2'd1;
        start_index[push_pointer] <= group_index;
        start_flags[push_pointer] <= {group_last, group_middle_end, group_high_end, group_round_end};
        push_pointer              <= advance(push_pointer);
        if (allocate) begin
          present[allocate_pointer] <= 2'b00;
          allocate_pointer          <= !allocate_pointer;
        end
      end

      if (next_bind) begin
        head_index <= start_index[next_pointer];
        head_flags <= start_flags[next_pointer];
      end

      open_groups <= open_groups + 2'(request_grant && allocate) - 2'(collect_release);
      pending     <= pending + (POINTER_WIDTH+1)'(request_grant) - (POINTER_WIDTH+1)'(result_bind);

      if (result_bind) begin
        pop_pointer <= advance(pop_pointer);
        present[fill_pointer][result_index[0]] <= 1'b1;
        if (result_table == 2'd2 && !final_pass) begin
          out_count <= out_count + 9'd1;
        end
        if (result_ends_group) begin
          complete[fill_pointer]       <= 1'b1;
          complete_index[fill_pointer] <= result_eval_index;
          complete_flags[fill_pointer] <= result_flags[2:0];
          fill_pointer                 <= !fill_pointer;
        end
      end

      if (collect_release) begin
        complete[head_pointer] <= 1'b0;
        head_pointer           <= !head_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start values and bound values behind clock gates
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < DEPTH; k++) begin : g_start
    logic         load_clock;
    logic [123:0] stored;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (request_grant && push_pointer == POINTER_WIDTH'(k)),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      if (!core_rst_n) begin
        stored <= '0;
      end else begin
        stored <= low_value;
      end
    end

    assign start_value[k] = stored;
  end

  logic head_clock;

  scu_clock_gate u_gate_head (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (next_bind),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!core_rst_n) begin
      head_value <= '0;
    end else begin
      head_value <= start_value[next_pointer];
    end
  end

  // A missing partner reads as zero through the present flags, so no entry is cleared
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar position = 0; position < 2; position++) begin : g_position
      for (genvar t = 0; t < 3; t++) begin : g_table
        logic         load_clock;
        logic [123:0] stored;

        scu_clock_gate u_gate (
          .clk         (core_clk),
          .rst_n       (core_rst_n),
          .enable      (result_bind && fill_pointer == 1'(entry) && result_index[0] == 1'(position)
                        && result_table == 2'(t)),
          .test_enable (scan_en),
          .gated_clk   (load_clock)
        );

        always_ff @(posedge load_clock) begin
          if (!core_rst_n) begin
            stored <= '0;
          end else begin
            stored <= bound;
          end
        end

        assign collector[entry][position][t] = stored;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------
  always_comb begin
    write_enable = '0;
    if (result_bind && !final_pass) begin
      write_enable[result_table] = 1'b1;
    end
  end

  assign write_address = out_count[7:0];
  assign write_value   = bound;
  assign write_row     = result_index;

  // ---------------------------------------------------------------------------
  // Eval group and final values
  // ---------------------------------------------------------------------------
  // The head entry is picked by one register per table, limb, entry and position,
  // which also holds the present flag, so each copy drives 31 of the 744 selected
  // bits. The copies must not be merged in synthesis.
  logic [2:0][3:0][1:0][1:0] pick;
  logic [1:0][1:0]      pick_next;
  logic            head_next;
  logic [1:0][1:0] present_next;

  always_comb begin
    head_next    = collect_release ? !head_pointer : head_pointer;
    present_next = present;
    if (request_grant && allocate) begin
      present_next[allocate_pointer] = 2'b00;
    end
    if (result_bind) begin
      present_next[fill_pointer][result_index[0]] = 1'b1;
    end
    for (int entry = 0; entry < 2; entry++) begin
      for (int position = 0; position < 2; position++) begin
        pick_next[entry][position] = (head_next == 1'(entry)) && present_next[entry][position];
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

  assign collect_valid      = complete[head_pointer];
  assign collect_a0         = picked(pick[0], collector, 0, 0);
  assign collect_b0         = picked(pick[1], collector, 0, 1);
  assign collect_c0         = picked(pick[2], collector, 0, 2);
  assign collect_a1         = picked(pick[0], collector, 1, 0);
  assign collect_b1         = picked(pick[1], collector, 1, 1);
  assign collect_c1         = picked(pick[2], collector, 1, 2);
  assign collect_eval_index = complete_index[head_pointer];
  assign collect_middle_end = complete_flags[head_pointer][2];
  assign collect_high_end   = complete_flags[head_pointer][1];
  assign collect_round_end  = complete_flags[head_pointer][0];

  assign final_valid = complete[0];
  assign final_a     = present[0][0] ? collector[0][0][0] : '0;
  assign final_b     = present[0][0] ? collector[0][0][1] : '0;
  assign final_c     = present[0][0] ? collector[0][0][2] : '0;

endmodule
