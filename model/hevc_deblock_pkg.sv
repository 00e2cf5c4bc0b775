// HEVC deblocking functions

package hevc_deblock_pkg;

  localparam int SAMPLE_MAX = 1023;

  // Side record, as the record beat carries it
  typedef struct {
    int pic;
    bit dir;
    bit side;
    int pos_x;
    int pos_y;
    bit intra;
    bit coded;
    bit bypass;
    int qp_y;
    int beta_offset_div2;
    int tc_offset_div2;
    bit deblock_disabled;
    bit cross_ok;
    bit pred_l0;
    bit pred_l1;
    int ref_l0;
    int ref_l1;
    int mv_l0_x;
    int mv_l0_y;
    int mv_l1_x;
    int mv_l1_y;
    int xbs;
    bit xcross_ok;
  } side_record_t;

  // Thresholds and enables of one segment
  typedef struct {
    int bs;
    bit filtered;
    int beta;
    int tc;
    int tc_cb;
    int tc_cr;
  } edge_params_t;

  // Luma samples of one segment: [line][position], position 0 next to the edge
  typedef int luma_side_t[4][4];

  function automatic int clip3(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Table of beta' (ITU-T H.265, clause 8.7.2.5.3)
  function automatic int beta_prime(int q);
    if (q < 16)
      return 0;
    if (q <= 28)
      return q - 10;
    return 20 + 2 * (q - 29);
  endfunction

  // Table of tC' (ITU-T H.265, clause 8.7.2.5.3)
  function automatic int tc_prime(int q);
    int high_part[12] = '{7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24};
    if (q < 18)
      return 0;
    if (q <= 26)
      return 1;
    if (q <= 30)
      return 2;
    if (q <= 34)
      return 3;
    if (q <= 37)
      return 4;
    if (q <= 39)
      return 5;
    if (q <= 41)
      return 6;
    return high_part[q - 42];
  endfunction

  // QpC for 4:2:0 (ITU-T H.265, clause 8.6.1)
  function automatic int chroma_qp(int qpi);
    int middle[14] = '{29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37};
    if (qpi < 30)
      return qpi;
    if (qpi <= 43)
      return middle[qpi - 30];
    return qpi - 6;
  endfunction

  // Count motion vectors and compare pictures
  function automatic int vector_count(side_record_t r);
    return int'(r.pred_l0) + int'(r.pred_l1);
  endfunction

  function automatic bit vectors_differ(int ax, int ay, int bx, int by);
    return (abs_int(ax - bx) >= 4) || (abs_int(ay - by) >= 4);
  endfunction

  // Boundary strength (ITU-T H.265, clause 8.7.2.4)
  function automatic int boundary_strength(side_record_t p, side_record_t q);
    int p_count;
    int q_count;
    int p_ref;
    int q_ref;
    int p_x;
    int p_y;
    int q_x;
    int q_y;
    bit straight;
    bit crossed;

    if (p.intra || q.intra)
      return 2;
    if (p.coded || q.coded)
      return 1;

    p_count = vector_count(p);
    q_count = vector_count(q);
    if (p_count != q_count)
      return 1;

    if (p_count == 1) begin
      p_ref = p.pred_l0 ? p.ref_l0 : p.ref_l1;
      q_ref = q.pred_l0 ? q.ref_l0 : q.ref_l1;
      p_x = p.pred_l0 ? p.mv_l0_x : p.mv_l1_x;
      p_y = p.pred_l0 ? p.mv_l0_y : p.mv_l1_y;
      q_x = q.pred_l0 ? q.mv_l0_x : q.mv_l1_x;
      q_y = q.pred_l0 ? q.mv_l0_y : q.mv_l1_y;
      if (p_ref != q_ref)
        return 1;
      return vectors_differ(p_x, p_y, q_x, q_y) ? 1 : 0;
    end

    if (p_count == 0)
      return 0;

    // Two vectors on each side: the same pair of pictures, in either list order
    if (!((p.ref_l0 == q.ref_l0 && p.ref_l1 == q.ref_l1) || (p.ref_l0 == q.ref_l1 && p.ref_l1 == q.ref_l0)))
      return 1;

    if (p.ref_l0 != p.ref_l1) begin
      if (p.ref_l0 == q.ref_l0)
        return (vectors_differ(p.mv_l0_x, p.mv_l0_y, q.mv_l0_x, q.mv_l0_y)
                || vectors_differ(p.mv_l1_x, p.mv_l1_y, q.mv_l1_x, q.mv_l1_y)) ? 1 : 0;
      return (vectors_differ(p.mv_l0_x, p.mv_l0_y, q.mv_l1_x, q.mv_l1_y)
              || vectors_differ(p.mv_l1_x, p.mv_l1_y, q.mv_l0_x, q.mv_l0_y)) ? 1 : 0;
    end

    // Both vectors of each side point to one picture
    straight = vectors_differ(p.mv_l0_x, p.mv_l0_y, q.mv_l0_x, q.mv_l0_y)
               || vectors_differ(p.mv_l1_x, p.mv_l1_y, q.mv_l1_x, q.mv_l1_y);
    crossed = vectors_differ(p.mv_l0_x, p.mv_l0_y, q.mv_l1_x, q.mv_l1_y)
              || vectors_differ(p.mv_l1_x, p.mv_l1_y, q.mv_l0_x, q.mv_l0_y);
    return (straight && crossed) ? 1 : 0;
  endfunction

  // Derive beta and tC for luma and both chroma components
  function automatic edge_params_t edge_params(side_record_t p, side_record_t q, int bs, bit allowed,
                                               int cb_qp_offset, int cr_qp_offset);
    edge_params_t e;
    int qpl;
    int tc_offset;

    qpl = (q.qp_y + p.qp_y + 1) >>> 1;
    tc_offset = 2 * q.tc_offset_div2;
    e.bs = bs;
    e.filtered = (bs > 0) && allowed && !q.deblock_disabled && !p.bypass && !q.bypass;
    e.beta = beta_prime(clip3(0, 51, qpl + 2 * q.beta_offset_div2)) * 4;
    e.tc = tc_prime(clip3(0, 53, qpl + 2 * (bs - 1) + tc_offset)) * 4;
    e.tc_cb = tc_prime(clip3(0, 53, chroma_qp(qpl + cb_qp_offset) + 2 + tc_offset)) * 4;
    e.tc_cr = tc_prime(clip3(0, 53, chroma_qp(qpl + cr_qp_offset) + 2 + tc_offset)) * 4;
    return e;
  endfunction

  // Luma segment decisions and filters (clauses 8.7.2.5.3 and 8.7.2.5.6)
  function automatic bit strong_line(int p0, int p3, int q0, int q3, int dpq, int beta, int tc);
    return (2 * dpq < (beta >> 2)) && (abs_int(p3 - p0) + abs_int(q0 - q3) < (beta >> 3))
           && (abs_int(p0 - q0) < ((5 * tc + 1) >> 1));
  endfunction

  function automatic void filter_luma(inout luma_side_t p, inout luma_side_t q, input int beta, input int tc);
    int dp0;
    int dp3;
    int dq0;
    int dq3;
    int d;
    bit strong_filter;
    bit extend_p;
    bit extend_q;
    luma_side_t p_in;
    luma_side_t q_in;
    int delta;
    int delta_p;
    int delta_q;

    p_in = p;
    q_in = q;
    dp0 = abs_int(p[0][2] - 2 * p[0][1] + p[0][0]);
    dp3 = abs_int(p[3][2] - 2 * p[3][1] + p[3][0]);
    dq0 = abs_int(q[0][2] - 2 * q[0][1] + q[0][0]);
    dq3 = abs_int(q[3][2] - 2 * q[3][1] + q[3][0]);
    d = dp0 + dq0 + dp3 + dq3;
    if (d >= beta)
      return;

    strong_filter = strong_line(p[0][0], p[0][3], q[0][0], q[0][3], dp0 + dq0, beta, tc)
             && strong_line(p[3][0], p[3][3], q[3][0], q[3][3], dp3 + dq3, beta, tc);
    extend_p = (dp0 + dp3) < ((beta + (beta >> 1)) >> 3);
    extend_q = (dq0 + dq3) < ((beta + (beta >> 1)) >> 3);

    for (int l = 0; l < 4; l++) begin
      int p0 = p_in[l][0];
      int p1 = p_in[l][1];
      int p2 = p_in[l][2];
      int p3 = p_in[l][3];
      int q0 = q_in[l][0];
      int q1 = q_in[l][1];
      int q2 = q_in[l][2];
      int q3 = q_in[l][3];
      if (strong_filter) begin
        p[l][0] = clip3(p0 - 2 * tc, p0 + 2 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >>> 3);
        p[l][1] = clip3(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >>> 2);
        p[l][2] = clip3(p2 - 2 * tc, p2 + 2 * tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >>> 3);
        q[l][0] = clip3(q0 - 2 * tc, q0 + 2 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >>> 3);
        q[l][1] = clip3(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >>> 2);
        q[l][2] = clip3(q2 - 2 * tc, q2 + 2 * tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >>> 3);
      end else begin
        delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >>> 4;
        if (abs_int(delta) < tc * 10) begin
          delta = clip3(-tc, tc, delta);
          p[l][0] = clip3(0, SAMPLE_MAX, p0 + delta);
          q[l][0] = clip3(0, SAMPLE_MAX, q0 - delta);
          if (extend_p) begin
            delta_p = clip3(-(tc >> 1), tc >> 1, ((((p2 + p0 + 1) >>> 1) - p1 + delta) >>> 1));
            p[l][1] = clip3(0, SAMPLE_MAX, p1 + delta_p);
          end
          if (extend_q) begin
            delta_q = clip3(-(tc >> 1), tc >> 1, ((((q2 + q0 + 1) >>> 1) - q1 - delta) >>> 1));
            q[l][1] = clip3(0, SAMPLE_MAX, q1 + delta_q);
          end
        end
      end
    end
  endfunction

  // Chroma line filter, changes p0 and q0 (clause 8.7.2.5.5)
  function automatic void filter_chroma(inout int p0, inout int q0, input int p1, input int q1, input int tc);
    int delta;
    delta = clip3(-tc, tc, ((((q0 - p0) <<< 2) + p1 - q1 + 4) >>> 3));
    p0 = clip3(0, SAMPLE_MAX, p0 + delta);
    q0 = clip3(0, SAMPLE_MAX, q0 - delta);
  endfunction

  // Pack a record into its beat
  function automatic logic [127:0] pack_record(side_record_t r);
    logic [127:0] beat;
    beat = '0;
    beat[3:0] = r.pic[3:0];
    beat[4] = r.dir;
    beat[5] = r.side;
    beat[15:6] = r.pos_x[9:0];
    beat[25:16] = r.pos_y[9:0];
    beat[26] = r.intra;
    beat[27] = r.coded;
    beat[28] = r.bypass;
    beat[35:29] = r.qp_y[6:0];
    beat[39:36] = r.beta_offset_div2[3:0];
    beat[43:40] = r.tc_offset_div2[3:0];
    beat[44] = r.deblock_disabled;
    beat[45] = r.cross_ok;
    beat[46] = r.pred_l0;
    beat[47] = r.pred_l1;
    beat[51:48] = r.ref_l0[3:0];
    beat[55:52] = r.ref_l1[3:0];
    beat[71:56] = r.mv_l0_x[15:0];
    beat[87:72] = r.mv_l0_y[15:0];
    beat[103:88] = r.mv_l1_x[15:0];
    beat[119:104] = r.mv_l1_y[15:0];
    beat[121:120] = r.xbs[1:0];
    beat[122] = r.xcross_ok;
    return beat;
  endfunction

endpackage
