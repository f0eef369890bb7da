// ---------------------------------------------------------------------------
// scu_reset_sync.sv: clocked reset synchronizer with test bypass
// ---------------------------------------------------------------------------
module scu_reset_sync #(
  parameter bit TREE_STAGE = 1'b1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic rst_n_sync;
  logic tree_rst_n;

  // Assertion and release are both clocked
  scu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // The register tree hangs off a flop of its own, apart from the port gates
  // and the other domain's synchronizer.
  if (TREE_STAGE) begin : g_tree
    logic tree_q;

    always_ff @(posedge clk) begin
      tree_q <= rst_n_sync;
    end

    assign tree_rst_n = tree_q;
  end else begin : g_direct
    assign tree_rst_n = rst_n_sync;
  end

  // Scan takes the pin, since the synchronizer flops are off the chains
  assign port_rst_n  = test_mode ? rst_n_in : rst_n_sync;
  assign logic_rst_n = test_mode ? rst_n_in : tree_rst_n;

endmodule
