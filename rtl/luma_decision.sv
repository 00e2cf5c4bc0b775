// Luma filter decisions

module luma_decision (
  input  logic clk_e1,
  input  logic clk_e2,
  input  logic clk_e3,
  input  logic [3:0][9:0] p_first,
  input  logic [3:0][9:0] q_first,
  input  logic [3:0][9:0] p_last,
  input  logic [3:0][9:0] q_last,
  input  logic [8:0] beta,
  input  logic [5:0] beta_side,
  input  logic [7:0] tc_strong,
  output logic strong_edge,
  output logic normal_edge,
  output logic p_side,
  output logic q_side
);

  function automatic logic [10:0] curvature(input logic [2:0][9:0] line);
    logic signed [12:0] sum;
    sum = 13'(line[2]) - (13'(line[1]) <<< 1) + 13'(line[0]);
    return sum < 13'sd0 ? 11'(-sum) : 11'(sum);
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    return a > b ? a - b : b - a;
  endfunction

  // E1 register: gradients and flatness of the first and last lines
  logic [10:0] e1_dp0;
  logic [10:0] e1_dq0;
  logic [10:0] e1_dp3;
  logic [10:0] e1_dq3;
  logic [9:0] e1_p_flat0;
  logic [9:0] e1_q_flat0;
  logic [9:0] e1_p_flat3;
  logic [9:0] e1_q_flat3;
  logic [9:0] e1_step0;
  logic [9:0] e1_step3;

  always_ff @(posedge clk_e1) begin
    e1_dp0 <= curvature(p_first[2:0]);
    e1_dq0 <= curvature(q_first[2:0]);
    e1_dp3 <= curvature(p_last[2:0]);
    e1_dq3 <= curvature(q_last[2:0]);
    e1_p_flat0 <= distance(p_first[3], p_first[0]);
    e1_q_flat0 <= distance(q_first[0], q_first[3]);
    e1_p_flat3 <= distance(p_last[3], p_last[0]);
    e1_q_flat3 <= distance(q_last[0], q_last[3]);
    e1_step0 <= distance(p_first[0], q_first[0]);
    e1_step3 <= distance(p_last[0], q_last[0]);
  end

  // E2 register: decision sums
  logic [12:0] e2_d;
  logic [11:0] e2_dpq0;
  logic [11:0] e2_dpq3;
  logic [11:0] e2_dp;
  logic [11:0] e2_dq;
  logic [10:0] e2_flat0;
  logic [10:0] e2_flat3;
  logic [9:0] e2_step0;
  logic [9:0] e2_step3;

  always_ff @(posedge clk_e2) begin
    e2_d <= 13'(e1_dp0) + 13'(e1_dq0) + 13'(e1_dp3) + 13'(e1_dq3);
    e2_dpq0 <= 12'(e1_dp0) + 12'(e1_dq0);
    e2_dpq3 <= 12'(e1_dp3) + 12'(e1_dq3);
    e2_dp <= 12'(e1_dp0) + 12'(e1_dp3);
    e2_dq <= 12'(e1_dq0) + 12'(e1_dq3);
    e2_flat0 <= 11'(e1_p_flat0) + 11'(e1_q_flat0);
    e2_flat3 <= 11'(e1_p_flat3) + 11'(e1_q_flat3);
    e2_step0 <= e1_step0;
    e2_step3 <= e1_step3;
  end

  // Strong filter test of one line, with dpq doubled
  logic smooth;
  logic strong_first;
  logic strong_last;

  assign smooth = e2_d < 13'(beta);
  assign strong_first = ({e2_dpq0, 1'b0} < 13'(beta[8:2])) & (e2_flat0 < 11'(beta[8:3])) & (e2_step0 < 10'(tc_strong));
  assign strong_last = ({e2_dpq3, 1'b0} < 13'(beta[8:2])) & (e2_flat3 < 11'(beta[8:3])) & (e2_step3 < 10'(tc_strong));

  // E3 register: dE, dEp and dEq
  always_ff @(posedge clk_e3) begin
    strong_edge <= smooth & strong_first & strong_last;
    normal_edge <= smooth & ~(strong_first & strong_last);
    p_side <= smooth & (e2_dp < 12'(beta_side));
    q_side <= smooth & (e2_dq < 12'(beta_side));
  end

endmodule
