// ---------------------------------------------------------------------------
// scu_lane_model.sv: behavioural lane for top-level unit tests
// ---------------------------------------------------------------------------
module scu_lane
  import scu_tb_field_pkg::*;
(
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

  // Cycles spent on a round before its sums leave, so tests can skew lanes
  int unsigned round_delay = 20;

  assign scan_out = '0;

  // Registered inputs
  logic         rst_q;
  logic         valid_q;
  logic [2:0]   op_q;
  logic [2:0]   lane_q;
  logic [16:0]  addr_q;
  logic [123:0] data_q;
  logic         chal_valid_q;
  logic [123:0] chal_data_q;
  logic         credit_in_q;

  always_ff @(posedge core_clk) begin
    rst_q        <= core_rst_n;
    valid_q      <= dn_valid;
    op_q         <= dn_op;
    lane_q       <= dn_lane;
    addr_q       <= dn_addr;
    data_q       <= dn_data;
    chal_valid_q <= dn_chal_valid;
    chal_data_q  <= dn_chal_data;
    credit_in_q  <= dn_credit;
  end

  // Lane state
  int   count;
  int   rows [256];
  ext_t values [3][256];
  ext_t weights [3][256];
  int   size;
  int   round;
  int   wait_cycles;
  bit   credit;
  ext_t sum0;
  ext_t sum2;
  int   rows_written;

  typedef enum int {IDLE, COMPUTE, SEND, WAIT_CHALLENGE, SEND_AB, SEND_CW, DONE} state_t;
  state_t state;

  function automatic ext_t lookup(int table_index, int j, int i);
    int lo;
    int hi;
    int level;
    int shift;
    int bits;
    int q;
    lo    = table_low_variable(table_index);
    hi    = table_high_variable(table_index);
    level = j + 1 - lo;
    if (level < 0) level = 0;
    if (level > hi - lo + 1) level = hi - lo + 1;
    shift = lo + level - j - 1;
    bits  = hi - lo + 1 - level;
    q     = (shift < 0) ? 0 : ((i >> shift) & ((1 << bits) - 1));
    return weights[table_index][heap_base(table_index, level) + q];
  endfunction

  task automatic compute_round();
    int   k;
    ext_t v0 [3];
    ext_t v1 [3];
    ext_t g0;
    ext_t g2;
    ext_t w;
    ext_t twice [3];
    int   group;
    sum0 = '0;
    sum2 = '0;
    k = 0;
    while (k < count) begin
      group = rows[k] >> 1;
      for (int t = 0; t < 3; t++) begin
        v0[t] = '0;
        v1[t] = '0;
      end
      while (k < count && (rows[k] >> 1) == group) begin
        for (int t = 0; t < 3; t++) begin
          if (rows[k] & 1) v1[t] = values[t][k];
          else             v0[t] = values[t][k];
        end
        k++;
      end
      for (int t = 0; t < 3; t++) begin
        twice[t] = e_sub(e_add(v1[t], v1[t]), v0[t]);
      end
      g0 = e_sub(e_mul(v0[0], v0[1]), v0[2]);
      g2 = e_sub(e_mul(twice[0], twice[1]), twice[2]);
      w  = e_mul(e_mul(lookup(0, round, group), lookup(1, round, group)), lookup(2, round, group));
      sum0 = e_add(sum0, e_mul(w, g0));
      sum2 = e_add(sum2, e_mul(w, g2));
    end
  endtask

  task automatic bind_round(ext_t r);
    int   k;
    int   out;
    int   group;
    ext_t v0 [3];
    ext_t v1 [3];
    k   = 0;
    out = 0;
    while (k < count) begin
      group = rows[k] >> 1;
      for (int t = 0; t < 3; t++) begin
        v0[t] = '0;
        v1[t] = '0;
      end
      while (k < count && (rows[k] >> 1) == group) begin
        for (int t = 0; t < 3; t++) begin
          if (rows[k] & 1) v1[t] = values[t][k];
          else             v0[t] = values[t][k];
        end
        k++;
      end
      rows[out] = group;
      for (int t = 0; t < 3; t++) begin
        values[t][out] = e_add(v0[t], e_mul(r, e_sub(v1[t], v0[t])));
      end
      out++;
    end
    count = out;
  endtask

  always_ff @(posedge core_clk) begin
    up_valid <= 1'b0;
    if (!rst_q) begin
      state        <= IDLE;
      count        = 0;
      credit       = 1'b1;
      up_kind      <= 2'd0;
      up_data      <= '0;
      rows_written = 0;
    end else begin
      if (credit_in_q) begin
        if (credit) $error("lane %0d: credit returned twice", lane_id);
        credit = 1'b1;
      end
      if (valid_q) begin
        case (op_q)
          3'd1: begin
            count  = 0;
            credit = 1'b1;
            state  <= IDLE;
          end
          3'd2: begin
            if (lane_q == lane_id) begin
              if (count >= 256) $error("lane %0d: row beyond capacity", lane_id);
              else begin
                if (count > 0 && int'(addr_q) <= rows[count-1]) $error("lane %0d: rows not rising", lane_id);
                rows[count] = int'(addr_q);
                values[0][count] = base(longint'(data_q[30:0]));
                values[1][count] = base(longint'(data_q[61:31]));
                values[2][count] = base(longint'(data_q[92:62]));
                count++;
                rows_written++;
              end
            end
          end
          3'd3: begin
            if (addr_q[9:8] != 2'd2 || lane_q == lane_id) begin
              weights[addr_q[9:8]][addr_q[7:0]] = data_q;
            end
          end
          3'd4: begin
            size        = int'(addr_q[4:0]);
            round       = 1;
            wait_cycles = round_delay;
            state       <= COMPUTE;
          end
          default: begin
          end
        endcase
      end

      case (state)
        COMPUTE: begin
          if (wait_cycles > 0) begin
            wait_cycles--;
          end else begin
            compute_round();
            state <= SEND;
          end
        end
        SEND: begin
          if (credit) begin
            credit = 1'b0;
            up_valid <= 1'b1;
            up_kind  <= 2'd0;
            up_data  <= {sum2, sum0};
            state    <= WAIT_CHALLENGE;
          end
        end
        WAIT_CHALLENGE: begin
          if (chal_valid_q) begin
            bind_round(chal_data_q);
            if (round == size - 3) begin
              state <= SEND_AB;
            end else begin
              round++;
              wait_cycles = round_delay;
              state <= COMPUTE;
            end
          end
        end
        SEND_AB: begin
          if (credit) begin
            credit = 1'b0;
            up_valid <= 1'b1;
            up_kind  <= 2'd1;
            up_data  <= (count > 0) ? {values[1][0], values[0][0]} : '0;
            state    <= SEND_CW;
          end
        end
        SEND_CW: begin
          if (credit) begin
            credit = 1'b0;
            up_valid <= 1'b1;
            up_kind  <= 2'd2;
            up_data  <= {weights[2][6], (count > 0) ? values[2][0] : ext_t'(0)};
            state    <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign up_count = 9'(count);
  assign up_busy  = (state != IDLE) && (state != DONE);

endmodule
