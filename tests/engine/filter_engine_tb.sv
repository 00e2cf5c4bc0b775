// Filter engine testbench

module filter_engine_tb;
  import dbf_pkg::*;
  import segment_model::*;

  localparam int LATENCY = 4;
  localparam int HISTORY = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  engine_in_t e0_in;
  engine_in_t xing_in;
  engine_out_t result;

  filter_engine u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .e0_in(e0_in),
    .xing_in(xing_in),
    .result(result)
  );

  always #0.5 clk = ~clk;

  // Results expected per issue cycle
  bit expected_valid[HISTORY];
  engine_out_t expected[HISTORY];
  int cycle = 0;

  // Counters
  int passes = 0;
  int checked = 0;
  int pass_count = 0;
  int fail_count = 0;
  int tag_checks = 0;
  int bubble_checks = 0;
  int strength_count[3] = '{0, 0, 0};
  int luma_count[3] = '{0, 0, 0};
  int filtered_count = 0;
  int chroma_count = 0;
  int bypass_count = 0;
  int interior_count = 0;
  int crossing_port_count = 0;
  int changed_count = 0;
  int dropped_count = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // Motion vector near another, so that the compare of 4 is exercised
  function automatic logic signed [15:0] vector_near(logic signed [15:0] base);
    if (chance(10)) return 16'($urandom);
    return 16'(int'(base) + random_range(-6, 6));
  endfunction

  function automatic record_t random_record(int qp);
    record_t record;
    int mode;
    record = record_t'({$urandom, $urandom, $urandom, $urandom});
    record.zero = '0;
    record.intra = chance(15);
    record.coded = chance(15);
    record.bypass = chance(5);
    record.qp_y = 7'(qp);
    record.beta_offset_div2 = 4'(random_range(-6, 6));
    record.tc_offset_div2 = 4'(random_range(-6, 6));
    record.deblock_disabled = chance(5);
    record.cross_ok = !chance(8);
    mode = random_range(0, 9);
    record.pred_l0 = mode <= 3 || mode >= 6 && mode <= 8;
    record.pred_l1 = mode >= 4 && mode <= 8;
    record.ref_l0 = 4'(random_range(0, 2));
    record.ref_l1 = 4'(random_range(0, 2));
    record.xbs = 2'(random_range(0, 2));
    record.xcross_ok = !chance(10);
    return record;
  endfunction

  // Fill a side with smooth lines and a step at the boundary
  function automatic void random_samples(output strip_t p_strip, output strip_t q_strip);
    int base;
    int step;
    int slope_p;
    int slope_q;
    int style;
    style = random_range(0, 99);
    for (int group = 0; group < 3; group++) begin
      int lines;
      int first;
      lines = group == 0 ? 4 : 2;
      base = style < 10 || style >= 75 ? (chance(50) ? random_range(0, 40) : random_range(983, 1023)) : random_range(0, 1023);
      if (chance(50)) step = random_range(-20, 20);
      else if (chance(70)) step = random_range(-90, 90);
      else step = random_range(-400, 400);
      slope_p = random_range(-6, 6);
      slope_q = random_range(-6, 6);

      // Steep ramps near the sample limits reach the Clip1 of the normal filter
      if (style >= 75 && style < 85) begin
        slope_p = random_range(-200, 200);
        slope_q = random_range(-200, 200);
        step = random_range(-8, 8);
      end
      for (int line = 0; line < lines; line++) begin
        int count;
        int drift;
        count = group == 0 ? 4 : 2;
        first = group == 0 ? 4 * line : 16 + 4 * (group - 1) + 2 * line;
        drift = random_range(-3, 3);
        for (int k = 0; k < count; k++) begin
          int p_value;
          int q_value;
          if (style >= 85) begin
            p_value = random_range(0, 1023);
            q_value = random_range(0, 1023);
          end else begin
            p_value = base + drift + slope_p * k + random_range(-2, 2);
            q_value = base + step + drift + slope_q * k + random_range(-2, 2);
          end
          p_strip[10 * (first + k) +: 10] = 10'(clip3(0, 1023, p_value));
          q_strip[10 * (first + k) +: 10] = 10'(clip3(0, 1023, q_value));
        end
      end
    end
  endfunction

  function automatic engine_in_t random_pass();
    engine_in_t pass;
    int qp;
    int qp_q;
    strip_t p_strip;
    strip_t q_strip;
    pass = '0;
    pass.valid = 1'b1;
    pass.kind = pass_kind_e'(random_range(0, 2));
    pass.xing_interior = chance(25);
    pass.tile_block = chance(5);
    pass.chroma_en = chance(75);
    qp = chance(70) ? random_range(22, 45) : random_range(-12, 51);
    qp_q = chance(50) ? clip3(-12, 51, qp + random_range(-4, 4)) : random_range(-12, 51);
    pass.p_rec = random_record(qp);
    pass.q_rec = random_record(qp_q);
    if (chance(50)) begin
      pass.q_rec.pred_l0 = pass.p_rec.pred_l0;
      pass.q_rec.pred_l1 = pass.p_rec.pred_l1;
      pass.q_rec.ref_l0 = chance(80) ? pass.p_rec.ref_l0 : pass.p_rec.ref_l1;
      pass.q_rec.ref_l1 = chance(80) ? pass.p_rec.ref_l1 : pass.p_rec.ref_l0;
    end
    pass.q_rec.mv_l0_x = vector_near(pass.p_rec.mv_l0_x);
    pass.q_rec.mv_l0_y = vector_near(pass.p_rec.mv_l0_y);
    pass.q_rec.mv_l1_x = vector_near(chance(30) ? pass.p_rec.mv_l0_x : pass.p_rec.mv_l1_x);
    pass.q_rec.mv_l1_y = vector_near(chance(30) ? pass.p_rec.mv_l0_y : pass.p_rec.mv_l1_y);
    if (chance(30)) begin
      pass.p_rec.mv_l1_x = vector_near(pass.p_rec.mv_l0_x);
      pass.p_rec.mv_l1_y = vector_near(pass.p_rec.mv_l0_y);
    end
    random_samples(p_strip, q_strip);
    pass.p_strip = p_strip;
    pass.q_strip = q_strip;
    pass.tag = tag_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    pass.tag.cb_qp_offset = 5'(random_range(-12, 12));
    pass.tag.cr_qp_offset = 5'(random_range(-12, 12));
    return pass;
  endfunction

  // Flat sides with a step, intra on both sides at QpY 37
  function automatic engine_in_t chroma_step_pass();
    engine_in_t pass;
    pass = '0;
    pass.valid = 1'b1;
    pass.kind = PASS_V;
    pass.chroma_en = 1'b1;
    pass.p_rec.intra = 1'b1;
    pass.q_rec.intra = 1'b1;
    pass.p_rec.qp_y = 7'sd37;
    pass.q_rec.qp_y = 7'sd37;
    pass.q_rec.cross_ok = 1'b1;
    pass.tag.cb_qp_offset = 5'sd0;
    pass.tag.cr_qp_offset = 5'sd5;
    for (int i = 0; i < 24; i++) begin
      pass.p_strip[10 * i +: 10] = 10'd400;
      pass.q_strip[10 * i +: 10] = 10'd600;
    end
    return pass;
  endfunction

  // Drive one pass into the cycle that starts now
  task automatic issue(engine_in_t pass, bit crossing);
    decision_t decision;
    e0_in = '0;
    xing_in = '0;
    if (crossing) begin
      xing_in = pass;
      crossing_port_count++;
    end else begin
      e0_in = pass;
    end
    expected[cycle % HISTORY] = filter_pass(pass, decision);
    expected_valid[cycle % HISTORY] = 1'b1;
    passes++;
    strength_count[decision.strength]++;
    if (decision.filtered) filtered_count++;
    luma_count[decision.luma_mode]++;
    if (decision.chroma_filtered) chroma_count++;
    if (pass.p_rec.bypass || pass.q_rec.bypass) bypass_count++;
    if (pass.xing_interior) interior_count++;
    if (expected[cycle % HISTORY].p_strip != pass.p_strip || expected[cycle % HISTORY].q_strip != pass.q_strip) begin
      changed_count++;
    end
  endtask

  task automatic idle();
    e0_in = '0;
    xing_in = '0;
    expected_valid[cycle % HISTORY] = 1'b0;
  endtask

  // Compare the result register with the pass issued LATENCY cycles ago
  task automatic check_result();
    int slot;
    slot = (cycle - LATENCY) % HISTORY;
    if (cycle < LATENCY || !expected_valid[slot]) begin
      bubble_checks++;
      if (result.valid !== 1'b0) begin
        fail_count++;
        $display("FAIL cycle %0d: result valid without a pass", cycle);
      end
      return;
    end
    checked++;
    if (result.tag === expected[slot].tag && result.kind === expected[slot].kind) tag_checks++;
    if (result === expected[slot]) begin
      pass_count++;
    end else begin
      fail_count++;
      if (fail_count <= 10) begin
        $display("FAIL cycle %0d: valid %0b kind %0d tag %0b", cycle, result.valid, result.kind, result.tag === expected[slot].tag);
        for (int i = 0; i < 24; i++) begin
          if (result.p_strip[10 * i +: 10] !== expected[slot].p_strip[10 * i +: 10] || result.q_strip[10 * i +: 10] !== expected[slot].q_strip[10 * i +: 10]) begin
            $display("  sample %0d: p %0d (model %0d), q %0d (model %0d)", i, result.p_strip[10 * i +: 10], expected[slot].p_strip[10 * i +: 10], result.q_strip[10 * i +: 10], expected[slot].q_strip[10 * i +: 10]);
          end
        end
      end
    end
  endtask

  // Step to the next cycle and check what the result register shows in it
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
    cycle++;
    check_result();
  endtask

  int segments;
  int chroma_step_checked;

  initial begin
    if (!$value$plusargs("segments=%d", segments)) segments = 4000;
    e0_in = '0;
    xing_in = '0;
    for (int i = 0; i < HISTORY; i++) expected_valid[i] = 1'b0;

    // Reset
    $display("filter_engine_tb: reset");
    repeat (3) begin
      idle();
      next_cycle();
    end
    rst = 1'b0;

    // Both inputs valid in one cycle must stop the simulation through the engine's assertion
    if ($test$plusargs("collide")) begin
      engine_in_t pass;
      $display("filter_engine_tb: E0 register and crossing input valid together");
      pass = random_pass();
      e0_in = pass;
      xing_in = pass;
      next_cycle();
      next_cycle();
      $display("FAIL: no assertion on a collision");
      $fatal(1, "collision not detected");
    end

    // Chroma QP offsets: QpY 37 intra with a Cr offset of +5 gives Cr tC 20 and Cb tC 16
    $display("filter_engine_tb: chroma step with Cr offset +5");
    issue(chroma_step_pass(), 1'b0);
    for (int i = 0; i < LATENCY; i++) begin
      next_cycle();
      idle();
    end
    chroma_step_checked = 0;
    for (int m = 0; m < 2; m++) begin
      if (result.p_strip[10 * (16 + m * 2) +: 10] == 10'd416 && result.q_strip[10 * (16 + m * 2) +: 10] == 10'd584
          && result.p_strip[10 * (20 + m * 2) +: 10] == 10'd420 && result.q_strip[10 * (20 + m * 2) +: 10] == 10'd580) begin
        chroma_step_checked++;
      end
    end
    if (chroma_step_checked != 2) begin
      fail_count++;
      $display("FAIL chroma step: Cb %0d/%0d, Cr %0d/%0d, expected 416/584 and 420/580",
               result.p_strip[160 +: 10], result.q_strip[160 +: 10], result.p_strip[200 +: 10], result.q_strip[200 +: 10]);
    end else begin
      $display("filter_engine_tb: chroma step 400/600 gives Cb 416/584 and Cr 420/580");
    end

    // Random passes, back to back and with gaps, on either input
    $display("filter_engine_tb: %0d random segments", segments);
    while (passes < segments) begin
      next_cycle();
      if (chance(80)) issue(random_pass(), chance(30));
      else idle();
      if (passes % 1000 == 0 && e0_in.valid | xing_in.valid) $display("filter_engine_tb: %0d segments issued", passes);

      // Reset in mid-traffic drops every pass in flight
      if (passes == segments / 2 && (e0_in.valid | xing_in.valid)) begin
        $display("filter_engine_tb: reset with passes in flight");
        rst = 1'b1;
        for (int i = 0; i < LATENCY; i++) begin
          if (expected_valid[(cycle - i) % HISTORY]) dropped_count++;
        end
        for (int i = 0; i < HISTORY; i++) expected_valid[i] = 1'b0;
        repeat (3) begin
          next_cycle();
          idle();
        end
        rst = 1'b0;
        issue(random_pass(), 1'b0);
      end
    end
    for (int i = 0; i < LATENCY + 2; i++) begin
      next_cycle();
      idle();
    end

    $display("filter_engine_tb: passes %0d, on the crossing input %0d, crossing interior %0d, bypass %0d, dropped by reset %0d",
             passes, crossing_port_count, interior_count, bypass_count, dropped_count);
    $display("filter_engine_tb: bS 0/1/2 = %0d/%0d/%0d, edges filtered %0d, luma none/normal/strong = %0d/%0d/%0d, chroma %0d, changed %0d",
             strength_count[0], strength_count[1], strength_count[2], filtered_count, luma_count[0], luma_count[1], luma_count[2],
             chroma_count, changed_count);
    $display("filter_engine_tb: tag and kind unchanged in c+4: %0d of %0d, empty cycles checked %0d", tag_checks, checked, bubble_checks);
    $display("filter_engine_tb: PASS %0d FAIL %0d", pass_count, fail_count);
    if (fail_count != 0 || pass_count != checked || checked + dropped_count != passes || tag_checks != checked) begin
      $fatal(1, "filter_engine_tb: mismatches");
    end
    $finish;
  end

endmodule
