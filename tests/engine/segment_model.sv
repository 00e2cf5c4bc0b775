// Reference model of one filter pass
// Written from ITU-T H.265 (HEVC), clause 8.7.2, for 10-bit luma and 4:2:0 chroma, with the
// stitcher's own rules on top: bypass on either side leaves the edge unfiltered, and a crossing
// pass inside a vertical span takes its strength and slice rule from the Q record's crossing fields.

package segment_model;
  import dbf_pkg::*;

  // Table 8-11, beta' for Q = 0..51
  localparam int BETA_PRIME[52] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18,
    20, 22, 24, 26, 28, 30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56, 58, 60, 62, 64
  };

  // Table 8-11, tC' for Q = 0..53
  localparam int TC_PRIME[54] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 6, 6,
    7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24
  };

  // Table 8-10, QpC for qPi = 30..43
  localparam int CHROMA_QP[14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};

  // Decisions seen by the model, for the testbench's counters
  typedef struct {
    int strength;
    bit filtered;
    int luma_mode;
    bit chroma_filtered;
    int cb_tc;
    int cr_tc;
  } decision_t;

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int chroma_qp(int qpi);
    if (qpi < 30) return qpi;
    if (qpi > 43) return qpi - 6;
    return CHROMA_QP[qpi - 30];
  endfunction

  function automatic bit vectors_far(int ax, int ay, int bx, int by);
    return absolute(ax - bx) >= 4 || absolute(ay - by) >= 4;
  endfunction

  // Clause 8.7.2.4
  function automatic int boundary_strength(record_t p, record_t q);
    int p_count;
    int q_count;
    int p_ref;
    int q_ref;
    int p_mv[2];
    int q_mv[2];
    bit p00;
    bit p11;
    bit p01;
    bit p10;

    if (p.intra || q.intra) return 2;
    if (p.coded || q.coded) return 1;

    p_count = int'(p.pred_l0) + int'(p.pred_l1);
    q_count = int'(q.pred_l0) + int'(q.pred_l1);
    if (p_count != q_count) return 1;

    if (p_count == 1) begin
      p_ref = p.pred_l0 ? int'(p.ref_l0) : int'(p.ref_l1);
      q_ref = q.pred_l0 ? int'(q.ref_l0) : int'(q.ref_l1);
      if (p_ref != q_ref) return 1;
      p_mv[0] = p.pred_l0 ? int'(p.mv_l0_x) : int'(p.mv_l1_x);
      p_mv[1] = p.pred_l0 ? int'(p.mv_l0_y) : int'(p.mv_l1_y);
      q_mv[0] = q.pred_l0 ? int'(q.mv_l0_x) : int'(q.mv_l1_x);
      q_mv[1] = q.pred_l0 ? int'(q.mv_l0_y) : int'(q.mv_l1_y);
      return vectors_far(p_mv[0], p_mv[1], q_mv[0], q_mv[1]) ? 1 : 0;
    end

    if (p_count == 2) begin
      if (!((p.ref_l0 == q.ref_l0 && p.ref_l1 == q.ref_l1) || (p.ref_l0 == q.ref_l1 && p.ref_l1 == q.ref_l0))) begin
        return 1;
      end
      p00 = vectors_far(int'(p.mv_l0_x), int'(p.mv_l0_y), int'(q.mv_l0_x), int'(q.mv_l0_y));
      p11 = vectors_far(int'(p.mv_l1_x), int'(p.mv_l1_y), int'(q.mv_l1_x), int'(q.mv_l1_y));
      p01 = vectors_far(int'(p.mv_l0_x), int'(p.mv_l0_y), int'(q.mv_l1_x), int'(q.mv_l1_y));
      p10 = vectors_far(int'(p.mv_l1_x), int'(p.mv_l1_y), int'(q.mv_l0_x), int'(q.mv_l0_y));
      if (p.ref_l0 != p.ref_l1) begin
        if (p.ref_l0 == q.ref_l0) return (p00 || p11) ? 1 : 0;
        return (p01 || p10) ? 1 : 0;
      end
      return ((p00 || p11) && (p01 || p10)) ? 1 : 0;
    end

    return 0;
  endfunction

  function automatic int sample(strip_t strip, int index);
    return int'(strip[10*index +: 10]);
  endfunction

  // One filter pass: returns the result that the engine must give
  function automatic engine_out_t filter_pass(engine_in_t pass, output decision_t decision);
    engine_out_t result;
    record_t p;
    record_t q;
    int strength;
    bit allowed;
    int qpl;
    int beta;
    int tc;
    int dp0;
    int dp3;
    int dq0;
    int dq3;
    int d;
    int de;
    bit dep;
    bit deq;
    bit sam[2];
    int pv[4];
    int qv[4];
    int delta;
    int delta_p;
    int delta_q;
    int qpi;
    int chroma_tc;
    int chroma_offset;

    p = pass.p_rec;
    q = pass.q_rec;
    result.valid = pass.valid;
    result.kind = pass.kind;
    result.p_strip = pass.p_strip;
    result.q_strip = pass.q_strip;
    result.tag = pass.tag;
    decision = '{default: 0};

    if (pass.xing_interior) begin
      strength = q.xbs == 2'd3 ? 2 : int'(q.xbs);
      allowed = q.xcross_ok;
    end else begin
      strength = boundary_strength(p, q);
      allowed = q.cross_ok;
    end
    decision.strength = strength;

    allowed = allowed && strength > 0 && !q.deblock_disabled && !pass.tile_block && !p.bypass && !q.bypass;
    decision.filtered = allowed;
    if (!allowed) return result;

    // Clause 8.7.2.5.3: thresholds
    qpl = (int'(p.qp_y) + int'(q.qp_y) + 1) >>> 1;
    beta = BETA_PRIME[clip3(0, 51, qpl + 2 * int'(q.beta_offset_div2))] * 4;
    tc = TC_PRIME[clip3(0, 53, qpl + 2 * (strength - 1) + 2 * int'(q.tc_offset_div2))] * 4;

    // Clause 8.7.2.5.3: decisions on lines 0 and 3
    dp0 = absolute(sample(pass.p_strip, 2) - 2 * sample(pass.p_strip, 1) + sample(pass.p_strip, 0));
    dp3 = absolute(sample(pass.p_strip, 14) - 2 * sample(pass.p_strip, 13) + sample(pass.p_strip, 12));
    dq0 = absolute(sample(pass.q_strip, 2) - 2 * sample(pass.q_strip, 1) + sample(pass.q_strip, 0));
    dq3 = absolute(sample(pass.q_strip, 14) - 2 * sample(pass.q_strip, 13) + sample(pass.q_strip, 12));
    d = dp0 + dq0 + dp3 + dq3;
    de = 0;
    dep = 0;
    deq = 0;
    if (d < beta) begin
      // Clause 8.7.2.5.6 on lines 0 and 3
      for (int i = 0; i < 2; i++) begin
        int line;
        int dpq;
        line = i == 0 ? 0 : 3;
        for (int k = 0; k < 4; k++) begin
          pv[k] = sample(pass.p_strip, 4 * line + k);
          qv[k] = sample(pass.q_strip, 4 * line + k);
        end
        dpq = i == 0 ? 2 * (dp0 + dq0) : 2 * (dp3 + dq3);
        sam[i] = dpq < (beta >> 2) && absolute(pv[3] - pv[0]) + absolute(qv[0] - qv[3]) < (beta >> 3)
                 && absolute(pv[0] - qv[0]) < ((5 * tc + 1) >> 1);
      end
      de = (sam[0] && sam[1]) ? 2 : 1;
      dep = (dp0 + dp3) < ((beta + (beta >> 1)) >> 3);
      deq = (dq0 + dq3) < ((beta + (beta >> 1)) >> 3);
    end
    decision.luma_mode = de;

    // Clause 8.7.2.5.7: each line
    for (int line = 0; line < 4 && de != 0; line++) begin
      for (int k = 0; k < 4; k++) begin
        pv[k] = sample(pass.p_strip, 4 * line + k);
        qv[k] = sample(pass.q_strip, 4 * line + k);
      end
      if (de == 2) begin
        result.p_strip[10 * (4 * line + 0) +: 10] = 10'(clip3(pv[0] - 2 * tc, pv[0] + 2 * tc, (pv[2] + 2 * pv[1] + 2 * pv[0] + 2 * qv[0] + qv[1] + 4) >> 3));
        result.p_strip[10 * (4 * line + 1) +: 10] = 10'(clip3(pv[1] - 2 * tc, pv[1] + 2 * tc, (pv[2] + pv[1] + pv[0] + qv[0] + 2) >> 2));
        result.p_strip[10 * (4 * line + 2) +: 10] = 10'(clip3(pv[2] - 2 * tc, pv[2] + 2 * tc, (2 * pv[3] + 3 * pv[2] + pv[1] + pv[0] + qv[0] + 4) >> 3));
        result.q_strip[10 * (4 * line + 0) +: 10] = 10'(clip3(qv[0] - 2 * tc, qv[0] + 2 * tc, (pv[1] + 2 * pv[0] + 2 * qv[0] + 2 * qv[1] + qv[2] + 4) >> 3));
        result.q_strip[10 * (4 * line + 1) +: 10] = 10'(clip3(qv[1] - 2 * tc, qv[1] + 2 * tc, (pv[0] + qv[0] + qv[1] + qv[2] + 2) >> 2));
        result.q_strip[10 * (4 * line + 2) +: 10] = 10'(clip3(qv[2] - 2 * tc, qv[2] + 2 * tc, (pv[0] + qv[0] + qv[1] + 3 * qv[2] + 2 * qv[3] + 4) >> 3));
      end else begin
        delta = (9 * (qv[0] - pv[0]) - 3 * (qv[1] - pv[1]) + 8) >>> 4;
        if (absolute(delta) < tc * 10) begin
          delta = clip3(-tc, tc, delta);
          result.p_strip[10 * (4 * line + 0) +: 10] = 10'(clip3(0, 1023, pv[0] + delta));
          result.q_strip[10 * (4 * line + 0) +: 10] = 10'(clip3(0, 1023, qv[0] - delta));
          if (dep) begin
            delta_p = clip3(-(tc >> 1), tc >> 1, (((pv[2] + pv[0] + 1) >> 1) - pv[1] + delta) >>> 1);
            result.p_strip[10 * (4 * line + 1) +: 10] = 10'(clip3(0, 1023, pv[1] + delta_p));
          end
          if (deq) begin
            delta_q = clip3(-(tc >> 1), tc >> 1, (((qv[2] + qv[0] + 1) >> 1) - qv[1] - delta) >>> 1);
            result.q_strip[10 * (4 * line + 1) +: 10] = 10'(clip3(0, 1023, qv[1] + delta_q));
          end
        end
      end
    end

    // Clause 8.7.2.5.5: chroma where bS is 2
    if (strength != 2 || !pass.chroma_en) return result;
    decision.chroma_filtered = 1;
    for (int component = 0; component < 2; component++) begin
      chroma_offset = component == 0 ? int'(pass.tag.cb_qp_offset) : int'(pass.tag.cr_qp_offset);
      qpi = qpl + chroma_offset;
      chroma_tc = TC_PRIME[clip3(0, 53, chroma_qp(qpi) + 2 + 2 * int'(q.tc_offset_div2))] * 4;
      if (component == 0) decision.cb_tc = chroma_tc;
      else decision.cr_tc = chroma_tc;
      for (int m = 0; m < 2; m++) begin
        int base;
        base = 16 + 4 * component + 2 * m;
        pv[0] = sample(pass.p_strip, base);
        pv[1] = sample(pass.p_strip, base + 1);
        qv[0] = sample(pass.q_strip, base);
        qv[1] = sample(pass.q_strip, base + 1);
        delta = clip3(-chroma_tc, chroma_tc, ((((qv[0] - pv[0]) << 2) + pv[1] - qv[1] + 4) >>> 3));
        result.p_strip[10 * (base) +: 10] = 10'(clip3(0, 1023, pv[0] + delta));
        result.q_strip[10 * (base) +: 10] = 10'(clip3(0, 1023, qv[0] - delta));
      end
    end
    return result;
  endfunction

endpackage
