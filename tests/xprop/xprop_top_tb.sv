// ---------------------------------------------------------------------------
// xprop_top_tb.sv: control outputs known after reset from X
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module xprop_top_tb;

  import scu_pkg::*;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  // Both reset pins fall at time 0 and are held for their minimum lengths
  // (the specification, section 7.3). The ring clock rises at 5 ns, so that
  // ring_rst_n rises at 60 ns on a falling edge, after six rising ones.
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam int      CORE_RESET_CYCLES = 64;
  localparam int      RING_RESET_CYCLES = 6;
  localparam int      IDLE_CYCLES       = 600;
  localparam int      TRAFFIC_TIMEOUT   = 20000;
  localparam int      SETTLE_CYCLES     = 300;

  // Rising edges, counted from the pin's fall, after which each output must
  // be known (the specification, section 7.2). The core's ports close at the
  // third edge, top flops are reset at the fifth and lane flops at the
  // sixth. The ring's synchronizer closes its port at the second ring edge
  // and resets the ring flops at the third.
  localparam int PORT_EDGE      = 3;
  localparam int TOP_EDGE       = 5;
  localparam int LANE_EDGE      = 6;
  localparam int RING_PORT_EDGE = 2;
  localparam int RING_FLOP_EDGE = 3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n;
  logic                   ring_rst_n;
  logic [2:0][63:0]       stream_data;
  logic [2:0]             stream_valid;
  logic [2:0]             stream_last;
  wire                    in_a_tready;
  wire                    in_b_tready;
  wire                    in_c_tready;
  logic [123:0]           tr_chal_tdata;
  logic                   tr_chal_tvalid;
  wire                    tr_chal_tready;
  wire  [247:0]           tr_eval_tdata;
  wire                    tr_eval_tvalid;
  logic                   tr_eval_tready;
  wire                    tr_eval_tlast;
  logic                   ring_in_valid;
  logic [47:0]            ring_in_data;
  wire                    ring_out_valid;
  wire  [47:0]            ring_out_data;
  wire  [SCAN_CHAINS-1:0] scan_out;

  scu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_a_tdata     (stream_data[0]),
    .in_a_tvalid    (stream_valid[0]),
    .in_a_tready    (in_a_tready),
    .in_a_tlast     (stream_last[0]),
    .in_b_tdata     (stream_data[1]),
    .in_b_tvalid    (stream_valid[1]),
    .in_b_tready    (in_b_tready),
    .in_b_tlast     (stream_last[1]),
    .in_c_tdata     (stream_data[2]),
    .in_c_tvalid    (stream_valid[2]),
    .in_c_tready    (in_c_tready),
    .in_c_tlast     (stream_last[2]),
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
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  wire [2:0] stream_ready = {in_c_tready, in_b_tready, in_a_tready};

  // ---------------------------------------------------------------------------
  // Clocks and edge counts
  // ---------------------------------------------------------------------------
  int core_edges;
  int ring_edges;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PERIOD / 2);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // Every output of the top but tr_eval_tdata, each with its clock and the
  // edge from which it must be known. A scan output shows the last flop of
  // its chain, which is reset with the other flops of its clock.
  localparam int OUTPUTS    = 11;
  localparam int LANE_BITS  = LANES * LANE_SCAN_CHAINS;
  localparam int RING_CHAIN = SCAN_CHAINS - 1;

  string names      [OUTPUTS] = '{"in_a_tready", "in_b_tready", "in_c_tready", "tr_chal_tready",
                                  "tr_eval_tvalid", "tr_eval_tlast", "ring_out_valid", "ring_out_data",
                                  "scan_out, lane chains", "scan_out, top chains", "scan_out, ring chain"};
  bit    ring_side  [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 1};
  int    known_from [OUTPUTS] = '{PORT_EDGE, PORT_EDGE, PORT_EDGE, PORT_EDGE, PORT_EDGE, TOP_EDGE,
                                  RING_PORT_EDGE, RING_FLOP_EDGE, LANE_EDGE, TOP_EDGE, RING_FLOP_EDGE};
  int    offset     [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, LANE_BITS, RING_CHAIN};
  int    samples    [OUTPUTS];
  int    unknown    [OUTPUTS];
  real   first_time [OUTPUTS];
  int    first_bits [OUTPUTS];
  int    first_bit  [OUTPUTS];

  function automatic logic [SCAN_CHAINS-1:0] output_value(int index);
    case (index)
      0:       return in_a_tready;
      1:       return in_b_tready;
      2:       return in_c_tready;
      3:       return tr_chal_tready;
      4:       return tr_eval_tvalid;
      5:       return tr_eval_tlast;
      6:       return ring_out_valid;
      7:       return ring_out_data;
      8:       return scan_out[LANE_BITS-1:0];
      9:       return scan_out[RING_CHAIN-1:LANE_BITS];
      default: return scan_out[RING_CHAIN];
    endcase
  endfunction

  function automatic void sample(bit ring);
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [SCAN_CHAINS-1:0] value;
      int bits;
      int lowest;
      if (ring_side[index] != ring || (ring ? ring_edges : core_edges) < known_from[index]) begin
        continue;
      end
      value  = output_value(index);
      bits   = 0;
      lowest = -1;
      for (int position = SCAN_CHAINS - 1; position >= 0; position--) begin
        if ($isunknown(value[position])) begin
          bits++;
          lowest = position;
        end
      end
      samples[index]++;
      if (bits != 0) begin
        if (unknown[index] == 0) begin
          first_time[index] = $realtime;
          first_bits[index] = bits;
          first_bit[index]  = offset[index] + lowest;
        end
        unknown[index]++;
      end
    end
  endfunction

  // The run must start from X, or the check proves nothing
  int unknown_at_start;

  initial begin
    #(CORE_PERIOD / 4);
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [SCAN_CHAINS-1:0] value;
      value = output_value(index);
      for (int position = 0; position < SCAN_CHAINS; position++) begin
        unknown_at_start += $isunknown(value[position]);
      end
    end
  end

  // Outputs change only at rising edges, so they are sampled at falling ones
  always @(negedge core_clk) sample(1'b0);
  always @(negedge ring_clk) sample(1'b1);

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 24) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic [47:0] response;

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, write, 1'b0, 2'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    while (ring_out_valid !== 1'b1) begin
      @(negedge ring_clk);
    end
    response = ring_out_data;
  endtask

  // ---------------------------------------------------------------------------
  // Ingest streams
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] header_beat(logic [7:0] segment);
    return {BEAT_HEADER, 52'd0, segment};
  endfunction

  function automatic logic [63:0] row_beat(int row, int value);
    return {BEAT_ROW, 9'd0, 31'(value), 20'(row)};
  endfunction

  function automatic logic [63:0] weight_beat(logic [1:0] table_index, int address, int lane, int limb, int value);
    return {BEAT_WEIGHT, 13'd0, 3'(lane), table_index, 8'(address), 2'(limb), 1'b0, 31'(value)};
  endfunction

  logic [63:0] beats [3][$];

  // Inputs change at falling edges, where a ready sampled is the one that
  // the next rising edge sees.
  task automatic send_stream(int stream);
    @(negedge core_clk);
    for (int index = 0; index < beats[stream].size(); index++) begin
      bit taken;
      stream_valid[stream] = 1'b1;
      stream_data[stream]  = beats[stream][index];
      stream_last[stream]  = index == beats[stream].size() - 1;
      do begin
        taken = stream_ready[stream] === 1'b1;
        @(negedge core_clk);
      end while (!taken);
    end
    stream_valid[stream] = 1'b0;
    stream_last[stream]  = 1'b0;
  endtask

  // An entry read by the segment, value 1 in limb 0
  task automatic add_weight(int stream, logic [1:0] table_index, int address, int lane);
    for (int limb = 0; limb < 4; limb++) begin
      beats[stream].push_back(weight_beat(table_index, address, lane, limb, limb == 0));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transcript
  // ---------------------------------------------------------------------------
  int evaluation_beats;
  int challenges;
  bit segment_closed;

  always @(negedge core_clk) begin
    if (tr_eval_tvalid === 1'b1 && tr_eval_tready === 1'b1) begin
      evaluation_beats++;
      if (tr_eval_tlast === 1'b1) begin
        segment_closed = 1'b1;
      end else if (evaluation_beats <= 4) begin
        fork
          send_challenge();
        join_none
      end
    end
  end

  task automatic send_challenge();
    bit taken;
    @(negedge core_clk);
    tr_chal_tvalid = 1'b1;
    tr_chal_tdata  = {4{31'(challenges + 3)}};
    do begin
      taken = tr_chal_tready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    challenges++;
    tr_chal_tvalid = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(CORE_PERIOD * (IDLE_CYCLES + TRAFFIC_TIMEOUT + 4 * SETTLE_CYCLES) + 200 * RING_PERIOD);
    $fatal(1, "XPROP FAIL: time-out");
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin : sequence_main
    int failed;
    int wait_cycles;
    logic [31:0] status_after;
    int unknown_data_after_reset;
    int unknown_data_after_traffic;

    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    stream_valid   = '0;
    stream_last    = '0;
    stream_data    = '0;
    tr_chal_tvalid = 1'b0;
    tr_chal_tdata  = '0;
    tr_eval_tready = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;

    // Resets at their minimum lengths
    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join

    // Idle
    repeat (IDLE_CYCLES) @(negedge core_clk);
    unknown_data_after_reset = 0;
    for (int position = 0; position < 248; position++) begin
      unknown_data_after_reset += $isunknown(tr_eval_tdata[position]);
    end

    // Short segment at n = 4: two rows in each stream and the five entries
    // that it reads (low and middle address 0, high addresses 0 and 6 of
    // each lane)
    ring_access(1'b0, REG_ID, 32'd0);
    wait_cycles = 0;
    do begin
      ring_access(1'b0, REG_STATUS, 32'd0);
      wait_cycles++;
    end while (response[31:0] !== 32'd0 && wait_cycles < 40);
    ring_access(1'b1, REG_SEGMENT, {16'd0, 8'd1, 3'd0, 5'd4});
    ring_access(1'b1, REG_CONTROL, 32'd1);

    for (int stream = 0; stream < 3; stream++) begin
      beats[stream].push_back(header_beat(8'd1));
    end
    add_weight(0, TABLE_LOW, 0, 0);
    add_weight(0, TABLE_MIDDLE, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      add_weight(1 + lane / 4, TABLE_HIGH, 0, lane);
      add_weight(1 + lane / 4, TABLE_HIGH, 6, lane);
    end
    beats[0].push_back(row_beat(0, 11));
    beats[0].push_back(row_beat(5, 12));
    beats[1].push_back(row_beat(1, 13));
    beats[1].push_back(row_beat(6, 14));
    beats[2].push_back(row_beat(2, 15));
    beats[2].push_back(row_beat(15, 16));

    fork
      send_stream(0);
      send_stream(1);
      send_stream(2);
    join_none

    wait_cycles = 0;
    while (!segment_closed && wait_cycles < TRAFFIC_TIMEOUT) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    ring_access(1'b0, REG_STATUS, 32'd0);
    status_after = response[31:0];
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    unknown_data_after_traffic = 0;
    for (int position = 0; position < 248; position++) begin
      unknown_data_after_traffic += $isunknown(tr_eval_tdata[position]);
    end

    // Results
    failed = 0;
    $display("XPROP %s   edge  samples  unknown  first unknown", padded("output"));
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0 || samples[index] == 0) begin
        failed++;
        $display("XPROP %s %6d %8d %8d  at %0.3f ns, %0d bits from bit %0d", padded(names[index]),
                 known_from[index], samples[index], unknown[index], first_time[index], first_bits[index],
                 first_bit[index]);
      end else begin
        $display("XPROP %s %6d %8d %8d  none", padded(names[index]), known_from[index], samples[index], 0);
      end
    end
    $display("XPROP tr_eval_tdata (data, not checked): %0d unknown bits after reset, %0d after traffic",
             unknown_data_after_reset, unknown_data_after_traffic);
    $display("XPROP traffic: %0d evaluation beats, %0d challenges, tlast %0s, STATUS 0x%08h",
             evaluation_beats, challenges, segment_closed ? "seen" : "not seen", status_after);

    $display("XPROP start: %0d unknown output bits before the first edge", unknown_at_start);
    if (unknown_at_start == 0) begin
      $error("XPROP FAIL: the outputs were known before the first edge, so the run did not start from X");
    end else if (!segment_closed || evaluation_beats != 6) begin
      $error("XPROP FAIL: the segment did not complete");
    end else if (failed != 0) begin
      $error("XPROP FAIL: %0d outputs unknown after reset", failed);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
