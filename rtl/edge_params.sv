// Edge strength and thresholds

module edge_params
  import dbf_pkg::*;
(
  input  logic clk_e1,
  input  logic clk_e2,
  input  logic clk_e3,
  // Records carry position and picture fields that only the tracker reads
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t p_rec,
  input  record_t q_rec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic xing_interior,
  input  logic tile_block,
  input  logic chroma_en,
  input  logic signed [4:0] cb_qp_offset,
  input  logic signed [4:0] cr_qp_offset,
  output logic [8:0] beta,
  output logic [5:0] beta_side,
  output logic [6:0] tc,
  output logic [9:0] tc_ten,
  output logic [7:0] tc_strong,
  output logic filter_on,
  output logic p_keep,
  output logic q_keep,
  output logic chroma_on,
  output logic [6:0] cb_tc,
  output logic [6:0] cr_tc
);

  function automatic logic far_apart(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] difference;
    difference = {a[15], a} - {b[15], b};
    return (difference >= 17'sd4) || (difference <= -17'sd4);
  endfunction

  // Reference pictures, zero where the list is unused
  logic [4:0] p_ref0;
  logic [4:0] p_ref1;
  logic [4:0] q_ref0;
  logic [4:0] q_ref1;

  assign p_ref0 = p_rec.pred_l0 ? {1'b1, p_rec.ref_l0} : 5'd0;
  assign p_ref1 = p_rec.pred_l1 ? {1'b1, p_rec.ref_l1} : 5'd0;
  assign q_ref0 = q_rec.pred_l0 ? {1'b1, q_rec.ref_l0} : 5'd0;
  assign q_ref1 = q_rec.pred_l1 ? {1'b1, q_rec.ref_l1} : 5'd0;

  // Vector pairs that differ by a sample or more (P list, Q list)
  logic far_00;
  logic far_11;
  logic far_01;
  logic far_10;

  assign far_00 = far_apart(p_rec.mv_l0_x, q_rec.mv_l0_x) | far_apart(p_rec.mv_l0_y, q_rec.mv_l0_y);
  assign far_11 = far_apart(p_rec.mv_l1_x, q_rec.mv_l1_x) | far_apart(p_rec.mv_l1_y, q_rec.mv_l1_y);
  assign far_01 = far_apart(p_rec.mv_l0_x, q_rec.mv_l1_x) | far_apart(p_rec.mv_l0_y, q_rec.mv_l1_y);
  assign far_10 = far_apart(p_rec.mv_l1_x, q_rec.mv_l0_x) | far_apart(p_rec.mv_l1_y, q_rec.mv_l0_y);

  // Threshold indices before clipping
  // Adding twice an offset before the halving equals adding it after, so each index is one sum.
  // The halving drops bit 0 of each sum.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [8:0] qp_sum;
  logic signed [8:0] beta_sum;
  logic signed [8:0] tc_sum;
  logic signed [8:0] tc_sum_two;
  logic signed [8:0] cb_sum;
  logic signed [8:0] cr_sum;

  assign qp_sum = 9'(p_rec.qp_y) + 9'(q_rec.qp_y) + 9'sd1;
  assign beta_sum = qp_sum + (9'(q_rec.beta_offset_div2) <<< 2);
  assign tc_sum = qp_sum + (9'(q_rec.tc_offset_div2) <<< 2);
  assign tc_sum_two = tc_sum + 9'sd4;
  assign cb_sum = qp_sum + (9'(cb_qp_offset) <<< 1);
  assign cr_sum = qp_sum + (9'(cr_qp_offset) <<< 1);
  /* verilator lint_on UNUSEDSIGNAL */

  // Edge rule of the Q side, or of the crossing edge inside a vertical span
  logic cross_allowed;
  logic edge_allowed;

  assign cross_allowed = xing_interior ? q_rec.xcross_ok : q_rec.cross_ok;
  assign edge_allowed = cross_allowed & ~q_rec.deblock_disabled & ~tile_block;

  // E1 register
  logic e1_intra;
  logic e1_coded;
  logic e1_same_00;
  logic e1_same_11;
  logic e1_same_01;
  logic e1_same_10;
  logic e1_p_two_pictures;
  logic e1_p_l0;
  logic e1_p_l1;
  logic e1_q_l0;
  logic e1_far_00;
  logic e1_far_11;
  logic e1_far_01;
  logic e1_far_10;
  logic e1_xing_interior;
  logic [1:0] e1_xbs;
  logic e1_edge_allowed;
  logic e1_p_keep;
  logic e1_q_keep;
  logic e1_chroma_en;
  logic signed [7:0] e1_beta_index;
  logic signed [7:0] e1_tc_index;
  logic signed [7:0] e1_tc_index_two;
  logic signed [7:0] e1_cb_qpi;
  logic signed [7:0] e1_cr_qpi;
  logic signed [3:0] e1_tc_offset;

  always_ff @(posedge clk_e1) begin
    e1_intra <= p_rec.intra | q_rec.intra;
    e1_coded <= p_rec.coded | q_rec.coded;
    e1_same_00 <= p_ref0 == q_ref0;
    e1_same_11 <= p_ref1 == q_ref1;
    e1_same_01 <= p_ref0 == q_ref1;
    e1_same_10 <= p_ref1 == q_ref0;
    e1_p_two_pictures <= p_ref0 != p_ref1;
    e1_p_l0 <= p_rec.pred_l0;
    e1_p_l1 <= p_rec.pred_l1;
    e1_q_l0 <= q_rec.pred_l0;
    e1_far_00 <= far_00;
    e1_far_11 <= far_11;
    e1_far_01 <= far_01;
    e1_far_10 <= far_10;
    e1_xing_interior <= xing_interior;
    e1_xbs <= q_rec.xbs;
    e1_edge_allowed <= edge_allowed;
    e1_p_keep <= p_rec.bypass;
    e1_q_keep <= q_rec.bypass;
    e1_chroma_en <= chroma_en;
    e1_beta_index <= beta_sum[8:1];
    e1_tc_index <= tc_sum[8:1];
    e1_tc_index_two <= tc_sum_two[8:1];
    e1_cb_qpi <= cb_sum[8:1];
    e1_cr_qpi <= cr_sum[8:1];
    e1_tc_offset <= q_rec.tc_offset_div2;
  end

  // Motion strength
  logic references_match;
  logic single_far;
  logic pair_far;
  logic motion_edge;

  assign references_match = (e1_same_00 & e1_same_11) | (e1_same_01 & e1_same_10);

  always_comb begin
    case ({e1_p_l0, e1_q_l0})
      2'b11: single_far = e1_far_00;
      2'b10: single_far = e1_far_01;
      2'b01: single_far = e1_far_10;
      default: single_far = e1_far_11;
    endcase
  end

  always_comb begin
    if (!e1_p_two_pictures) begin
      pair_far = (e1_far_00 | e1_far_11) & (e1_far_01 | e1_far_10);
    end else if (e1_same_00) begin
      pair_far = e1_far_00 | e1_far_11;
    end else begin
      pair_far = e1_far_01 | e1_far_10;
    end
  end

  always_comb begin
    if (!references_match) begin
      motion_edge = 1'b1;
    end else if (e1_p_l0 & e1_p_l1) begin
      motion_edge = pair_far;
    end else if (e1_p_l0 | e1_p_l1) begin
      motion_edge = single_far;
    end else begin
      motion_edge = 1'b0;
    end
  end

  // Boundary strength, or the crossing edge's own where the pass is inside a vertical span
  // A crossing strength of 3 is taken as 2.
  logic strength_nonzero;
  logic strength_two;

  always_comb begin
    if (e1_xing_interior) begin
      strength_nonzero = |e1_xbs;
      strength_two = e1_xbs[1];
    end else begin
      strength_nonzero = e1_intra | e1_coded | motion_edge;
      strength_two = e1_intra;
    end
  end

  // Luma thresholds
  logic [8:0] beta_value;
  logic [5:0] beta_side_value;
  logic [6:0] tc_one;
  logic [9:0] tc_ten_one;
  logic [7:0] tc_strong_one;
  logic [6:0] tc_two;
  logic [9:0] tc_ten_two;
  logic [7:0] tc_strong_two;

  beta_table u_beta_table (
    .index(e1_beta_index),
    .beta(beta_value),
    .beta_side(beta_side_value)
  );

  // Look up both strengths' tC in parallel with the strength logic
  tc_table u_tc_one (
    .index(e1_tc_index),
    .tc(tc_one),
    .tc_ten(tc_ten_one),
    .tc_strong(tc_strong_one)
  );

  tc_table u_tc_two (
    .index(e1_tc_index_two),
    .tc(tc_two),
    .tc_ten(tc_ten_two),
    .tc_strong(tc_strong_two)
  );

  // Chroma QP and tC index per component
  logic signed [7:0] cb_qpc;
  logic signed [7:0] cr_qpc;
  logic signed [7:0] chroma_tc_step;

  chroma_qp_table u_cb_qp (
    .qpi(e1_cb_qpi),
    .qpc(cb_qpc)
  );

  chroma_qp_table u_cr_qp (
    .qpi(e1_cr_qpi),
    .qpc(cr_qpc)
  );

  assign chroma_tc_step = (8'(e1_tc_offset) <<< 1) + 8'sd2;

  // E2 register
  logic e2_p_keep;
  logic e2_q_keep;
  logic e2_filter_on;
  logic e2_chroma_on;
  logic signed [7:0] e2_cb_tc_index;
  logic signed [7:0] e2_cr_tc_index;

  always_ff @(posedge clk_e2) begin
    beta <= beta_value;
    beta_side <= beta_side_value;
    tc <= strength_two ? tc_two : tc_one;
    tc_ten <= strength_two ? tc_ten_two : tc_ten_one;
    tc_strong <= strength_two ? tc_strong_two : tc_strong_one;
    e2_filter_on <= strength_nonzero & e1_edge_allowed;
    e2_p_keep <= e1_p_keep;
    e2_q_keep <= e1_q_keep;
    e2_chroma_on <= strength_two & e1_chroma_en;
    e2_cb_tc_index <= cb_qpc + chroma_tc_step;
    e2_cr_tc_index <= cr_qpc + chroma_tc_step;
  end

  // Chroma tC
  logic [6:0] cb_tc_value;
  logic [6:0] cr_tc_value;

  /* verilator lint_off PINCONNECTEMPTY */
  tc_table u_cb_tc (
    .index(e2_cb_tc_index),
    .tc(cb_tc_value),
    .tc_ten(),
    .tc_strong()
  );

  tc_table u_cr_tc (
    .index(e2_cr_tc_index),
    .tc(cr_tc_value),
    .tc_ten(),
    .tc_strong()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // E3 register
  always_ff @(posedge clk_e3) begin
    filter_on <= e2_filter_on;
    p_keep <= e2_p_keep;
    q_keep <= e2_q_keep;
    chroma_on <= e2_chroma_on;
    cb_tc <= cb_tc_value;
    cr_tc <= cr_tc_value;
  end

endmodule
