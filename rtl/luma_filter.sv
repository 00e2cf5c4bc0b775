// Luma filter lane

module luma_filter (
  input  logic clk_e2,
  input  logic clk_e3,
  input  logic [3:0][9:0] e1_p,
  input  logic [3:0][9:0] e1_q,
  input  logic [2:0][9:0] e2_p,
  input  logic [2:0][9:0] e2_q,
  input  logic [3:0][9:0] e3_p,
  input  logic [3:0][9:0] e3_q,
  input  logic [6:0] tc,
  input  logic [9:0] tc_ten,
  input  logic strong_edge,
  input  logic normal_edge,
  input  logic p_side,
  input  logic q_side,
  input  logic p_take,
  input  logic q_take,
  output logic [3:0][9:0] p_out,
  output logic [3:0][9:0] q_out
);

  function automatic logic signed [15:0] clip3(
    input logic signed [15:0] low,
    input logic signed [15:0] high,
    input logic signed [15:0] value
  );
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Widen the samples
  // Arithmetic runs 16 bits wide and only the bits of each result are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic signed [15:0] p2;
  logic signed [15:0] p3;
  logic signed [15:0] q0;
  logic signed [15:0] q1;
  logic signed [15:0] q2;
  logic signed [15:0] q3;

  assign p0 = 16'(e1_p[0]);
  assign p1 = 16'(e1_p[1]);
  assign p2 = 16'(e1_p[2]);
  assign p3 = 16'(e1_p[3]);
  assign q0 = 16'(e1_q[0]);
  assign q1 = 16'(e1_q[1]);
  assign q2 = 16'(e1_q[2]);
  assign q3 = 16'(e1_q[3]);

  // Strong filter sums
  logic signed [15:0] strong_p0_sum;
  logic signed [15:0] strong_p1_sum;
  logic signed [15:0] strong_p2_sum;
  logic signed [15:0] strong_q0_sum;
  logic signed [15:0] strong_q1_sum;
  logic signed [15:0] strong_q2_sum;

  assign strong_p0_sum = p2 + (p1 <<< 1) + (p0 <<< 1) + (q0 <<< 1) + q1 + 16'sd4;
  assign strong_p1_sum = p2 + p1 + p0 + q0 + 16'sd2;
  assign strong_p2_sum = (p3 <<< 1) + p2 + (p2 <<< 1) + p1 + p0 + q0 + 16'sd4;
  assign strong_q0_sum = p1 + (p0 <<< 1) + (q0 <<< 1) + (q1 <<< 1) + q2 + 16'sd4;
  assign strong_q1_sum = p0 + q0 + q1 + q2 + 16'sd2;
  assign strong_q2_sum = p0 + q0 + q1 + q2 + (q2 <<< 1) + (q3 <<< 1) + 16'sd4;

  // Normal filter offset and the p1, q1 bases p1 + ((p2 + p0 + 1) >> 1)
  logic signed [15:0] delta_sum;
  logic signed [15:0] p1_base_sum;
  logic signed [15:0] q1_base_sum;

  assign delta_sum = (((q0 - p0) <<< 3) + (q0 - p0) - ((q1 - p1) <<< 1) - (q1 - p1) + 16'sd8) >>> 4;
  assign p1_base_sum = (p1 <<< 1) + p2 + p0 + 16'sd1;
  assign q1_base_sum = (q1 <<< 1) + q2 + q0 + 16'sd1;

  /* verilator lint_on UNUSEDSIGNAL */

  // E2 register
  logic [9:0] e2_strong_p0;
  logic [9:0] e2_strong_p1;
  logic [9:0] e2_strong_p2;
  logic [9:0] e2_strong_q0;
  logic [9:0] e2_strong_q1;
  logic [9:0] e2_strong_q2;
  logic signed [10:0] e2_delta;
  logic [10:0] e2_p1_base;
  logic [10:0] e2_q1_base;

  always_ff @(posedge clk_e2) begin
    e2_strong_p0 <= strong_p0_sum[12:3];
    e2_strong_p1 <= strong_p1_sum[11:2];
    e2_strong_p2 <= strong_p2_sum[12:3];
    e2_strong_q0 <= strong_q0_sum[12:3];
    e2_strong_q1 <= strong_q1_sum[11:2];
    e2_strong_q2 <= strong_q2_sum[12:3];
    e2_delta <= delta_sum[10:0];
    e2_p1_base <= p1_base_sum[11:1];
    e2_q1_base <= q1_base_sum[11:1];
  end

  // Thresholds as signed values
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] tc_full;
  logic signed [15:0] tc_twice;
  logic signed [15:0] tc_half;
  logic signed [15:0] delta_raw;
  logic [9:0] delta_size;

  assign tc_full = 16'(tc);
  assign tc_twice = tc_full <<< 1;
  assign tc_half = tc_full >>> 1;
  assign delta_raw = 16'(e2_delta);
  assign delta_size = delta_raw < 16'sd0 ? 10'(-delta_raw) : 10'(delta_raw);

  // Strong filter clipping to two tC around each sample
  logic signed [15:0] clipped_p0;
  logic signed [15:0] clipped_p1;
  logic signed [15:0] clipped_p2;
  logic signed [15:0] clipped_q0;
  logic signed [15:0] clipped_q1;
  logic signed [15:0] clipped_q2;

  assign clipped_p0 = clip3(16'(e2_p[0]) - tc_twice, 16'(e2_p[0]) + tc_twice, 16'(e2_strong_p0));
  assign clipped_p1 = clip3(16'(e2_p[1]) - tc_twice, 16'(e2_p[1]) + tc_twice, 16'(e2_strong_p1));
  assign clipped_p2 = clip3(16'(e2_p[2]) - tc_twice, 16'(e2_p[2]) + tc_twice, 16'(e2_strong_p2));
  assign clipped_q0 = clip3(16'(e2_q[0]) - tc_twice, 16'(e2_q[0]) + tc_twice, 16'(e2_strong_q0));
  assign clipped_q1 = clip3(16'(e2_q[1]) - tc_twice, 16'(e2_q[1]) + tc_twice, 16'(e2_strong_q1));
  assign clipped_q2 = clip3(16'(e2_q[2]) - tc_twice, 16'(e2_q[2]) + tc_twice, 16'(e2_strong_q2));

  // Normal filter offset clipped to tC, and the p1, q1 limits
  // The limits fold Clip1 into the tC / 2 window, which is exact because p1 lies inside 0..1023.
  logic signed [15:0] delta_clipped;
  logic signed [15:0] p1_low;
  logic signed [15:0] p1_high;
  logic signed [15:0] q1_low;
  logic signed [15:0] q1_high;

  assign delta_clipped = clip3(-tc_full, tc_full, delta_raw);
  assign p1_low = clip3(16'sd0, 16'sd1023, 16'(e2_p[1]) - tc_half);
  assign p1_high = clip3(16'sd0, 16'sd1023, 16'(e2_p[1]) + tc_half);
  assign q1_low = clip3(16'sd0, 16'sd1023, 16'(e2_q[1]) - tc_half);
  assign q1_high = clip3(16'sd0, 16'sd1023, 16'(e2_q[1]) + tc_half);

  /* verilator lint_on UNUSEDSIGNAL */

  // E3 register
  logic [9:0] e3_strong_p0;
  logic [9:0] e3_strong_p1;
  logic [9:0] e3_strong_p2;
  logic [9:0] e3_strong_q0;
  logic [9:0] e3_strong_q1;
  logic [9:0] e3_strong_q2;
  logic e3_normal_on;
  logic signed [7:0] e3_delta;
  logic [10:0] e3_p1_base;
  logic [10:0] e3_q1_base;
  logic [9:0] e3_p1_low;
  logic [9:0] e3_p1_high;
  logic [9:0] e3_q1_low;
  logic [9:0] e3_q1_high;

  always_ff @(posedge clk_e3) begin
    e3_strong_p0 <= clipped_p0[9:0];
    e3_strong_p1 <= clipped_p1[9:0];
    e3_strong_p2 <= clipped_p2[9:0];
    e3_strong_q0 <= clipped_q0[9:0];
    e3_strong_q1 <= clipped_q1[9:0];
    e3_strong_q2 <= clipped_q2[9:0];
    e3_normal_on <= delta_size < tc_ten;
    e3_delta <= delta_clipped[7:0];
    e3_p1_base <= e2_p1_base;
    e3_q1_base <= e2_q1_base;
    e3_p1_low <= p1_low[9:0];
    e3_p1_high <= p1_high[9:0];
    e3_q1_low <= q1_low[9:0];
    e3_q1_high <= q1_high[9:0];
  end

  // Normal filter
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] delta;
  logic signed [15:0] p1_base;
  logic signed [15:0] q1_base;
  logic signed [15:0] normal_p0;
  logic signed [15:0] normal_q0;
  logic signed [15:0] normal_p1_sum;
  logic signed [15:0] normal_q1_sum;
  logic signed [15:0] normal_p1;
  logic signed [15:0] normal_q1;

  assign delta = 16'(e3_delta);
  assign p1_base = 16'(e3_p1_base);
  assign q1_base = 16'(e3_q1_base);
  assign normal_p0 = clip3(16'sd0, 16'sd1023, 16'(e3_p[0]) + delta);
  assign normal_q0 = clip3(16'sd0, 16'sd1023, 16'(e3_q[0]) - delta);
  assign normal_p1_sum = (p1_base + delta) >>> 1;
  assign normal_q1_sum = (q1_base - delta) >>> 1;
  assign normal_p1 = clip3(16'(e3_p1_low), 16'(e3_p1_high), normal_p1_sum);
  assign normal_q1 = clip3(16'(e3_q1_low), 16'(e3_q1_high), normal_q1_sum);

  /* verilator lint_on UNUSEDSIGNAL */

  // Select per sample
  logic normal_line;

  assign normal_line = normal_edge & e3_normal_on;

  always_comb begin
    p_out = e3_p;
    q_out = e3_q;
    if (p_take & strong_edge) begin
      p_out[0] = e3_strong_p0;
      p_out[1] = e3_strong_p1;
      p_out[2] = e3_strong_p2;
    end else if (p_take & normal_line) begin
      p_out[0] = normal_p0[9:0];
      if (p_side) begin
        p_out[1] = normal_p1[9:0];
      end
    end
    if (q_take & strong_edge) begin
      q_out[0] = e3_strong_q0;
      q_out[1] = e3_strong_q1;
      q_out[2] = e3_strong_q2;
    end else if (q_take & normal_line) begin
      q_out[0] = normal_q0[9:0];
      if (q_side) begin
        q_out[1] = normal_q1[9:0];
      end
    end
  end

endmodule
