--- a/model/hevc_deblock_pkg.sv
+++ b/model/hevc_deblock_pkg.sv
@@ -39,6 +39,8 @@
     int tc;
     int tc_cb;
     int tc_cr;
+    bit keep_p;
+    bit keep_q;
   } edge_params_t;
 
   // Luma samples of one segment: [line][position], position 0 next to the edge
@@ -172,7 +174,9 @@
     qpl = (q.qp_y + p.qp_y + 1) >>> 1;
     tc_offset = 2 * q.tc_offset_div2;
     e.bs = bs;
-    e.filtered = (bs > 0) && allowed && !q.deblock_disabled && !p.bypass && !q.bypass;
+    e.filtered = (bs > 0) && allowed && !q.deblock_disabled;
+    e.keep_p = p.bypass;
+    e.keep_q = q.bypass;
     e.beta = beta_prime(clip3(0, 51, qpl + 2 * q.beta_offset_div2)) * 4;
     e.tc = tc_prime(clip3(0, 53, qpl + 2 * (bs - 1) + tc_offset)) * 4;
     e.tc_cb = tc_prime(clip3(0, 53, chroma_qp(qpl + cb_qp_offset) + 2 + tc_offset)) * 4;
@@ -186,7 +190,8 @@
            && (abs_int(p0 - q0) < ((5 * tc + 1) >> 1));
   endfunction
 
-  function automatic void filter_luma(inout luma_side_t p, inout luma_side_t q, input int beta, input int tc);
+  function automatic void filter_luma(inout luma_side_t p, inout luma_side_t q, input int beta, input int tc,
+                                      input bit keep_p, input bit keep_q);
     int dp0;
     int dp3;
     int dq0;
@@ -249,14 +254,23 @@
         end
       end
     end
+
+    // Restore a lossless side, as nDp or nDq of 0 does in clause 8.7.2.5.7
+    if (keep_p)
+      p = p_in;
+    if (keep_q)
+      q = q_in;
   endfunction
 
-  // Chroma line filter, changes p0 and q0 (clause 8.7.2.5.5)
-  function automatic void filter_chroma(inout int p0, inout int q0, input int p1, input int q1, input int tc);
+  // Chroma line filter, changes p0 and q0 except on a lossless side (clauses 8.7.2.5.5 and 8.7.2.5.8)
+  function automatic void filter_chroma(inout int p0, inout int q0, input int p1, input int q1, input int tc,
+                                        input bit keep_p, input bit keep_q);
     int delta;
     delta = clip3(-tc, tc, ((((q0 - p0) <<< 2) + p1 - q1 + 4) >>> 3));
-    p0 = clip3(0, SAMPLE_MAX, p0 + delta);
-    q0 = clip3(0, SAMPLE_MAX, q0 - delta);
+    if (!keep_p)
+      p0 = clip3(0, SAMPLE_MAX, p0 + delta);
+    if (!keep_q)
+      q0 = clip3(0, SAMPLE_MAX, q0 - delta);
   endfunction
 
   // Pack a record into its beat
--- a/model/stitch_model.sv
+++ b/model/stitch_model.sv
@@ -644,7 +644,7 @@
             p[l][k] = luma[4 * half + l][3 - k];
             q[l][k] = luma[4 * half + l][4 + k];
           end
-        filter_luma(p, q, e.beta, e.tc);
+        filter_luma(p, q, e.beta, e.tc, e.keep_p, e.keep_q);
         for (int l = 0; l < 4; l++)
           for (int k = 0; k < 4; k++) begin
             luma[4 * half + l][3 - k] = p[l][k];
@@ -656,7 +656,7 @@
               p0 = chroma[component][2 * half + m][1];
               q0 = chroma[component][2 * half + m][2];
               filter_chroma(p0, q0, chroma[component][2 * half + m][0], chroma[component][2 * half + m][3],
-                            (component == 1) ? e.tc_cr : e.tc_cb);
+                            (component == 1) ? e.tc_cr : e.tc_cb, e.keep_p, e.keep_q);
               chroma[component][2 * half + m][1] = p0;
               chroma[component][2 * half + m][2] = q0;
             end
@@ -686,7 +686,7 @@
               p[l][k] = luma[3 - k][4 * s + l];
               q[l][k] = luma[4 + k][4 * s + l];
             end
-          filter_luma(p, q, e.beta, e.tc);
+          filter_luma(p, q, e.beta, e.tc, e.keep_p, e.keep_q);
           for (int l = 0; l < 4; l++)
             for (int k = 0; k < 4; k++) begin
               luma[3 - k][4 * s + l] = p[l][k];
@@ -698,7 +698,7 @@
                 p0 = chroma[component][1][2 * s + m];
                 q0 = chroma[component][2][2 * s + m];
                 filter_chroma(p0, q0, chroma[component][0][2 * s + m], chroma[component][3][2 * s + m],
-                              (component == 1) ? e.tc_cr : e.tc_cb);
+                              (component == 1) ? e.tc_cr : e.tc_cb, e.keep_p, e.keep_q);
                 chroma[component][1][2 * s + m] = p0;
                 chroma[component][2][2 * s + m] = q0;
               end
@@ -734,7 +734,7 @@
         end
       e = span_edge(segment);
       if (e.filtered)
-        filter_luma(p, q, e.beta, e.tc);
+        filter_luma(p, q, e.beta, e.tc, e.keep_p, e.keep_q);
       for (int l = 0; l < 4; l++)
         for (int k = 0; k < 3; k++) begin
           expect_sample(COMPONENT_LUMA, xs + l, yb - 1 - k, p[l][k]);
@@ -748,7 +748,7 @@
           q0 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2);
           q1 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2 + 1);
           if (e.filtered && e.bs == 2)
-            filter_chroma(p0, q0, p1, q1, (component == 1) ? e.tc_cr : e.tc_cb);
+            filter_chroma(p0, q0, p1, q1, (component == 1) ? e.tc_cr : e.tc_cb, e.keep_p, e.keep_q);
           expect_sample(COMPONENT_CB + component, xs / 2 + m, yb / 2 - 1, p0);
           expect_sample(COMPONENT_CB + component, xs / 2 + m, yb / 2, q0);
         end
--- a/tests/model/model_selftest.sv
+++ b/tests/model/model_selftest.sv
@@ -109,11 +109,11 @@
     expect_equal("Cr tC", e.tc_cr, 20);
     p0 = 400;
     q0 = 600;
-    filter_chroma(p0, q0, 400, 600, e.tc_cr);
+    filter_chroma(p0, q0, 400, 600, e.tc_cr, e.keep_p, e.keep_q);
     expect_equal("Cr p0", p0, 420);
     expect_equal("Cr q0", q0, 580);
 
-    // Use the Q side's offsets and bypass from either side
+    // Use the Q side's offsets, and keep only a bypass side unmodified
     q.tc_offset_div2 = -2;
     q.beta_offset_div2 = 3;
     p.tc_offset_div2 = 6;
@@ -122,7 +122,14 @@
     expect_equal("tC with Q offset", e.tc, 4 * tc_prime(35));
     p.bypass = 1;
     e = edge_params(p, q, 2, 1'b1, 0, 0);
-    expect_equal("bypass on P", int'(e.filtered), 0);
+    expect_equal("bypass on P, filtered", int'(e.filtered), 1);
+    expect_equal("bypass on P, P kept", int'(e.keep_p), 1);
+    expect_equal("bypass on P, Q kept", int'(e.keep_q), 0);
+    p0 = 400;
+    q0 = 600;
+    filter_chroma(p0, q0, 400, 600, 20, e.keep_p, e.keep_q);
+    expect_equal("bypass on P, chroma p0", p0, 400);
+    expect_equal("bypass on P, chroma q0", q0, 580);
     p.bypass = 0;
     q.deblock_disabled = 1;
     e = edge_params(p, q, 2, 1'b1, 0, 0);
@@ -135,7 +142,7 @@
         p_luma[l][k] = 500;
         q_luma[l][k] = 520;
       end
-    filter_luma(p_luma, q_luma, 144, 20);
+    filter_luma(p_luma, q_luma, 144, 20, 1'b0, 1'b0);
     expect_equal("strong p2", p_luma[1][2], 503);
     expect_equal("strong p1", p_luma[1][1], 505);
     expect_equal("strong p0", p_luma[1][0], 508);
@@ -144,13 +151,24 @@
     expect_equal("strong q2", q_luma[1][2], 518);
     expect_equal("strong p3", p_luma[1][3], 500);
 
+    // Filter the same step with Q in bypass
+    for (int l = 0; l < 4; l++)
+      for (int k = 0; k < 4; k++) begin
+        p_luma[l][k] = 500;
+        q_luma[l][k] = 520;
+      end
+    filter_luma(p_luma, q_luma, 144, 20, 1'b0, 1'b1);
+    expect_equal("strong p0, Q in bypass", p_luma[1][0], 508);
+    expect_equal("strong q0, Q in bypass", q_luma[1][0], 520);
+    expect_equal("strong q2, Q in bypass", q_luma[1][2], 520);
+
     // Filter a larger step with the normal filter
     for (int l = 0; l < 4; l++)
       for (int k = 0; k < 4; k++) begin
         p_luma[l][k] = 500;
         q_luma[l][k] = 560;
       end
-    filter_luma(p_luma, q_luma, 144, 20);
+    filter_luma(p_luma, q_luma, 144, 20, 1'b0, 1'b0);
     expect_equal("normal p2", p_luma[2][2], 500);
     expect_equal("normal p1", p_luma[2][1], 510);
     expect_equal("normal p0", p_luma[2][0], 520);
@@ -164,7 +182,7 @@
         p_luma[l][k] = (k % 2 == 0) ? 500 : 600;
         q_luma[l][k] = 560;
       end
-    filter_luma(p_luma, q_luma, 144, 20);
+    filter_luma(p_luma, q_luma, 144, 20, 1'b0, 1'b0);
     expect_equal("textured p0", p_luma[0][0], 500);
     expect_equal("textured q0", q_luma[0][0], 560);
 
