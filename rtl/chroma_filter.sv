// Chroma filter lane

module chroma_filter (
  input  logic clk_e3,
  input  logic [1:0][9:0] e2_p,
  input  logic [1:0][9:0] e2_q,
  input  logic [1:0][9:0] e3_p,
  input  logic [1:0][9:0] e3_q,
  input  logic [6:0] tc,
  input  logic p_take,
  input  logic q_take,
  output logic [1:0][9:0] p_out,
  output logic [1:0][9:0] q_out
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

  // Offset before clipping
  // Arithmetic runs 16 bits wide and only the bits of each result are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic signed [15:0] q0;
  logic signed [15:0] q1;
  logic signed [15:0] delta_sum;

  assign p0 = 16'(e2_p[0]);
  assign p1 = 16'(e2_p[1]);
  assign q0 = 16'(e2_q[0]);
  assign q1 = 16'(e2_q[1]);
  assign delta_sum = (((q0 - p0) <<< 2) + p1 - q1 + 16'sd4) >>> 3;

  /* verilator lint_on UNUSEDSIGNAL */

  // E3 register
  logic signed [10:0] e3_delta;

  always_ff @(posedge clk_e3) begin
    e3_delta <= delta_sum[10:0];
  end

  // Clip to tC of the component and filter p0, q0
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] tc_full;
  logic signed [15:0] delta;
  logic signed [15:0] filtered_p0;
  logic signed [15:0] filtered_q0;

  assign tc_full = 16'(tc);
  assign delta = clip3(-tc_full, tc_full, 16'(e3_delta));
  assign filtered_p0 = clip3(16'sd0, 16'sd1023, 16'(e3_p[0]) + delta);
  assign filtered_q0 = clip3(16'sd0, 16'sd1023, 16'(e3_q[0]) - delta);

  /* verilator lint_on UNUSEDSIGNAL */

  // Select per side
  assign p_out[1] = e3_p[1];
  assign q_out[1] = e3_q[1];
  assign p_out[0] = p_take ? filtered_p0[9:0] : e3_p[0];
  assign q_out[0] = q_take ? filtered_q0[9:0] : e3_q[0];

endmodule
