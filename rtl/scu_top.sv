// ---------------------------------------------------------------------------
// scu_top.sv: sumcheck unit top level with eight lanes
// ---------------------------------------------------------------------------
module scu_top
  import scu_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Ingest streams
  input  logic [63:0]  in_a_tdata,
  input  logic         in_a_tvalid,
  output logic         in_a_tready,
  input  logic         in_a_tlast,
  input  logic [63:0]  in_b_tdata,
  input  logic         in_b_tvalid,
  output logic         in_b_tready,
  input  logic         in_b_tlast,
  input  logic [63:0]  in_c_tdata,
  input  logic         in_c_tvalid,
  output logic         in_c_tready,
  input  logic         in_c_tlast,

  // Transcript
  input  logic [123:0] tr_chal_tdata,
  input  logic         tr_chal_tvalid,
  output logic         tr_chal_tready,
  output logic [247:0] tr_eval_tdata,
  output logic         tr_eval_tvalid,
  input  logic         tr_eval_tready,
  output logic         tr_eval_tlast,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_port_rst_n;
  logic core_rst_sync_n;
  logic ring_port_rst_n;
  logic ring_rst_sync_n;

  scu_reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .rst_n_in    (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_sync_n)
  );

  // Port gating copies at the west (ingest) and east (transcript) edges.
  // They take the reset one edge after the synchronizer, together with the
  // tree stage, so the ports close before any register is reset.
  localparam int PORT_WEST = 0;
  localparam int PORT_EAST = 1;

  logic [1:0] port_copy_rst_n;
  logic       west_port_rst_n;
  logic       east_port_rst_n;

  scu_reset_copy #(
    .COPIES (2)
  ) u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_port_rst_n),
    .rst_n_out (port_copy_rst_n)
  );

  assign west_port_rst_n = port_copy_rst_n[PORT_WEST];
  assign east_port_rst_n = port_copy_rst_n[PORT_EAST];

  // Reset tree fan-out, one flop a region
  localparam int TREE_WEST      = 0;
  localparam int TREE_SPINE     = 1;
  localparam int TREE_CHALLENGE = 2;
  localparam int TREE_REDUCE    = 3;
  localparam int TREE_FINISH    = 4;
  localparam int TREE_COLUMN    = 5;
  localparam int TREE_COPIES    = TREE_COLUMN + 4;

  logic [TREE_COPIES-1:0] tree_rst_n;

  scu_reset_copy #(
    .COPIES (TREE_COPIES)
  ) u_tree_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .rst_n_out (tree_rst_n)
  );

  scu_reset_sync #(
    .TREE_STAGE (1'b0)
  ) u_ring_reset (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .rst_n_in    (ring_rst_n),
    .port_rst_n  (ring_port_rst_n),
    .logic_rst_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Register ring and segment control
  // ---------------------------------------------------------------------------
  logic [4:0]  launch_size;
  logic [7:0]  launch_segment;
  logic        start_toggle;
  logic        status_ack_toggle;
  logic        status_toggle;
  logic [12:0] status_snapshot;

  scu_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .port_rst_n        (ring_port_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .launch_size       (launch_size),
    .launch_segment    (launch_segment),
    .start_toggle      (start_toggle),
    .status_ack_toggle (status_ack_toggle),
    .core_rst_n        (core_port_rst_n),
    .status_toggle     (status_toggle),
    .status_snapshot   (status_snapshot)
  );

  logic        segment_start;
  logic [4:0]  segment_size;
  logic [7:0]  segment_number;
  logic        lanes_started;
  logic        segment_failed;
  logic        ingest_error;
  logic [3:0]  ingest_cause;
  logic        round_closed;
  logic        segment_done;

  scu_top_ctrl u_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (tree_rst_n[TREE_WEST]),
    .ring_rst_n        (ring_rst_sync_n),
    .launch_size       (launch_size),
    .launch_segment    (launch_segment),
    .start_toggle      (start_toggle),
    .status_ack_toggle (status_ack_toggle),
    .status_toggle     (status_toggle),
    .status_snapshot   (status_snapshot),
    .segment_start     (segment_start),
    .segment_size      (segment_size),
    .segment_number    (segment_number),
    .lanes_started     (lanes_started),
    .segment_failed    (segment_failed),
    .error             (ingest_error),
    .error_cause       (ingest_cause),
    .round_closed      (round_closed),
    .segment_done      (segment_done)
  );

  // ---------------------------------------------------------------------------
  // Ingest and down bus
  // ---------------------------------------------------------------------------
  logic         bus_valid;
  logic [2:0]   bus_op;
  logic [2:0]   bus_lane;
  logic [16:0]  bus_addr;
  logic [123:0] bus_data;

  scu_ingest u_ingest (
    .core_clk       (core_clk),
    .core_rst_n     (tree_rst_n[TREE_WEST]),
    .port_rst_n     (west_port_rst_n),
    .in_a_tdata     (in_a_tdata),
    .in_a_tvalid    (in_a_tvalid),
    .in_a_tlast     (in_a_tlast),
    .in_a_tready    (in_a_tready),
    .in_b_tdata     (in_b_tdata),
    .in_b_tvalid    (in_b_tvalid),
    .in_b_tlast     (in_b_tlast),
    .in_b_tready    (in_b_tready),
    .in_c_tdata     (in_c_tdata),
    .in_c_tvalid    (in_c_tvalid),
    .in_c_tlast     (in_c_tlast),
    .in_c_tready    (in_c_tready),
    .segment_start  (segment_start),
    .segment_size   (segment_size),
    .segment_number (segment_number),
    .lanes_started  (lanes_started),
    .segment_failed (segment_failed),
    .error          (ingest_error),
    .error_cause    (ingest_cause),
    .dn_valid       (bus_valid),
    .dn_op          (bus_op),
    .dn_lane        (bus_lane),
    .dn_addr        (bus_addr),
    .dn_data        (bus_data)
  );

  logic [3:0]        column_valid;
  logic [3:0][2:0]   column_op;
  logic [3:0][2:0]   column_lane;
  logic [3:0][16:0]  column_addr;
  logic [3:0][123:0] column_data;

  scu_spine_bus u_spine_bus (
    .core_clk     (core_clk),
    .core_rst_n   (tree_rst_n[TREE_SPINE]),
    .scan_en      (scan_en),
    .in_valid     (bus_valid),
    .in_op        (bus_op),
    .in_lane      (bus_lane),
    .in_addr      (bus_addr),
    .in_data      (bus_data),
    .column_valid (column_valid),
    .column_op    (column_op),
    .column_lane  (column_lane),
    .column_addr  (column_addr),
    .column_data  (column_data)
  );

  // ---------------------------------------------------------------------------
  // Challenge broadcast
  // ---------------------------------------------------------------------------
  logic         round_open;
  logic         round_is_lane;
  logic         challenge_taken;
  logic         lane_chal_valid;
  logic [123:0] lane_chal_data;
  logic         finish_chal_valid;
  logic [123:0] finish_chal_data;

  scu_chal_bcast u_chal_bcast (
    .core_clk          (core_clk),
    .core_rst_n        (tree_rst_n[TREE_CHALLENGE]),
    .port_rst_n        (east_port_rst_n),
    .scan_en           (scan_en),
    .tr_chal_tdata     (tr_chal_tdata),
    .tr_chal_tvalid    (tr_chal_tvalid),
    .tr_chal_tready    (tr_chal_tready),
    .round_open        (round_open),
    .round_is_lane     (round_is_lane),
    .challenge_taken   (challenge_taken),
    .lane_chal_valid   (lane_chal_valid),
    .lane_chal_data    (lane_chal_data),
    .finish_chal_valid (finish_chal_valid),
    .finish_chal_data  (finish_chal_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [7:0]        dn_credit;
  logic [7:0]        up_valid;
  logic [7:0][1:0]   up_kind;
  logic [7:0][247:0] up_data;

  scu_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 0]),
    .lane_id       (3'd0),
    .dn_valid      (column_valid[0]),
    .dn_op         (column_op[0]),
    .dn_lane       (column_lane[0]),
    .dn_addr       (column_addr[0]),
    .dn_data       (column_data[0]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[0]),
    .up_valid      (up_valid[0]),
    .up_kind       (up_kind[0]),
    .up_data       (up_data[0]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 1]),
    .lane_id       (3'd1),
    .dn_valid      (column_valid[1]),
    .dn_op         (column_op[1]),
    .dn_lane       (column_lane[1]),
    .dn_addr       (column_addr[1]),
    .dn_data       (column_data[1]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[1]),
    .up_valid      (up_valid[1]),
    .up_kind       (up_kind[1]),
    .up_data       (up_data[1]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 2]),
    .lane_id       (3'd2),
    .dn_valid      (column_valid[2]),
    .dn_op         (column_op[2]),
    .dn_lane       (column_lane[2]),
    .dn_addr       (column_addr[2]),
    .dn_data       (column_data[2]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[2]),
    .up_valid      (up_valid[2]),
    .up_kind       (up_kind[2]),
    .up_data       (up_data[2]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 3]),
    .lane_id       (3'd3),
    .dn_valid      (column_valid[3]),
    .dn_op         (column_op[3]),
    .dn_lane       (column_lane[3]),
    .dn_addr       (column_addr[3]),
    .dn_data       (column_data[3]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[3]),
    .up_valid      (up_valid[3]),
    .up_kind       (up_kind[3]),
    .up_data       (up_data[3]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 0]),
    .lane_id       (3'd4),
    .dn_valid      (column_valid[0]),
    .dn_op         (column_op[0]),
    .dn_lane       (column_lane[0]),
    .dn_addr       (column_addr[0]),
    .dn_data       (column_data[0]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[4]),
    .up_valid      (up_valid[4]),
    .up_kind       (up_kind[4]),
    .up_data       (up_data[4]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 1]),
    .lane_id       (3'd5),
    .dn_valid      (column_valid[1]),
    .dn_op         (column_op[1]),
    .dn_lane       (column_lane[1]),
    .dn_addr       (column_addr[1]),
    .dn_data       (column_data[1]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[5]),
    .up_valid      (up_valid[5]),
    .up_kind       (up_kind[5]),
    .up_data       (up_data[5]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane6 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 2]),
    .lane_id       (3'd6),
    .dn_valid      (column_valid[2]),
    .dn_op         (column_op[2]),
    .dn_lane       (column_lane[2]),
    .dn_addr       (column_addr[2]),
    .dn_data       (column_data[2]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[6]),
    .up_valid      (up_valid[6]),
    .up_kind       (up_kind[6]),
    .up_data       (up_data[6]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  scu_lane u_lane7 (
    .core_clk      (core_clk),
    .core_rst_n    (tree_rst_n[TREE_COLUMN + 3]),
    .lane_id       (3'd7),
    .dn_valid      (column_valid[3]),
    .dn_op         (column_op[3]),
    .dn_lane       (column_lane[3]),
    .dn_addr       (column_addr[3]),
    .dn_data       (column_data[3]),
    .dn_chal_valid (lane_chal_valid),
    .dn_chal_data  (lane_chal_data),
    .dn_credit     (dn_credit[7]),
    .up_valid      (up_valid[7]),
    .up_kind       (up_kind[7]),
    .up_data       (up_data[7]),
    .up_count      (),
    .up_busy       (),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Top chains are stitched in layout, core_clk chains first and the
  // ring_clk chain on the last bit
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Reducer and finisher
  // ---------------------------------------------------------------------------
  logic         bound_valid;
  logic [2:0]   bound_lane;
  logic [1:0]   bound_kind;
  logic [247:0] bound_data;
  logic         finish_valid;
  logic [247:0] finish_data;
  logic         finish_round;
  logic         finish_last;
  logic         finish_taken;

  scu_reduce u_reduce (
    .core_clk        (core_clk),
    .core_rst_n      (tree_rst_n[TREE_REDUCE]),
    .port_rst_n      (east_port_rst_n),
    .scan_en         (scan_en),
    .up_valid        (up_valid),
    .up_kind         (up_kind),
    .up_data         (up_data),
    .dn_credit       (dn_credit),
    .bound_valid     (bound_valid),
    .bound_lane      (bound_lane),
    .bound_kind      (bound_kind),
    .bound_data      (bound_data),
    .finish_valid    (finish_valid),
    .finish_data     (finish_data),
    .finish_round    (finish_round),
    .finish_last     (finish_last),
    .finish_taken    (finish_taken),
    .tr_eval_tdata   (tr_eval_tdata),
    .tr_eval_tvalid  (tr_eval_tvalid),
    .tr_eval_tready  (tr_eval_tready),
    .tr_eval_tlast   (tr_eval_tlast),
    .round_open      (round_open),
    .round_is_lane   (round_is_lane),
    .challenge_taken (challenge_taken),
    .round_closed    (round_closed),
    .segment_done    (segment_done)
  );

  scu_finish u_finish (
    .core_clk    (core_clk),
    .core_rst_n  (tree_rst_n[TREE_FINISH]),
    .scan_en     (scan_en),
    .bound_valid (bound_valid),
    .bound_lane  (bound_lane),
    .bound_kind  (bound_kind),
    .bound_data  (bound_data),
    .chal_valid  (finish_chal_valid),
    .chal_data   (finish_chal_data),
    .beat_valid  (finish_valid),
    .beat_data   (finish_data),
    .beat_round  (finish_round),
    .beat_last   (finish_last),
    .beat_taken  (finish_taken)
  );

endmodule
