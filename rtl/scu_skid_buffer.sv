// ---------------------------------------------------------------------------
// scu_skid_buffer.sv: two-entry ingest buffer with registered ready
// ---------------------------------------------------------------------------
module scu_skid_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_rst_n,

  // Segment control
  input  logic        clear,
  input  logic        active,

  // Stream side
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // Merger side
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,
  input  logic        pop,
  input  logic        resume
);

  // The head always sits in one register, so the merger reads it without a
  // multiplexer in its one-cycle compare.
  logic [64:0] head_q;
  logic [64:0] spare_q;
  logic [1:0]  count_q;
  logic        ready_q;
  logic        last_held_q;

  logic        accept;
  logic [1:0]  count_next;
  logic        last_held_next;

  assign in_ready = ready_q & port_rst_n;
  assign accept   = in_valid & in_ready;

  always_comb begin
    count_next = count_q;
    if (accept && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !accept) begin
      count_next = count_q - 2'd1;
    end
  end

  // A tlast stops intake until the merger says the beat was discarded
  always_comb begin
    last_held_next = last_held_q;
    if (clear || resume) begin
      last_held_next = 1'b0;
    end
    if (accept && in_last) begin
      last_held_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_q  <= 65'd0;
      spare_q <= 65'd0;
    end else begin
      if (count_q == 2'd2 && pop) begin
        head_q <= spare_q;
      end else if (accept && (count_q == 2'd0 || pop)) begin
        head_q <= {in_last, in_data};
      end
      if (accept && count_q == 2'd1 && !pop) begin
        spare_q <= {in_last, in_data};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q     <= 2'd0;
      ready_q     <= 1'b0;
      last_held_q <= 1'b0;
    end else begin
      count_q     <= count_next;
      last_held_q <= last_held_next;
      ready_q     <= active & (count_next != 2'd2) & ~last_held_next;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head_data  = head_q[63:0];
  assign head_last  = head_q[64];

endmodule
