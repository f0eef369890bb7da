// ---------------------------------------------------------------------------
// scu_lane.sv: sumcheck lane partition
// ---------------------------------------------------------------------------
module scu_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   lane_id,

  input  logic         dn_valid,
  input  logic [2:0]   dn_op,
  input  logic [2:0]   dn_lane,
  input  logic [16:0]  dn_addr,
  input  logic [123:0] dn_data,
  input  logic         dn_chal_valid,
  input  logic [123:0] dn_chal_data,
  input  logic         dn_credit,

  output logic         up_valid,
  output logic [1:0]   up_kind,
  output logic [247:0] up_data,
  output logic [8:0]   up_count,
  output logic         up_busy,

  input  logic         scan_en,
  input  logic [scu_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [scu_pkg::LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int TAG_WIDTH = 9;

  // Sets of inner sums in the evaluator: the third pays off only with three
  // multipliers, where the flushes of spread rows would otherwise wait.
  localparam int SETS = (scu_pkg::LANE_MULTIPLIERS >= 3) ? 3 : 2;

  localparam logic [2:0] OP_CLEAR = 3'd1;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and port registers
  // ---------------------------------------------------------------------------
  logic         port_rst_n;
  logic         lane_rst_n;
  logic         command_valid;
  logic [2:0]   command_op;
  logic [2:0]   command_lane;
  logic [16:0]  command_address;
  logic [123:0] command_data;
  logic         challenge_valid;
  logic [123:0] challenge_data;
  logic         credit_return;
  logic [2:0]   lane_number;

  always_ff @(posedge core_clk) begin
    port_rst_n <= core_rst_n;
  end

  // CLEAR resets the lane in the cycle it sits in the port register, so a command
  // right behind it is taken.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n && !(dn_valid && dn_op == OP_CLEAR);
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      command_valid   <= 1'b0;
      command_op      <= '0;
      command_lane    <= '0;
      command_address <= '0;
      command_data    <= '0;
      challenge_valid <= 1'b0;
      credit_return   <= 1'b0;
      lane_number     <= '0;
    end else begin
      command_valid   <= dn_valid;
      command_op      <= dn_op;
      command_lane    <= dn_lane;
      command_address <= dn_addr;
      command_data    <= dn_data;
      challenge_valid <= dn_chal_valid;
      credit_return   <= dn_credit;
      lane_number     <= lane_id;
    end
  end

  // The challenge register holds r through the bind, so it loads only with a challenge
  logic challenge_clock;

  scu_clock_gate u_gate_challenge (
    .clk         (core_clk),
    .rst_n       (port_rst_n),
    .enable      (dn_chal_valid),
    .test_enable (scan_en),
    .gated_clk   (challenge_clock)
  );

  always_ff @(posedge challenge_clock) begin
    if (!port_rst_n) begin
      challenge_data <= '0;
    end else begin
      challenge_data <= dn_chal_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Round sequencer
  // ---------------------------------------------------------------------------
  logic         row_write;
  logic         weight_write;
  logic         pass_start;
  logic         running;
  logic [4:0]   round;
  logic         eval_on;
  logic         eval_direct;
  logic         bind_on;
  logic         base_values;
  logic         final_pass;
  logic         source_bank;
  logic [8:0]   list_count;
  logic         sums_ready;
  logic [123:0] sum0;
  logic [123:0] sum2;
  logic         sums_taken;
  logic [8:0]   bound_count;
  logic         final_valid;
  logic [123:0] final_a;
  logic [123:0] final_b;
  logic [123:0] final_c;
  logic         last_weight_read;
  logic         high_valid;
  logic [123:0] high_weight;

  scu_lane_ctrl u_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (lane_rst_n),
    .scan_en           (scan_en),
    .lane_id           (lane_number),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_lane      (command_lane),
    .command_size      (command_address[4:0]),
    .challenge_valid   (challenge_valid),
    .credit_return     (credit_return),
    .row_write         (row_write),
    .weight_write      (weight_write),
    .pass_start        (pass_start),
    .running           (running),
    .round             (round),
    .eval_on           (eval_on),
    .eval_direct       (eval_direct),
    .bind_on           (bind_on),
    .base_values       (base_values),
    .final_pass        (final_pass),
    .source_bank       (source_bank),
    .list_count        (list_count),
    .sums_ready        (sums_ready),
    .sum0              (sum0),
    .sum2              (sum2),
    .sums_taken        (sums_taken),
    .bound_count       (bound_count),
    .final_valid       (final_valid),
    .final_a           (final_a),
    .final_b           (final_b),
    .final_c           (final_c),
    .last_weight_read  (last_weight_read),
    .last_weight_valid (high_valid),
    .last_weight       (high_weight),
    .up_valid          (up_valid),
    .up_kind           (up_kind),
    .up_data           (up_data),
    .up_count          (up_count),
    .up_busy           (up_busy)
  );

  // ---------------------------------------------------------------------------
  // Pair scanner
  // ---------------------------------------------------------------------------
  logic         row_read;
  logic [7:0]   row_read_address;
  logic         row_data_valid;
  logic [16:0]  row_data;
  logic         value_read;
  logic [7:0]   value_read_address;
  logic [2:0][123:0] value_data;

  logic         group_valid;
  logic [123:0] group_a0, group_b0, group_c0, group_a1, group_b1, group_c1;
  logic [15:0]  group_index;
  logic [15:0]  group_eval_index;
  logic         group_first, group_last, group_middle_end, group_high_end, group_round_end;
  logic         bind_release;
  logic         scan_release;

  scu_pair_scan u_scan (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n),
    .pass_start         (pass_start),
    .running            (running),
    .list_count         (list_count),
    .eval_direct        (eval_direct),
    .round              (round),
    .row_read           (row_read),
    .row_read_address   (row_read_address),
    .row_data_valid     (row_data_valid),
    .row_data           (row_data),
    .scan_en            (scan_en),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .value_a            (value_data[0]),
    .value_b            (value_data[1]),
    .value_c            (value_data[2]),
    .group_valid        (group_valid),
    .group_a0           (group_a0),
    .group_b0           (group_b0),
    .group_c0           (group_c0),
    .group_a1           (group_a1),
    .group_b1           (group_b1),
    .group_c1           (group_c1),
    .group_index        (group_index),
    .group_eval_index   (group_eval_index),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_middle_end   (group_middle_end),
    .group_high_end     (group_high_end),
    .group_round_end    (group_round_end),
    .group_release      (bind_release || scan_release)
  );

  // ---------------------------------------------------------------------------
  // Binder
  // ---------------------------------------------------------------------------
  logic                 bind_request_valid;
  logic [1:0]           bind_request_kind;
  logic [123:0]         bind_request_a;
  logic [123:0]         bind_request_b;
  logic [TAG_WIDTH-1:0] bind_request_tag;
  logic                 bind_grant;

  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [123:0]         result_product;
  logic                 result_next_valid;
  logic [TAG_WIDTH-1:0] result_next_tag;

  logic [2:0]           bank_write;
  logic [7:0]           bank_write_address;
  logic [123:0]         bank_write_value;
  logic [15:0]          bank_write_row;

  logic                 collect_valid;
  logic [123:0]         collect_a0, collect_b0, collect_c0, collect_a1, collect_b1, collect_c1;
  logic [15:0]          collect_eval_index;
  logic                 collect_middle_end, collect_high_end, collect_round_end;
  logic                 collect_release;

  scu_bind #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_bind (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .bind_on            (bind_on),
    .base_values        (base_values),
    .final_pass         (final_pass),
    .challenge          (challenge_data),
    .group_valid        (group_valid),
    .group_a0           (group_a0),
    .group_b0           (group_b0),
    .group_c0           (group_c0),
    .group_a1           (group_a1),
    .group_b1           (group_b1),
    .group_c1           (group_c1),
    .group_index        (group_index),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_middle_end   (group_middle_end),
    .group_high_end     (group_high_end),
    .group_round_end    (group_round_end),
    .group_release      (bind_release),
    .request_valid      (bind_request_valid),
    .request_kind       (bind_request_kind),
    .request_a          (bind_request_a),
    .request_b          (bind_request_b),
    .request_tag        (bind_request_tag),
    .request_grant      (bind_grant),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_product     (result_product),
    .result_next_valid  (result_next_valid),
    .result_next_tag    (result_next_tag),
    .write_enable       (bank_write),
    .write_address      (bank_write_address),
    .write_value        (bank_write_value),
    .write_row          (bank_write_row),
    .out_count          (bound_count),
    .collect_valid      (collect_valid),
    .collect_a0         (collect_a0),
    .collect_b0         (collect_b0),
    .collect_c0         (collect_c0),
    .collect_a1         (collect_a1),
    .collect_b1         (collect_b1),
    .collect_c1         (collect_c1),
    .collect_eval_index (collect_eval_index),
    .collect_middle_end (collect_middle_end),
    .collect_high_end   (collect_high_end),
    .collect_round_end  (collect_round_end),
    .collect_release    (collect_release),
    .final_valid        (final_valid),
    .final_a            (final_a),
    .final_b            (final_b),
    .final_c            (final_c)
  );

  // ---------------------------------------------------------------------------
  // Evaluator
  // ---------------------------------------------------------------------------
  logic                 eval_request_valid;
  logic [1:0]           eval_request_kind;
  logic [123:0]         eval_request_a;
  logic [123:0]         eval_request_b;
  logic [TAG_WIDTH-1:0] eval_request_tag;
  logic                 eval_grant;

  logic                 low_read, middle_read, high_read;
  logic [7:0]           low_address, middle_address, high_address;
  logic [1:0]           low_slot;
  logic                 low_valid, middle_valid;
  logic [1:0]           low_valid_slot;
  logic [2:0][123:0]    low_weight;
  logic [1:0]           middle_slot;
  logic [1:0]           middle_valid_slot;
  logic [3:0][123:0]    middle_weight;

  scu_eval #(
    .TAG_WIDTH (TAG_WIDTH),
    .SETS      (SETS)
  ) u_eval (
    .core_clk           (core_clk),
    .core_rst_n         (lane_rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .eval_on            (eval_on),
    .eval_direct        (eval_direct),
    .round              (round),
    .scan_valid         (group_valid),
    .scan_a0            (group_a0),
    .scan_b0            (group_b0),
    .scan_c0            (group_c0),
    .scan_a1            (group_a1),
    .scan_b1            (group_b1),
    .scan_c1            (group_c1),
    .scan_eval_index    (group_eval_index),
    .scan_middle_end    (group_middle_end),
    .scan_high_end      (group_high_end),
    .scan_round_end     (group_round_end),
    .scan_release       (scan_release),
    .collect_valid      (collect_valid),
    .collect_a0         (collect_a0),
    .collect_b0         (collect_b0),
    .collect_c0         (collect_c0),
    .collect_a1         (collect_a1),
    .collect_b1         (collect_b1),
    .collect_c1         (collect_c1),
    .collect_eval_index (collect_eval_index),
    .collect_middle_end (collect_middle_end),
    .collect_high_end   (collect_high_end),
    .collect_round_end  (collect_round_end),
    .collect_release    (collect_release),
    .request_valid      (eval_request_valid),
    .request_kind       (eval_request_kind),
    .request_a          (eval_request_a),
    .request_b          (eval_request_b),
    .request_tag        (eval_request_tag),
    .request_grant      (eval_grant),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_product     (result_product),
    .result_next_valid  (result_next_valid),
    .result_next_tag    (result_next_tag),
    .low_read           (low_read),
    .low_address        (low_address),
    .low_slot           (low_slot),
    .low_valid          (low_valid),
    .low_valid_slot     (low_valid_slot),
    .low_weight         (low_weight),
    .middle_read        (middle_read),
    .middle_address     (middle_address),
    .middle_slot        (middle_slot),
    .middle_valid       (middle_valid),
    .middle_valid_slot  (middle_valid_slot),
    .middle_weight      (middle_weight),
    .high_read          (high_read),
    .high_address       (high_address),
    .high_valid         (high_valid),
    .high_weight        (high_weight),
    .sums_ready         (sums_ready),
    .sum0               (sum0),
    .sum2               (sum2),
    .sums_taken         (sums_taken)
  );

  // ---------------------------------------------------------------------------
  // Extension multiplier, evaluator first
  // ---------------------------------------------------------------------------
  logic                 issue_valid;
  logic [1:0]           issue_kind;
  logic [123:0]         issue_a;
  logic [123:0]         issue_b;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic                 issue_ready;

  assign issue_valid = eval_request_valid || bind_request_valid;
  assign issue_kind  = eval_request_valid ? eval_request_kind : bind_request_kind;
  assign issue_a     = eval_request_valid ? eval_request_a : bind_request_a;
  assign issue_b     = eval_request_valid ? eval_request_b : bind_request_b;
  assign issue_tag   = eval_request_valid ? eval_request_tag : bind_request_tag;
  assign eval_grant  = issue_ready && eval_request_valid;
  assign bind_grant  = issue_ready && !eval_request_valid && bind_request_valid;

  scu_ext_mul #(
    .MULTIPLIERS (scu_pkg::LANE_MULTIPLIERS),
    .TAG_WIDTH   (TAG_WIDTH)
  ) u_ext_mul (
    .core_clk    (core_clk),
    .core_rst_n  (lane_rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue_valid),
    .in_ready    (issue_ready),
    .in_kind     (issue_kind),
    .in_a        (issue_a),
    .in_b        (issue_b),
    .in_tag      (issue_tag),
    .out_valid   (result_valid),
    .out_product (result_product),
    .out_tag        (result_tag),
    .out_next_valid (result_next_valid),
    .out_next_tag   (result_next_tag)
  );

  // ---------------------------------------------------------------------------
  // SRAM input registers
  // ---------------------------------------------------------------------------
  // Index 0 to 2 are tables A, B and C, or the low, middle and high weights.
  logic             load_row;
  logic             load_weight;
  logic [1:0]       weight_table;
  logic             destination_bank;

  assign load_row         = row_write;
  assign weight_table     = command_address[9:8];
  assign load_weight      = weight_write
                         && ((weight_table < 2'd2) || (weight_table == 2'd2 && command_lane == lane_number));
  assign destination_bank = !source_bank;

  logic [1:0]       row_enable;
  logic [1:0]       row_write_enable;
  logic [1:0][7:0]  row_address;
  logic [16:0]      row_write_data;
  logic [2:0][1:0]      value_enable;
  logic [2:0][1:0]      value_write_enable;
  logic [2:0][1:0][7:0] value_address;
  logic [2:0][123:0]    value_write_data;
  logic [2:0]       weight_enable;
  logic [2:0]       weight_write_enable;
  logic [2:0][7:0]  weight_address;
  logic [123:0]     weight_write_data;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      row_enable          <= '0;
      row_write_enable    <= '0;
      row_address         <= '0;
      value_enable        <= '0;
      value_write_enable  <= '0;
      value_address       <= '0;
      weight_enable       <= '0;
      weight_write_enable <= '0;
      weight_address      <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (load_row && bank == 0) begin
          row_enable[bank]       <= 1'b1;
          row_write_enable[bank] <= 1'b1;
          row_address[bank]      <= list_count[7:0];
        end else if (bank_write[0] && destination_bank == 1'(bank)) begin
          row_enable[bank]       <= 1'b1;
          row_write_enable[bank] <= 1'b1;
          row_address[bank]      <= bank_write_address;
        end else begin
          row_enable[bank]       <= row_read && source_bank == 1'(bank);
          row_write_enable[bank] <= 1'b0;
          row_address[bank]      <= row_read_address;
        end

        for (int table_number = 0; table_number < 3; table_number++) begin
          if (load_row && bank == 0) begin
            value_enable[table_number][bank]       <= 1'b1;
            value_write_enable[table_number][bank] <= 1'b1;
            value_address[table_number][bank]      <= list_count[7:0];
          end else if (bank_write[table_number] && destination_bank == 1'(bank)) begin
            value_enable[table_number][bank]       <= 1'b1;
            value_write_enable[table_number][bank] <= 1'b1;
            value_address[table_number][bank]      <= bank_write_address;
          end else begin
            value_enable[table_number][bank]       <= value_read && source_bank == 1'(bank);
            value_write_enable[table_number][bank] <= 1'b0;
            value_address[table_number][bank]      <= value_read_address;
          end
        end
      end

      weight_enable[0]       <= (load_weight && weight_table == 2'd0) || low_read;
      weight_write_enable[0] <= load_weight && weight_table == 2'd0;
      weight_address[0]      <= load_weight ? command_address[7:0] : low_address;
      weight_enable[1]       <= (load_weight && weight_table == 2'd1) || middle_read;
      weight_write_enable[1] <= load_weight && weight_table == 2'd1;
      weight_address[1]      <= load_weight ? command_address[7:0] : middle_address;
      weight_enable[2]       <= (load_weight && weight_table == 2'd2) || high_read || last_weight_read;
      weight_write_enable[2] <= load_weight && weight_table == 2'd2;
      if (load_weight) begin
        weight_address[2] <= command_address[7:0];
      end else if (last_weight_read) begin
        weight_address[2] <= 8'd6;
      end else begin
        weight_address[2] <= high_address;
      end
    end
  end

  // Write data registers load only on writes, so they sit behind clock gates. Limbs 1
  // to 3 are shared by every table, because at most one 124-bit word is written a
  // cycle and a row write carries base values alone.
  logic       upper_clock;
  logic [2:0] lower_clock;
  logic       row_data_clock;
  logic       weight_data_clock;
  logic [92:0]      write_upper;
  logic [30:0]      weight_lower;

  scu_clock_gate u_gate_upper (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .enable      (load_row || load_weight || (bank_write != 3'b000)),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    if (!lane_rst_n) begin
      write_upper <= '0;
    end else if (load_row) begin
      write_upper <= '0;
    end else if (load_weight) begin
      write_upper <= command_data[123:31];
    end else begin
      write_upper <= bank_write_value[123:31];
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_value_write
    logic [30:0] stored;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (lane_rst_n),
      .enable      (load_row || bank_write[t]),
      .test_enable (scan_en),
      .gated_clk   (lower_clock[t])
    );

    always_ff @(posedge lower_clock[t]) begin
      if (!lane_rst_n) begin
        stored <= '0;
      end else if (load_row) begin
        stored <= command_data[31*t +: 31];
      end else begin
        stored <= bank_write_value[30:0];
      end
    end

    assign value_write_data[t] = {write_upper, stored};
  end

  scu_clock_gate u_gate_row_write (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .enable      (load_row || bank_write[0]),
    .test_enable (scan_en),
    .gated_clk   (row_data_clock)
  );

  always_ff @(posedge row_data_clock) begin
    if (!lane_rst_n) begin
      row_write_data <= '0;
    end else if (load_row) begin
      row_write_data <= command_address;
    end else begin
      row_write_data <= {1'b0, bank_write_row};
    end
  end

  scu_clock_gate u_gate_weight_write (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .enable      (load_weight),
    .test_enable (scan_en),
    .gated_clk   (weight_data_clock)
  );

  always_ff @(posedge weight_data_clock) begin
    if (!lane_rst_n) begin
      weight_lower <= '0;
    end else begin
      weight_lower <= command_data[30:0];
    end
  end

  assign weight_write_data = {write_upper, weight_lower};

  // ---------------------------------------------------------------------------
  // SRAM macros
  // ---------------------------------------------------------------------------
  logic [1:0][31:0]       row_out;
  logic [2:0][1:0][127:0] value_out;
  logic [2:0][127:0]      weight_out;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    scu_sram_256x32 u_row (
      .clk          (core_clk),
      .chip_enable  (row_enable[bank]),
      .write_enable (row_write_enable[bank]),
      .address      (row_address[bank]),
      .write_data   ({15'd0, row_write_data}),
      .read_data    (row_out[bank])
    );

    for (genvar t = 0; t < 3; t++) begin : g_table
      scu_sram_256x128 u_value (
        .clk          (core_clk),
        .chip_enable  (value_enable[t][bank]),
        .write_enable (value_write_enable[t][bank]),
        .address      (value_address[t][bank]),
        .write_data   ({4'd0, value_write_data[t]}),
        .read_data    (value_out[t][bank])
      );
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_weight
    scu_sram_256x128 u_weight (
      .clk          (core_clk),
      .chip_enable  (weight_enable[t]),
      .write_enable (weight_write_enable[t]),
      .address      (weight_address[t]),
      .write_data   ({4'd0, weight_write_data}),
      .read_data    (weight_out[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------
  // A read register loads in the cycle after the macro was enabled for a read and
  // holds otherwise, because the macro output is undefined without a read.
  logic       row_read_issued, row_read_loading;
  logic       row_read_bank, value_read_bank;
  logic [2:0] weight_read_issued, weight_read_loading;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      row_read_issued     <= 1'b0;
      row_read_loading    <= 1'b0;
      row_data_valid      <= 1'b0;
      row_read_bank       <= 1'b0;
      value_read_bank     <= 1'b0;
      weight_read_issued  <= '0;
      weight_read_loading <= '0;
      low_valid           <= 1'b0;
      middle_valid        <= 1'b0;
      high_valid          <= 1'b0;
    end else begin
      row_read_issued     <= row_read;
      row_read_loading    <= row_read_issued;
      row_data_valid      <= row_read_loading;
      row_read_bank       <= source_bank;
      value_read_bank     <= source_bank;
      weight_read_issued  <= {high_read || last_weight_read, middle_read, low_read};
      weight_read_loading <= weight_read_issued;
      low_valid           <= weight_read_loading[0];
      middle_valid        <= weight_read_loading[1];
      high_valid          <= weight_read_loading[2];
    end
  end

  logic row_read_clock;

  scu_clock_gate u_gate_row_read (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .enable      (row_read_loading),
    .test_enable (scan_en),
    .gated_clk   (row_read_clock)
  );

  always_ff @(posedge row_read_clock) begin
    if (!lane_rst_n) begin
      row_data <= '0;
    end else begin
      row_data <= row_out[row_read_bank][16:0];
    end
  end

  // Value reads land in the scanner's group slots, which take the multiplexer output
  for (genvar t = 0; t < 3; t++) begin : g_value_read
    assign value_data[t] = value_out[t][value_read_bank][123:0];
  end

  // Three low weight registers, one for each group context of the evaluator, and
  // middle weight registers for each set of inner sums and for the end weight. The
  // slot of every read travels with it.
  logic [1:0][1:0] low_read_slot;
  logic [1:0][1:0] middle_read_slot;
  logic [2:0]      low_clock;
  logic [3:0]      middle_clock;
  logic            high_clock;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      low_read_slot     <= '0;
      low_valid_slot    <= '0;
      middle_read_slot  <= '0;
      middle_valid_slot <= '0;
    end else begin
      low_read_slot     <= {low_read_slot[0], low_slot};
      low_valid_slot    <= low_read_slot[1];
      middle_read_slot  <= {middle_read_slot[0], middle_slot};
      middle_valid_slot <= middle_read_slot[1];
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_low_read
    logic [123:0] stored;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (lane_rst_n),
      .enable      (weight_read_loading[0] && low_read_slot[1] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (low_clock[slot])
    );

    always_ff @(posedge low_clock[slot]) begin
      if (!lane_rst_n) begin
        stored <= '0;
      end else begin
        stored <= weight_out[0][123:0];
      end
    end

    assign low_weight[slot] = stored;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_middle_read
    if (slot < SETS || slot == 3) begin : g_used
      logic [123:0] stored;

      scu_clock_gate u_gate (
        .clk         (core_clk),
        .rst_n       (lane_rst_n),
        .enable      (weight_read_loading[1] && middle_read_slot[1] == 2'(slot)),
        .test_enable (scan_en),
        .gated_clk   (middle_clock[slot])
      );

      always_ff @(posedge middle_clock[slot]) begin
        if (!lane_rst_n) begin
          stored <= '0;
        end else begin
          stored <= weight_out[1][123:0];
        end
      end

      assign middle_weight[slot] = stored;
    end else begin : g_unused
      assign middle_clock[slot]  = 1'b0;
      assign middle_weight[slot] = '0;
    end
  end

  scu_clock_gate u_gate_high_read (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .enable      (weight_read_loading[2]),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    if (!lane_rst_n) begin
      high_weight <= '0;
    end else begin
      high_weight <= weight_out[2][123:0];
    end
  end

endmodule
