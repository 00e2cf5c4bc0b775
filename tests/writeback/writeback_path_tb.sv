// Write-back path unit testbench

module writeback_path_tb;
  import dbf_pkg::*;

  // Run settings
  int seed = 1;
  int job_limit = 400;
  int ready_mode = 1;
  bit provoke = 1'b0;
  bit reset_test = 1'b0;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;
  logic port_open;

  always #5 clk = ~clk;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .rst(rst)
  );

  // Device
  engine_out_t result;
  engine_in_t xing_in;
  logic tile_load_valid = 1'b0;
  logic tile_load_buffer = 1'b0;
  logic [1:0] tile_load_slot = 2'd0;
  record_t tile_load_record = '0;
  logic tile_load_strip_valid = 1'b0;
  strip_t tile_load_strip = '0;
  logic tile_go_valid = 1'b0;
  logic tile_go_buffer = 1'b0;
  tag_t tile_go_tag = '0;
  logic [1:0] credit_return;
  logic [1:0] ack_valid;
  done_tag_t [1:0] ack_tag;
  logic wb_valid;
  logic wb_ready = 1'b1;
  logic [255:0] wb_data;
  logic [1:0] wb_kind;
  logic [9:0] wb_x;
  logic [9:0] wb_y;
  logic [1:0] wb_beat;
  logic [2:0] wb_mask;
  logic [3:0] wb_pic;

  writeback_path dut (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .scan_en(1'b0),
    // No engine stands behind the results here, so no crossing pass is ever held for the E0 register
    .e0_valid(1'b0),
    .result(result),
    .xing_in(xing_in),
    .tile_load_valid(tile_load_valid),
    .tile_load_buffer(tile_load_buffer),
    .tile_load_slot(tile_load_slot),
    .tile_load_record(tile_load_record),
    .tile_load_strip_valid(tile_load_strip_valid),
    .tile_load_strip(tile_load_strip),
    .tile_go_valid(tile_go_valid),
    .tile_go_buffer(tile_go_buffer),
    .tile_go_tag(tile_go_tag),
    .credit_return(credit_return),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_kind(wb_kind),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .wb_beat(wb_beat),
    .wb_mask(wb_mask),
    .wb_pic(wb_pic)
  );

  // Random numbers, repeatable from the seed
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned random_next();
    state = state * 32'd1664525 + 32'd1013904223;
    return state >> 8;
  endfunction

  function automatic int pick(int range);
    return int'(random_next() % $unsigned(range));
  endfunction

  // Picture samples: component 0 luma, 1 Cb, 2 Cr
  function automatic logic [9:0] pel(int component, int x, int y);
    int value;
    value = x * 37 + y * 101 + component * 313 + ((x ^ (y << 3)) * 7);
    return 10'(value);
  endfunction

  function automatic void put(ref strip_t strip, input int index, input logic [9:0] value);
    strip[10*index +: 10] = value;
  endfunction

  function automatic logic [9:0] get(logic [255:0] data, int index);
    return data[10*index +: 10];
  endfunction

  // Side of a vertical segment at column xb, rows y to y+3
  function automatic strip_t vertical_strip(bit q_side, int xb, int y);
    strip_t strip;
    strip = '0;
    for (int line = 0; line < 4; line++) begin
      for (int position = 0; position < 4; position++) begin
        put(strip, 4*line + position, pel(0, q_side ? xb + position : xb - 1 - position, y + line));
      end
    end
    for (int component = 0; component < 2; component++) begin
      for (int line = 0; line < 2; line++) begin
        for (int position = 0; position < 2; position++) begin
          put(strip, 16 + 4*component + 2*line + position,
              pel(1 + component, q_side ? xb/2 + position : xb/2 - 1 - position, y/2 + line));
        end
      end
    end
    return strip;
  endfunction

  // Side of a horizontal segment at row yb, columns x to x+3
  function automatic strip_t horizontal_strip(bit q_side, int x, int yb, int delta);
    strip_t strip;
    strip = '0;
    for (int line = 0; line < 4; line++) begin
      for (int position = 0; position < 4; position++) begin
        put(strip, 4*line + position, pel(0, x + line, q_side ? yb + position : yb - 1 - position) + 10'(delta));
      end
    end
    for (int component = 0; component < 2; component++) begin
      for (int line = 0; line < 2; line++) begin
        for (int position = 0; position < 2; position++) begin
          put(strip, 16 + 4*component + 2*line + position,
              pel(1 + component, x/2 + line, q_side ? yb/2 + position : yb/2 - 1 - position) + 10'(delta));
        end
      end
    end
    return strip;
  endfunction

  function automatic strip_t add_strip(strip_t strip, int delta);
    strip_t value;
    for (int index = 0; index < 24; index++) begin
      value[10*index +: 10] = strip[10*index +: 10] + 10'(delta);
    end
    return value;
  endfunction

  function automatic record_t random_record();
    record_t value;
    value = '0;
    value.pic = 4'(pick(16));
    value.dir = 1'b1;
    value.side = 1'(pick(2));
    value.pos_x = 10'(pick(1024));
    value.pos_y = 10'(pick(1024));
    value.intra = 1'(pick(2));
    value.coded = 1'(pick(2));
    value.bypass = 1'(pick(2));
    value.qp_y = 7'(pick(64));
    value.beta_offset_div2 = 4'(pick(16));
    value.tc_offset_div2 = 4'(pick(16));
    value.deblock_disabled = 1'(pick(2));
    value.cross_ok = 1'(pick(2));
    value.pred_l0 = 1'(pick(2));
    value.pred_l1 = 1'(pick(2));
    value.ref_l0 = 4'(pick(16));
    value.ref_l1 = 4'(pick(16));
    value.mv_l0_x = 16'(pick(65536));
    value.mv_l0_y = 16'(pick(65536));
    value.mv_l1_x = 16'(pick(65536));
    value.mv_l1_y = 16'(pick(65536));
    value.xbs = 2'(pick(3));
    value.xcross_ok = 1'(pick(2));
    return value;
  endfunction

  function automatic xrec_t random_xrec();
    xrec_t value;
    value = xrec_t'(pick(1 << 21));
    return value;
  endfunction

  int done_serial = 0;

  function automatic done_tag_t random_done(int percent, int kind);
    done_tag_t value;
    value = '0;
    if (pick(100) < percent) begin
      done_serial++;
      value.valid = 1'b1;
      value.kind = 2'(kind);
      value.pic = 4'(done_serial);
      value.x = 10'(done_serial);
      value.y = 10'(done_serial >> 10);
    end
    return value;
  endfunction

  // Jobs the stand-in tracker works through
  localparam int JOB_H = 0;
  localparam int JOB_REGION = 1;
  localparam int JOB_EDGE = 2;
  localparam int JOB_TILE = 3;

  class Job;
    int kind;
    int step;
    int pic;
    int xb;
    int y;
    int count;
    int slot;
    int half;
    bit top;
    xrec_t upper_p;
    xrec_t upper_q;
    tag_t tag;
    // Tile crossings: variant 0 two vertical halves, 1 vertical and strips
    int buffer;
    int variant;
    bit go;
    int stored_half;
    bit loads_left [4];
    int stores_left;
    int store_cycle;
    int load_cycle;
    record_t records [4];
    bit block;
  endclass

  Job jobs [$];
  int jobs_made = 0;
  int jobs_done = 0;
  bit slot_busy [4][2];
  bit tile_busy [2];
  int tile_free_cycle [2];

  // Cycle bookkeeping
  int cycle = 0;
  int credits = WB_CREDITS;
  int credits_reserved = 0;
  int credits_returned = 0;
  bit crossing_busy [int];
  int errors = 0;
  int beats_checked = 0;
  int crossings_checked = 0;
  int acks_seen = 0;
  int acks_expected = 0;
  int chroma_slots = 0;
  int chroma_beats = 0;
  int credits_low = WB_CREDITS;
  int flush_full = 0;
  int flush_span = 0;
  int flush_timeout = 0;
  int kind_count [string];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Engine stand-in: results are the inputs four cycles later, V +1, crossing +2, H +4 on every sample
  engine_in_t e0 = '0;
  engine_in_t stage [3];
  engine_out_t result_next;

  function automatic engine_out_t engine_output(engine_in_t pass);
    engine_out_t value;
    int delta;
    delta = (pass.kind == PASS_V) ? 1 : (pass.kind == PASS_XING) ? 2 : 4;
    value.valid = pass.valid;
    value.kind = pass.kind;
    value.p_strip = add_strip(pass.p_strip, delta);
    value.q_strip = add_strip(pass.q_strip, delta);
    value.tag = pass.tag;
    return value;
  endfunction

  // Expected crossing inputs and beats
  typedef struct {
    int cycle;
    engine_in_t pass;
    bit interior;
  } crossing_expect_t;

  crossing_expect_t crossing_expected [int];
  wb_entry_t beats_expected [$];
  int strip_halves [int];

  function automatic int region_key(int pic, int x4, int y4);
    return (pic << 20) | (x4 << 10) | y4;
  endfunction

  // Quadrant 2h+v of the region at (xb, yc)
  function automatic logic [239:0] quadrant_data(int xb, int yc, int quadrant, int delta);
    logic [239:0] data;
    int h;
    int v;
    h = quadrant >> 1;
    v = quadrant & 1;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        data[10*(4*row+column) +: 10] = pel(0, xb - 4 + 4*h + column, yc - 4 + 4*v + row) + 10'(delta);
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        data[10*(16+2*row+column) +: 10] = pel(1, xb/2 - 2 + 2*h + column, yc/2 - 2 + 2*v + row) + 10'(delta);
        data[10*(20+2*row+column) +: 10] = pel(2, xb/2 - 2 + 2*h + column, yc/2 - 2 + 2*v + row) + 10'(delta);
      end
    end
    return data;
  endfunction

  // Crossing strip of one segment: columns xb-4.. (left) or xb.. (right), P rows above yc, Q rows below
  function automatic strip_t crossing_strip(int xb, int yc, bit right, bit q_side, int delta);
    strip_t strip;
    int x;
    strip = '0;
    x = right ? xb : xb - 4;
    for (int line = 0; line < 4; line++) begin
      for (int position = 0; position < 4; position++) begin
        put(strip, 4*line + position, pel(0, x + line, q_side ? yc + position : yc - 1 - position) + 10'(delta));
      end
    end
    for (int component = 0; component < 2; component++) begin
      for (int line = 0; line < 2; line++) begin
        for (int position = 0; position < 2; position++) begin
          put(strip, 16 + 4*component + 2*line + position,
              pel(1 + component, x/2 + line, q_side ? yc/2 + position : yc/2 - 1 - position) + 10'(delta));
        end
      end
    end
    return strip;
  endfunction

  // Model of the chroma beat rules
  bit open_valid = 1'b0;
  int open_x4;
  int open_y4;
  int open_pic;
  int open_count;
  int open_cycle;
  done_tag_t open_done0;
  done_tag_t open_done1;

  function automatic wb_entry_t open_beat();
    wb_entry_t beat;
    beat = '0;
    beat.kind = WB_HCHROMA;
    beat.x = 10'(open_x4);
    beat.y = 10'(open_y4);
    beat.pic = 4'(open_pic);
    beat.done0 = open_done0;
    beat.done1 = open_done1;
    for (int slot = 0; slot < open_count; slot++) begin
      beat.mask[slot] = 1'b1;
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          beat.data[10*(8*slot+2*row+column) +: 10] = pel(1, 2*(open_x4 + slot) + column, 2*open_y4 - 1 + row) + 10'd4;
          beat.data[10*(8*slot+4+2*row+column) +: 10] = pel(2, 2*(open_x4 + slot) + column, 2*open_y4 - 1 + row) + 10'd4;
        end
      end
    end
    return beat;
  endfunction

  task automatic flush_open();
    beats_expected.push_back(open_beat());
    chroma_beats++;
    chroma_slots += open_count;
    open_valid = 1'b0;
  endtask

  task automatic expect_result(engine_out_t value, int now);
    wb_entry_t beat;
    bit merged;
    merged = 1'b0;
    if (value.valid && value.kind == PASS_H) begin
      if (open_valid && open_pic == int'(value.tag.pic) && open_y4 == int'(value.tag.y) && open_x4 + open_count == int'(value.tag.x)) begin
        merged = 1'b1;
      end else if (open_valid) begin
        flush_span += int'(now - open_cycle < 3);
        flush_timeout += int'(now - open_cycle >= 3);
        flush_open();
      end
      beat = '0;
      beat.kind = WB_HLUMA;
      beat.x = value.tag.x;
      beat.y = value.tag.y;
      beat.pic = value.tag.pic;
      for (int row = 0; row < 6; row++) begin
        for (int column = 0; column < 4; column++) begin
          beat.data[10*(4*row+column) +: 10] = pel(0, 4*int'(value.tag.x) + column, 4*int'(value.tag.y) - 3 + row) + 10'd4;
        end
      end
      beats_expected.push_back(beat);
      if (merged) begin
        open_count++;
        if (value.tag.done0.valid) open_done0 = value.tag.done0;
        if (value.tag.done1.valid) open_done1 = value.tag.done1;
        if (open_count == 3 || now - open_cycle >= 3) begin
          flush_full += int'(open_count == 3);
          flush_timeout += int'(open_count != 3);
          flush_open();
        end
      end else begin
        open_valid = 1'b1;
        open_x4 = int'(value.tag.x);
        open_y4 = int'(value.tag.y);
        open_pic = int'(value.tag.pic);
        open_count = 1;
        open_cycle = now;
        open_done0 = value.tag.done0;
        open_done1 = value.tag.done1;
      end
      return;
    end
    if (open_valid && now - open_cycle >= 3) begin
      flush_timeout++;
      flush_open();
    end
    if (!value.valid) begin
      return;
    end
    if (value.kind == PASS_XING) begin
      int key;
      int halves;
      int xb;
      int yc;
      key = region_key(int'(value.tag.pic), int'(value.tag.x), int'(value.tag.y));
      halves = strip_halves.exists(key) ? strip_halves[key] : 0;
      if (value.tag.xing_right && strip_halves.exists(key)) strip_halves.delete(key);
      xb = 4 * int'(value.tag.x);
      yc = 4 * int'(value.tag.y);
      for (int v = 0; v < 2; v++) begin
        beat = '0;
        beat.kind = WB_REGION;
        beat.x = value.tag.x;
        beat.y = value.tag.y;
        beat.pic = value.tag.pic;
        beat.beat = {value.tag.xing_right, 1'(v)};
        beat.data = quadrant_data(xb, yc, int'(beat.beat), halves[v] ? 2 : 3);
        if (v == 1) begin
          beat.done0 = value.tag.done0;
          beat.done1 = value.tag.done1;
        end
        beats_expected.push_back(beat);
      end
    end else if (value.kind == PASS_V && (value.tag.vdest == VDEST_TOP_EDGE || value.tag.vdest == VDEST_BOTTOM_EDGE)) begin
      bit top;
      int yc;
      top = value.tag.vdest == VDEST_TOP_EDGE;
      yc = top ? 4 * int'(value.tag.y) : 4 * int'(value.tag.y) + 4;
      for (int h = 0; h < 2; h++) begin
        beat = '0;
        beat.kind = WB_REGION;
        beat.x = value.tag.x;
        beat.y = 10'(yc / 4);
        beat.pic = value.tag.pic;
        beat.beat = {1'(h), top};
        beat.data = quadrant_data(4 * int'(value.tag.x), yc, int'(beat.beat), 1);
        if (h == 1) begin
          beat.done0 = value.tag.done0;
          beat.done1 = value.tag.done1;
        end
        beats_expected.push_back(beat);
      end
    end
  endtask

  // Issue a pass into the engine input register for cycle now
  function automatic bit reserve_crossing(int first);
    if (crossing_busy.exists(first) || crossing_busy.exists(first + 1)) begin
      return 1'b0;
    end
    crossing_busy[first] = 1'b1;
    crossing_busy[first + 1] = 1'b1;
    return 1'b1;
  endfunction

  function automatic tag_t base_tag(int pic, int x4, int y4);
    tag_t tag;
    tag = '0;
    tag.pic = 4'(pic);
    tag.x = 10'(x4);
    tag.y = 10'(y4);
    tag.cb_qp_offset = 5'(pick(25) - 12);
    tag.cr_qp_offset = 5'(pick(25) - 12);
    return tag;
  endfunction

  function automatic engine_in_t vertical_pass(int xb, int y, tag_t tag);
    engine_in_t pass;
    pass = '0;
    pass.valid = 1'b1;
    pass.kind = PASS_V;
    pass.p_rec = random_record();
    pass.q_rec = random_record();
    pass.p_strip = vertical_strip(1'b0, xb, y);
    pass.q_strip = vertical_strip(1'b1, xb, y);
    pass.tag = tag;
    return pass;
  endfunction

  // Expected crossing pass of a region at (xb, yc); upper and lower deltas say where each half came from
  function automatic engine_in_t crossing_pass(int xb, int yc, bit right, int upper_delta, int lower_delta, tag_t tag);
    engine_in_t pass;
    pass = '0;
    pass.valid = 1'b1;
    pass.kind = PASS_XING;
    pass.p_strip = crossing_strip(xb, yc, right, 1'b0, upper_delta);
    pass.q_strip = crossing_strip(xb, yc, right, 1'b1, lower_delta);
    pass.tag = tag;
    pass.tag.xing_right = right;
    pass.tag.y = 10'(yc / 4);
    if (!right) begin
      pass.tag.done0 = '0;
      pass.tag.done1 = '0;
    end
    return pass;
  endfunction

  function automatic record_t interior_expected(xrec_t source);
    record_t value;
    value = '0;
    value.bypass = source.bypass;
    value.qp_y = source.qp_y;
    value.beta_offset_div2 = source.beta_offset_div2;
    value.tc_offset_div2 = source.tc_offset_div2;
    value.deblock_disabled = source.deblock_disabled;
    value.xbs = source.xbs;
    value.xcross_ok = source.xcross_ok;
    value.cross_ok = source.xcross_ok;
    return value;
  endfunction

  // Make a new job at a random place
  function automatic Job new_job(int now);
    Job job;
    int choice;
    job = new();
    job.step = 0;
    job.pic = pick(16);
    job.xb = 16 * (1 + pick(62));
    job.y = 16 * (1 + pick(62));
    choice = pick(100);
    if (choice < 40) begin
      job.kind = JOB_H;
      job.count = 1 + pick(9);
    end else if (choice < 65) begin
      job.kind = JOB_REGION;
      job.y = job.y + 8 * pick(2);
      job.slot = -1;
    end else if (choice < 75) begin
      job.kind = JOB_EDGE;
      job.top = 1'(pick(2));
    end else begin
      job.kind = JOB_TILE;
      job.buffer = -1;
      job.variant = pick(2);
      job.go = 1'(pick(2));
      job.stored_half = pick(2);
      job.block = 1'(pick(2));
      job.store_cycle = -100;
      job.load_cycle = -100;
      for (int slot = 0; slot < 4; slot++) begin
        job.records[slot] = random_record();
        job.loads_left[slot] = 1'b1;
      end
      job.stores_left = (job.variant == 0 && job.go) ? 2 : (job.variant == 0 || job.go) ? 1 : 0;
    end
    return job;
  endfunction

  // Drive the inputs for cycle now
  task automatic drive(int now);
    int candidates [$];
    int chosen;
    Job job;
    engine_in_t pass;
    tag_t tag;

    e0 <= '0;
    tile_load_valid <= 1'b0;
    tile_load_strip_valid <= 1'b0;
    tile_go_valid <= 1'b0;

    // Keep a few jobs open
    while (jobs.size() < 6 && jobs_made < job_limit) begin
      jobs.push_back(new_job(now));
      jobs_made++;
    end

    // Tile loads and go, one of each a cycle
    candidates = {};
    foreach (jobs[index]) begin
      job = jobs[index];
      if (job.kind == JOB_TILE && job.buffer >= 0) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (job.loads_left[slot]) begin
            candidates.push_back(index);
            break;
          end
        end
      end
    end
    if (candidates.size() > 0 && pick(3) != 0) begin
      int slot;
      bit strip_half;
      job = jobs[candidates[pick(candidates.size())]];
      do begin
        slot = pick(4);
      end while (!job.loads_left[slot]);
      job.loads_left[slot] = 1'b0;
      job.load_cycle = now;
      // Strips fill the half that no vertical pass supplies
      strip_half = 1'(slot & 1);
      tile_load_valid <= 1'b1;
      tile_load_buffer <= 1'(job.buffer);
      tile_load_slot <= 2'(slot);
      tile_load_record <= job.records[slot];
      if (job.variant == 1 && int'(strip_half) != job.stored_half) begin
        tile_load_strip_valid <= 1'b1;
        tile_load_strip <= horizontal_strip(1'(slot & 1), (slot >= 2) ? job.xb : job.xb - 4, job.y, 0);
      end
    end

    // Pick one pass for the engine input register
    candidates = {};
    if (!crossing_busy.exists(now) && pick(8) != 0) begin
      foreach (jobs[index]) begin
        job = jobs[index];
        case (job.kind)
          JOB_H: if (credits >= 2) candidates.push_back(index);
          JOB_EDGE: if (credits >= 2) candidates.push_back(index);
          JOB_REGION: begin
            if (job.step == 0) begin
              for (int slot = 0; slot < 4; slot++) begin
                for (int half = 0; half < 2; half++) begin
                  if (!slot_busy[slot][half]) candidates.push_back(index);
                end
              end
            end else if (credits >= 4 && !crossing_busy.exists(now + 4) && !crossing_busy.exists(now + 5)) begin
              candidates.push_back(index);
            end
          end
          JOB_TILE: begin
            if (job.buffer < 0) begin
              for (int buffer = 0; buffer < 2; buffer++) begin
                if (!tile_busy[buffer] && now >= tile_free_cycle[buffer]) candidates.push_back(index);
              end
            end else if (job.stores_left > 0) begin
              candidates.push_back(index);
            end else if (!job.go && credits >= 4 && job.loads_left.sum() with (int'(item)) == 0
                         && !crossing_busy.exists(now + 4) && !crossing_busy.exists(now + 5)) begin
              candidates.push_back(index);
            end
          end
          default: ;
        endcase
      end
    end
    if (candidates.size() > 0) begin
      chosen = candidates[pick(candidates.size())];
      job = jobs[chosen];
      case (job.kind)
        JOB_H: begin
          tag = base_tag(job.pic, job.xb / 4 + job.step, job.y / 4);
          if (job.step == job.count - 1) tag.done0 = random_done(100, 1);
          pass = '0;
          pass.valid = 1'b1;
          pass.kind = PASS_H;
          pass.p_rec = random_record();
          pass.q_rec = random_record();
          pass.p_strip = horizontal_strip(1'b0, job.xb + 4 * job.step, job.y, 0);
          pass.q_strip = horizontal_strip(1'b1, job.xb + 4 * job.step, job.y, 0);
          pass.tag = tag;
          e0 <= pass;
          kind_count["horizontal passes"]++;
          credits -= 2;
          credits_reserved += 2;
          acks_expected += int'(tag.done0.valid);
          job.step++;
          if (job.step == job.count) begin
            jobs.delete(chosen);
            jobs_done++;
          end
        end
        JOB_EDGE: begin
          tag = base_tag(job.pic, job.xb / 4, job.top ? 0 : job.y / 4 - 1);
          tag.vdest = job.top ? VDEST_TOP_EDGE : VDEST_BOTTOM_EDGE;
          tag.done0 = random_done(50, 0);
          tag.done1 = random_done(20, 2);
          e0 <= vertical_pass(job.xb, 4 * int'(tag.y), tag);
          kind_count[job.top ? "top edge regions" : "bottom edge regions"]++;
          credits -= 2;
          credits_reserved += 2;
          acks_expected += int'(tag.done0.valid) + int'(tag.done1.valid);
          jobs.delete(chosen);
          jobs_done++;
        end
        JOB_REGION: begin
          if (job.step == 0) begin
            // Take a free half of a random slot
            do begin
              job.slot = pick(4);
              job.half = pick(2);
            end while (slot_busy[job.slot][job.half]);
            slot_busy[job.slot][job.half] = 1'b1;
            tag = base_tag(job.pic, job.xb / 4, job.y / 4 - 1);
            tag.vdest = VDEST_UPPER;
            tag.slot = 2'(job.slot);
            tag.half_buffer = 1'(job.half);
            tag.xrec_p = random_xrec();
            tag.xrec_q = random_xrec();
            job.upper_p = tag.xrec_p;
            job.upper_q = tag.xrec_q;
            if (provoke && now > 200) begin
              // Write a pending half on purpose
              for (int slot = 0; slot < 4; slot++) begin
                for (int half = 0; half < 2; half++) begin
                  if (slot_busy[slot][half] && (slot != job.slot || half != job.half)) begin
                    tag.slot = 2'(slot);
                    tag.half_buffer = 1'(half);
                  end
                end
              end
            end
            e0 <= vertical_pass(job.xb, job.y - 4, tag);
            job.step = 1;
          end else begin
            engine_in_t left;
            engine_in_t right;
            tag = base_tag(job.pic, job.xb / 4, job.y / 4);
            tag.vdest = VDEST_LOWER;
            tag.slot = 2'(job.slot);
            tag.half_buffer = 1'(job.half);
            tag.xrec_p = random_xrec();
            tag.xrec_q = random_xrec();
            tag.done0 = random_done(40, 0);
            tag.done1 = random_done(15, 1);
            e0 <= vertical_pass(job.xb, job.y, tag);
            kind_count["interior regions"]++;
            void'(reserve_crossing(now + 4));
            credits -= 4;
            credits_reserved += 4;
            acks_expected += int'(tag.done0.valid) + int'(tag.done1.valid);
            slot_busy[job.slot][job.half] = 1'b0;
            left = crossing_pass(job.xb, job.y, 1'b0, 1, 1, tag);
            left.xing_interior = 1'b1;
            left.chroma_en = (job.y % 16) == 0;
            left.p_rec = interior_expected(job.upper_p);
            left.q_rec = interior_expected(tag.xrec_p);
            right = crossing_pass(job.xb, job.y, 1'b1, 1, 1, tag);
            right.xing_interior = 1'b1;
            right.chroma_en = left.chroma_en;
            right.p_rec = interior_expected(job.upper_q);
            right.q_rec = interior_expected(tag.xrec_q);
            crossing_expected[now + 4] = '{now + 4, left, 1'b1};
            crossing_expected[now + 5] = '{now + 5, right, 1'b1};
            jobs.delete(chosen);
            jobs_done++;
          end
        end
        JOB_TILE: begin
          if (job.buffer < 0) begin
            // Claim a tile buffer; the engine input stays idle this cycle
            do begin
              job.buffer = pick(2);
            end while (tile_busy[job.buffer] || now < tile_free_cycle[job.buffer]);
            tile_busy[job.buffer] = 1'b1;
          end else if (job.stores_left > 0) begin
            int half;
            half = (job.stores_left == 2) ? 1 - job.stored_half : job.stored_half;
            if (job.variant == 0 && !job.go) half = 1 - job.stored_half;
            tag = base_tag(job.pic, job.xb / 4, half ? job.y / 4 : job.y / 4 - 1);
            tag.vdest = VDEST_TILE_STORE;
            tag.tile_buffer = 1'(job.buffer);
            tag.half_buffer = 1'(half);
            e0 <= vertical_pass(job.xb, half ? job.y : job.y - 4, tag);
            job.stores_left--;
            job.store_cycle = now;
          end else begin
            engine_in_t left;
            engine_in_t right;
            int upper_delta;
            int lower_delta;
            tag = base_tag(job.pic, job.xb / 4, job.stored_half ? job.y / 4 : job.y / 4 - 1);
            tag.vdest = VDEST_TILE_DONE;
            tag.tile_buffer = 1'(job.buffer);
            tag.half_buffer = 1'(job.stored_half);
            tag.xing_block = job.block;
            tag.done0 = random_done(60, 0);
            tag.done1 = random_done(30, 1);
            e0 <= vertical_pass(job.xb, job.stored_half ? job.y : job.y - 4, tag);
            kind_count[job.variant == 1 ? "tile crossings done by a vertical pass, one half from strips" : "tile crossings done by a vertical pass"]++;
            void'(reserve_crossing(now + 4));
            credits -= 4;
            credits_reserved += 4;
            acks_expected += int'(tag.done0.valid) + int'(tag.done1.valid);
            upper_delta = (job.variant == 1 && job.stored_half == 1) ? 2 : 3;
            lower_delta = (job.variant == 1 && job.stored_half == 0) ? 2 : 3;
            strip_halves[region_key(job.pic, job.xb / 4, job.y / 4)] = (upper_delta == 2 ? 1 : 0) | (lower_delta == 2 ? 2 : 0);
            left = crossing_pass(job.xb, job.y, 1'b0, upper_delta - 2, lower_delta - 2, tag);
            right = crossing_pass(job.xb, job.y, 1'b1, upper_delta - 2, lower_delta - 2, tag);
            left.tile_block = job.block;
            right.tile_block = job.block;
            left.chroma_en = 1'b1;
            right.chroma_en = 1'b1;
            left.p_rec = job.records[0];
            left.q_rec = job.records[1];
            right.p_rec = job.records[2];
            right.q_rec = job.records[3];
            crossing_expected[now + 4] = '{now + 4, left, 1'b0};
            crossing_expected[now + 5] = '{now + 5, right, 1'b0};
            tile_busy[job.buffer] = 1'b0;
            tile_free_cycle[job.buffer] = now + 5;
            jobs.delete(chosen);
            jobs_done++;
          end
        end
        default: ;
      endcase
    end

    // Tile go once both halves and the records are in
    foreach (jobs[index]) begin
      job = jobs[index];
      if (job.kind == JOB_TILE && job.buffer >= 0 && job.go && job.stores_left == 0 && job.loads_left.sum() with (int'(item)) == 0
          && now >= job.store_cycle + 5 && now > job.load_cycle && credits >= 4 && pick(2) == 0
          && !crossing_busy.exists(now + 1) && !crossing_busy.exists(now + 2)) begin
        engine_in_t left;
        engine_in_t right;
        int upper_delta;
        int lower_delta;
        void'(reserve_crossing(now + 1));
        tag = base_tag(job.pic, job.xb / 4, job.y / 4);
        tag.xing_block = job.block;
        tag.done0 = random_done(60, 0);
        tag.done1 = random_done(30, 1);
        tile_go_valid <= 1'b1;
        kind_count[job.variant == 1 ? "tile crossings started by tile go, one half from strips" : "tile crossings started by tile go"]++;
        tile_go_buffer <= 1'(job.buffer);
        tile_go_tag <= tag;
        credits -= 4;
        credits_reserved += 4;
        acks_expected += int'(tag.done0.valid) + int'(tag.done1.valid);
        upper_delta = (job.variant == 1 && job.stored_half == 1) ? 2 : 3;
        lower_delta = (job.variant == 1 && job.stored_half == 0) ? 2 : 3;
        strip_halves[region_key(job.pic, job.xb / 4, job.y / 4)] = (upper_delta == 2 ? 1 : 0) | (lower_delta == 2 ? 2 : 0);
        left = crossing_pass(job.xb, job.y, 1'b0, upper_delta - 2, lower_delta - 2, tag);
        right = crossing_pass(job.xb, job.y, 1'b1, upper_delta - 2, lower_delta - 2, tag);
        left.tile_block = job.block;
        right.tile_block = job.block;
        left.chroma_en = 1'b1;
        right.chroma_en = 1'b1;
        left.p_rec = job.records[0];
        left.q_rec = job.records[1];
        right.p_rec = job.records[2];
        right.q_rec = job.records[3];
        crossing_expected[now + 1] = '{now + 1, left, 1'b0};
        crossing_expected[now + 2] = '{now + 2, right, 1'b0};
        tile_busy[job.buffer] = 1'b0;
        tile_free_cycle[job.buffer] = now + 2;
        jobs.delete(index);
        jobs_done++;
        break;
      end
    end
  endtask

  // Compare a crossing input with its expectation
  task automatic check_crossing(engine_in_t actual, crossing_expect_t expected);
    engine_in_t want;
    want = expected.pass;
    if (actual.kind != PASS_XING || actual.xing_interior != expected.interior || actual.tile_block != want.tile_block
        || actual.chroma_en != want.chroma_en) begin
      fail($sformatf("crossing flags kind %0d interior %0d block %0d chroma %0d, expected interior %0d block %0d chroma %0d",
                     actual.kind, actual.xing_interior, actual.tile_block, actual.chroma_en,
                     expected.interior, want.tile_block, want.chroma_en));
    end
    if (actual.p_strip != want.p_strip) fail($sformatf("crossing P strip at x %0d y %0d right %0d", want.tag.x, want.tag.y, want.tag.xing_right));
    if (actual.q_strip != want.q_strip) fail($sformatf("crossing Q strip at x %0d y %0d right %0d", want.tag.x, want.tag.y, want.tag.xing_right));
    if (actual.tag.x != want.tag.x || actual.tag.y != want.tag.y || actual.tag.pic != want.tag.pic
        || actual.tag.xing_right != want.tag.xing_right || actual.tag.done0 != want.tag.done0 || actual.tag.done1 != want.tag.done1
        || actual.tag.cb_qp_offset != want.tag.cb_qp_offset || actual.tag.cr_qp_offset != want.tag.cr_qp_offset) begin
      fail($sformatf("crossing tag x %0d y %0d right %0d, expected x %0d y %0d right %0d",
                     actual.tag.x, actual.tag.y, actual.tag.xing_right, want.tag.x, want.tag.y, want.tag.xing_right));
    end
    if (expected.interior) begin
      if (interior_expected(xrec_from(actual.p_rec)) != want.p_rec || interior_expected(xrec_from(actual.q_rec)) != want.q_rec
          || actual.p_rec.cross_ok != want.p_rec.cross_ok || actual.q_rec.cross_ok != want.q_rec.cross_ok
          || actual.q_rec.intra || actual.q_rec.coded || actual.p_rec.intra || actual.p_rec.coded) begin
        fail("interior crossing records");
      end
    end else if (actual.p_rec != want.p_rec || actual.q_rec != want.q_rec) begin
      fail("tile crossing records");
    end
    crossings_checked++;
  endtask

  function automatic xrec_t xrec_from(record_t value);
    xrec_t fields;
    fields.xcross_ok = value.xcross_ok;
    fields.xbs = value.xbs;
    fields.deblock_disabled = value.deblock_disabled;
    fields.tc_offset_div2 = value.tc_offset_div2;
    fields.beta_offset_div2 = value.beta_offset_div2;
    fields.qp_y = value.qp_y;
    fields.bypass = value.bypass;
    return fields;
  endfunction

  // Watch the outputs of the cycle that is ending
  logic held_valid = 1'b0;
  wb_entry_t held_beat;
  done_tag_t [1:0] ack_due;
  logic [1:0] ack_due_valid = 2'b00;
  int last_accept_cycle = 0;
  logic port_open_before = 1'b0;
  int accepted_log [$];

  task automatic observe(int now);
    wb_entry_t actual;
    wb_entry_t want;

    // Crossing input against the expectations for this cycle
    if (xing_in.valid && e0.valid) fail("engine input and crossing input valid together");
    if (crossing_expected.exists(now)) begin
      if (!xing_in.valid) begin
        fail("crossing pass missing");
      end else begin
        check_crossing(xing_in, crossing_expected[now]);
      end
      crossing_expected.delete(now);
    end else if (xing_in.valid && rst == 1'b0) begin
      fail("unexpected crossing pass");
    end

    // Acks one cycle after acceptance
    if (ack_valid != ack_due_valid) begin
      fail($sformatf("ack valid %b, expected %b", ack_valid, ack_due_valid));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (ack_due_valid[lane] && ack_tag[lane] != ack_due[lane]) fail("ack tag");
      acks_seen += int'(ack_valid[lane]);
    end
    ack_due_valid = 2'b00;

    credits += int'(credit_return);
    credits_returned += int'(credit_return);
    if (credits > WB_CREDITS) fail("more credits returned than reserved");
    if (credits < credits_low) credits_low = credits;

    // Write-back handshake and contents
    // wb_valid comes from a register, so it falls one cycle after the port closes
    if (!port_open && !port_open_before && wb_valid) fail("wb_valid while the port is closed");
    port_open_before = port_open;
    actual = '0;
    actual.data = wb_data[239:0];
    actual.kind = wb_kind;
    actual.x = wb_x;
    actual.y = wb_y;
    actual.beat = wb_beat;
    actual.mask = wb_mask;
    actual.pic = wb_pic;
    if (held_valid && !(wb_valid && actual == held_beat)) fail("beat changed or dropped before it was accepted");
    if (wb_valid && wb_data[255:240] != 16'd0) fail("nonzero top bits");
    held_valid = wb_valid && !wb_ready;
    held_beat = actual;
    if (wb_valid && wb_ready) begin
      if (beats_expected.size() == 0) begin
        fail($sformatf("unexpected beat kind %0d x %0d y %0d", wb_kind, wb_x, wb_y));
      end else begin
        want = beats_expected.pop_front();
        actual.done0 = want.done0;
        actual.done1 = want.done1;
        if (actual != want) begin
          fail($sformatf("beat kind %0d x %0d y %0d beat %0d mask %b, expected kind %0d x %0d y %0d beat %0d mask %b%s",
                         actual.kind, actual.x, actual.y, actual.beat, actual.mask,
                         want.kind, want.x, want.y, want.beat, want.mask, (actual.data != want.data) ? ", samples differ" : ""));
        end
        ack_due[0] = want.done0;
        ack_due[1] = want.done1;
        ack_due_valid = {want.done1.valid, want.done0.valid};
        beats_checked++;
        last_accept_cycle = now;
        accepted_log.push_back(now);
      end
    end

    // Results into the model of the beats
    expect_result(result, now);
  endtask

  // Engine stand-in pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
      result <= '0;
    end else begin
      stage[0] <= xing_in.valid ? xing_in : e0;
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      result <= engine_output(stage[2]);
    end
  end

  // Sample the cycle in its middle, then move to the next
  task automatic next_cycle();
    @(negedge clk);
    observe(cycle);
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // Handshake ready pattern
  task automatic drive_ready();
    case (ready_mode)
      0: wb_ready <= 1'b1;
      1: wb_ready <= pick(10) < 7;
      default: wb_ready <= (pick(20) == 0) ? 1'b0 : (cycle % 50 < 10) ? 1'b0 : pick(10) < 9;
    endcase
  endtask

  // Clear the stand-in tracker after a reset
  task automatic clear_state();
    jobs = {};
    crossing_expected.delete();
    beats_expected = {};
    crossing_busy.delete();
    for (int slot = 0; slot < 4; slot++) begin
      slot_busy[slot] = '{1'b0, 1'b0};
    end
    tile_busy = '{1'b0, 1'b0};
    credits = WB_CREDITS;
    credits_reserved = 0;
    credits_returned = 0;
    acks_expected = 0;
    acks_seen = 0;
    open_valid = 1'b0;
    ack_due_valid = 2'b00;
    held_valid = 1'b0;
  endtask

  // Latency with wb_ready high and nothing else in flight
  task automatic latency_check();
    tag_t tag;
    engine_in_t pass;
    int start;
    $display("latency: horizontal segment and interior region, wb_ready high");
    ready_mode = 0;
    wb_ready <= 1'b1;

    // Horizontal pass in E1 at cycle 3
    next_cycle();
    start = cycle - 3;
    tag = base_tag(1, 40, 20);
    tag.done0 = random_done(100, 1);
    acks_expected++;
    pass = '0;
    pass.valid = 1'b1;
    pass.kind = PASS_H;
    pass.p_strip = horizontal_strip(1'b0, 160, 80, 0);
    pass.q_strip = horizontal_strip(1'b1, 160, 80, 0);
    pass.tag = tag;
    e0 <= pass;
    credits -= 2;
    credits_reserved += 2;
    accepted_log = {};
    repeat (16) begin
      next_cycle();
      e0 <= '0;
    end
    if (accepted_log.size() != 2 || accepted_log[0] - start != 8) begin
      fail($sformatf("horizontal luma beat accepted at cycle %0d, expected 8", accepted_log.size() > 0 ? accepted_log[0] - start : -1));
    end else begin
      $display("  horizontal luma beat accepted at cycle %0d, chroma beat at %0d", accepted_log[0] - start, accepted_log[1] - start);
    end

    // Upper half first, then the lower pass in E1 at cycle 3
    tag = base_tag(2, 60, 31);
    tag.vdest = VDEST_UPPER;
    next_cycle();
    e0 <= vertical_pass(240, 124, tag);
    repeat (6) begin
      next_cycle();
      e0 <= '0;
    end
    next_cycle();
    start = cycle - 3;
    tag = base_tag(2, 60, 32);
    tag.vdest = VDEST_LOWER;
    e0 <= vertical_pass(240, 128, tag);
    void'(reserve_crossing(cycle + 4));
    begin
      engine_in_t left;
      engine_in_t right;
      left = crossing_pass(240, 128, 1'b0, 1, 1, tag);
      left.xing_interior = 1'b1;
      left.chroma_en = 1'b1;
      left.p_rec = interior_expected('0);
      left.q_rec = interior_expected('0);
      right = crossing_pass(240, 128, 1'b1, 1, 1, tag);
      right.xing_interior = 1'b1;
      right.chroma_en = 1'b1;
      right.p_rec = interior_expected('0);
      right.q_rec = interior_expected('0);
      crossing_expected[cycle + 4] = '{cycle + 4, left, 1'b1};
      crossing_expected[cycle + 5] = '{cycle + 5, right, 1'b1};
    end
    credits -= 4;
    credits_reserved += 4;
    accepted_log = {};
    repeat (18) begin
      next_cycle();
      e0 <= '0;
    end
    if (accepted_log.size() != 4 || accepted_log[0] - start != 12 || accepted_log[3] - start != 15) begin
      fail($sformatf("region beats accepted from cycle %0d to %0d, expected 12 to 15",
                     accepted_log.size() > 0 ? accepted_log[0] - start : -1, accepted_log.size() > 3 ? accepted_log[3] - start : -1));
    end else begin
      $display("  region quadrant beats accepted at cycles %0d to %0d", accepted_log[0] - start, accepted_log[3] - start);
    end
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jobs=%d", job_limit));
    void'($value$plusargs("ready=%d", ready_mode));
    provoke = $test$plusargs("provoke");
    reset_test = $test$plusargs("reset");
    state = 32'(seed) * 32'h9e37_79b9 + 32'd7;
    $display("writeback_path_tb: seed %0d, %0d jobs, ready mode %0d", seed, job_limit, ready_mode);
    if (provoke) $display("  provoking a write over a pending half");
    if (reset_test) $display("  with a reset in mid-traffic");
    tile_free_cycle = '{0, 0};

    // Hold reset, then release
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    while (!port_open) @(posedge clk);
    #1;
    cycle = 0;

    latency_check();
    ready_mode = 1;
    void'($value$plusargs("ready=%d", ready_mode));

    // Random traffic
    $display("traffic: random jobs with random wb_ready");
    while (jobs_done < job_limit && cycle < 200000) begin
      next_cycle();
      drive(cycle);
      drive_ready();
      if (reset_test && jobs_done == job_limit / 2) begin
        $display("  reset in mid-traffic at cycle %0d with %0d beats and %0d crossings due", cycle,
                 beats_expected.size(), crossing_expected.size());
        reset_test = 1'b0;
        rst_n <= 1'b0;
        e0 <= '0;
        tile_load_valid <= 1'b0;
        tile_go_valid <= 1'b0;
        // Keep checking until the logic is in reset; the port closes a cycle earlier
        while (!rst) begin
          next_cycle();
          e0 <= '0;
          tile_load_valid <= 1'b0;
          tile_go_valid <= 1'b0;
          drive_ready();
        end
        jobs_done += jobs.size();
        clear_state();
        repeat (4) begin
          @(negedge clk);
          if (wb_valid || xing_in.valid || credit_return != 2'd0 || ack_valid != 2'b00) fail("outputs active in reset");
          @(posedge clk);
          #1;
          cycle++;
          drive_ready();
        end
        rst_n <= 1'b1;
        while (!port_open) begin
          @(negedge clk);
          if (wb_valid) fail("wb_valid while the port is closed");
          @(posedge clk);
          #1;
          cycle++;
        end
        $display("  reset released at cycle %0d", cycle);
      end
    end

    // Drain
    ready_mode = 1;
    repeat (300) begin
      next_cycle();
      e0 <= '0;
      tile_load_valid <= 1'b0;
      tile_go_valid <= 1'b0;
      drive_ready();
    end

    if (beats_expected.size() != 0) fail($sformatf("%0d beats never left", beats_expected.size()));
    if (crossing_expected.size() != 0) fail($sformatf("%0d crossing passes never came", crossing_expected.size()));
    if (credits != WB_CREDITS || credits_returned != credits_reserved) begin
      fail($sformatf("credits: reserved %0d, returned %0d", credits_reserved, credits_returned));
    end
    if (acks_seen != acks_expected) fail($sformatf("acks: expected %0d, seen %0d", acks_expected, acks_seen));
    if (jobs_done < job_limit) fail($sformatf("only %0d of %0d jobs done", jobs_done, job_limit));

    $display("checked %0d beats, %0d crossing passes, %0d acks, %0d chroma beats holding %0d segments",
             beats_checked, crossings_checked, acks_seen, chroma_beats, chroma_slots);
    $display("credits reserved %0d, returned %0d, fewest left %0d", credits_reserved, credits_returned, credits_low);
    $display("chroma flushes: %0d full, %0d other span, %0d timeout", flush_full, flush_span, flush_timeout);
    foreach (kind_count[name]) $display("  %0d %s", kind_count[name], name);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
