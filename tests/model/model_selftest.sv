// Deblocking model self-test

module model_selftest;
  import hevc_deblock_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, int actual, int expected);
    if (actual != expected) begin
      $display("  FAIL %s: %0d, expected %0d", what, actual, expected);
      failures++;
    end
  endtask

  function automatic side_record_t inter_block(bit l0, bit l1, int ref0, int ref1, int mv0x, int mv0y, int mv1x, int mv1y);
    side_record_t r;
    r = '{default: 0};
    r.pred_l0 = l0;
    r.pred_l1 = l1;
    r.ref_l0 = ref0;
    r.ref_l1 = ref1;
    r.mv_l0_x = mv0x;
    r.mv_l0_y = mv0y;
    r.mv_l1_x = mv1x;
    r.mv_l1_y = mv1y;
    return r;
  endfunction

  initial begin
    side_record_t p;
    side_record_t q;
    edge_params_t e;
    luma_side_t p_luma;
    luma_side_t q_luma;
    int p0;
    int q0;

    // Check the threshold tables at their ends and steps
    $display("model: tables");
    expect_equal("beta'(15)", beta_prime(15), 0);
    expect_equal("beta'(16)", beta_prime(16), 6);
    expect_equal("beta'(28)", beta_prime(28), 18);
    expect_equal("beta'(29)", beta_prime(29), 20);
    expect_equal("beta'(51)", beta_prime(51), 64);
    expect_equal("tC'(17)", tc_prime(17), 0);
    expect_equal("tC'(18)", tc_prime(18), 1);
    expect_equal("tC'(27)", tc_prime(27), 2);
    expect_equal("tC'(35)", tc_prime(35), 4);
    expect_equal("tC'(39)", tc_prime(39), 5);
    expect_equal("tC'(41)", tc_prime(41), 6);
    expect_equal("tC'(42)", tc_prime(42), 7);
    expect_equal("tC'(47)", tc_prime(47), 13);
    expect_equal("tC'(53)", tc_prime(53), 24);
    expect_equal("QpC(29)", chroma_qp(29), 29);
    expect_equal("QpC(30)", chroma_qp(30), 29);
    expect_equal("QpC(35)", chroma_qp(35), 33);
    expect_equal("QpC(42)", chroma_qp(42), 37);
    expect_equal("QpC(43)", chroma_qp(43), 37);
    expect_equal("QpC(44)", chroma_qp(44), 38);
    expect_equal("QpC(-5)", chroma_qp(-5), -5);

    // Check boundary strength cases
    $display("model: boundary strength");
    p = inter_block(1, 0, 3, 0, 0, 0, 0, 0);
    q = inter_block(1, 0, 3, 0, 3, -3, 0, 0);
    expect_equal("one vector, step 3", boundary_strength(p, q), 0);
    q.mv_l0_y = 4;
    expect_equal("one vector, step 4", boundary_strength(p, q), 1);
    q = inter_block(0, 1, 0, 3, 0, 0, 1, 1);
    expect_equal("one vector, other list, same picture", boundary_strength(p, q), 0);
    q.ref_l1 = 2;
    expect_equal("one vector, other picture", boundary_strength(p, q), 1);
    q = inter_block(1, 1, 3, 2, 0, 0, 0, 0);
    expect_equal("vector counts differ", boundary_strength(p, q), 1);
    p = inter_block(1, 1, 1, 2, 0, 0, 8, 8);
    q = inter_block(1, 1, 2, 1, 8, 8, 0, 0);
    expect_equal("two pictures, lists swapped, same vectors", boundary_strength(p, q), 0);
    q.mv_l1_x = 4;
    expect_equal("two pictures, lists swapped, step 4", boundary_strength(p, q), 1);
    p = inter_block(1, 1, 1, 1, 0, 0, 0, 0);
    q = inter_block(1, 1, 1, 1, 4, 0, 4, 0);
    expect_equal("one picture twice, all pairs differ", boundary_strength(p, q), 1);
    p = inter_block(1, 1, 1, 1, 0, 0, 4, 0);
    q = inter_block(1, 1, 1, 1, 4, 0, 0, 0);
    expect_equal("one picture twice, both crossed pairs match", boundary_strength(p, q), 0);

    // One list pair differs and one crossed pair differs: bS 1 (ITU-T H.265, clause 8.7.2.4)
    p = inter_block(1, 1, 1, 1, 0, 0, 8, 0);
    q = inter_block(1, 1, 1, 1, 0, 0, 0, 0);
    expect_equal("one picture twice, list 1 pair and a crossed pair differ", boundary_strength(p, q), 1);
    p.coded = 1;
    expect_equal("coded", boundary_strength(p, q), 1);
    q.intra = 1;
    expect_equal("intra", boundary_strength(p, q), 2);

    // Derive thresholds for QpY 37, intra, Cr offset +5
    $display("model: Cr offset +5 at QpY 37");
    p = '{default: 0};
    q = '{default: 0};
    p.qp_y = 37;
    q.qp_y = 37;
    p.intra = 1;
    e = edge_params(p, q, boundary_strength(p, q), 1'b1, 0, 5);
    expect_equal("bS", e.bs, 2);
    expect_equal("filtered", int'(e.filtered), 1);
    expect_equal("beta", e.beta, 144);
    expect_equal("luma tC", e.tc, 20);
    expect_equal("Cb tC", e.tc_cb, 16);
    expect_equal("Cr tC", e.tc_cr, 20);
    p0 = 400;
    q0 = 600;
    filter_chroma(p0, q0, 400, 600, e.tc_cr);
    expect_equal("Cr p0", p0, 420);
    expect_equal("Cr q0", q0, 580);

    // Use the Q side's offsets and bypass from either side
    q.tc_offset_div2 = -2;
    q.beta_offset_div2 = 3;
    p.tc_offset_div2 = 6;
    e = edge_params(p, q, 2, 1'b1, 0, 0);
    expect_equal("beta with Q offset", e.beta, 4 * beta_prime(43));
    expect_equal("tC with Q offset", e.tc, 4 * tc_prime(35));
    p.bypass = 1;
    e = edge_params(p, q, 2, 1'b1, 0, 0);
    expect_equal("bypass on P", int'(e.filtered), 0);
    p.bypass = 0;
    q.deblock_disabled = 1;
    e = edge_params(p, q, 2, 1'b1, 0, 0);
    expect_equal("deblocking disabled on Q", int'(e.filtered), 0);

    // Filter a flat step with the strong filter
    $display("model: luma filters");
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++) begin
        p_luma[l][k] = 500;
        q_luma[l][k] = 520;
      end
    filter_luma(p_luma, q_luma, 144, 20);
    expect_equal("strong p2", p_luma[1][2], 503);
    expect_equal("strong p1", p_luma[1][1], 505);
    expect_equal("strong p0", p_luma[1][0], 508);
    expect_equal("strong q0", q_luma[1][0], 513);
    expect_equal("strong q1", q_luma[1][1], 515);
    expect_equal("strong q2", q_luma[1][2], 518);
    expect_equal("strong p3", p_luma[1][3], 500);

    // Filter a larger step with the normal filter
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++) begin
        p_luma[l][k] = 500;
        q_luma[l][k] = 560;
      end
    filter_luma(p_luma, q_luma, 144, 20);
    expect_equal("normal p2", p_luma[2][2], 500);
    expect_equal("normal p1", p_luma[2][1], 510);
    expect_equal("normal p0", p_luma[2][0], 520);
    expect_equal("normal q0", q_luma[2][0], 540);
    expect_equal("normal q1", q_luma[2][1], 550);
    expect_equal("normal q2", q_luma[2][2], 560);

    // Leave a textured segment alone
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++) begin
        p_luma[l][k] = (k % 2 == 0) ? 500 : 600;
        q_luma[l][k] = 560;
      end
    filter_luma(p_luma, q_luma, 144, 20);
    expect_equal("textured p0", p_luma[0][0], 500);
    expect_equal("textured q0", q_luma[0][0], 560);

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL: %0d checks", failures);
    $finish;
  end

endmodule
