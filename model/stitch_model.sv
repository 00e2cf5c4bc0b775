// Picture-level stitcher model

package stitch_model;
  import hevc_deblock_pkg::*;

  localparam int COMPONENT_LUMA = 0;
  localparam int COMPONENT_CB = 1;
  localparam int COMPONENT_CR = 2;

  localparam int UNIT_REGION = 0;
  localparam int UNIT_LUMA = 1;
  localparam int UNIT_CHROMA = 2;

  // Region of one core, in luma samples
  typedef struct {
    bit valid;
    int owner;
    int x0;
    int y0;
    int x1;
    int y1;
  } core_region_t;

  typedef struct {
    int pic;
    int width;
    int height;
    int cb_qp_offset;
    int cr_qp_offset;
    bit tiles;
    bit across_tiles;
    core_region_t region[4];
  } picture_config_t;

  // Rates are out of 16 or 64 blocks
  typedef struct {
    int seed;
    int qp_low;
    int qp_high;
    int intra_per_16;
    int coded_per_16;
    int bypass_per_64;
    int disabled_per_64;
    int cross_off_per_64;
    int offset_range;
    int texture_per_8;
    int shared_motion_per_16;
    int ripple_per_8;
  } source_profile_t;

  function automatic source_profile_t default_profile(int seed);
    source_profile_t profile;
    profile.seed = seed;
    profile.qp_low = 22;
    profile.qp_high = 44;
    profile.intra_per_16 = 5;
    profile.coded_per_16 = 6;
    profile.bypass_per_64 = 1;
    profile.disabled_per_64 = 2;
    profile.cross_off_per_64 = 4;
    profile.offset_range = 3;
    profile.texture_per_8 = 1;
    profile.shared_motion_per_16 = 0;
    profile.ripple_per_8 = 0;
    return profile;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int a, int b, int c, int d, int e);
    return mix(mix(mix(mix(mix(a) + b) + c) + d) + e);
  endfunction

  function automatic int pick(int unsigned value, int low, int high);
    return low + int'(value % (high - low + 1));
  endfunction

  // Unfiltered sample of a component at (x, y), in that component's own coordinates
  function automatic int source_sample(source_profile_t profile, int pic, int component, int x, int y);
    int size;
    int unsigned block_hash;
    int unsigned sample_hash;
    int level;
    int noise;
    int texture;

    // Add a block step, a slow ramp and noise by block texture
    size = (component == COMPONENT_LUMA) ? 8 : 4;
    block_hash = hash(profile.seed, pic, component, x / size, y / size);
    sample_hash = hash(profile.seed + 1, pic, component, x, y);
    level = 256 + 128 * component + (((x + 2 * y) >> 3) % 256) + pick(block_hash, -24, 24);
    texture = int'((block_hash >> 8) % 8);
    if (texture >= 8 - profile.texture_per_8)
      noise = pick(sample_hash, -48, 48);
    else if (texture >= 6)
      noise = pick(sample_hash, -6, 6);
    else if (texture >= 4)
      noise = pick(sample_hash, -2, 2);
    else
      noise = 0;

    // Lift the second sample from each block edge in the first line of a segment. That line's gradient sum is
    // then large while its ends stay flat, which puts the strong filter decision near its threshold.
    if (component == COMPONENT_LUMA && int'((block_hash >> 17) % 8) < profile.ripple_per_8
        && (((x % 8 == 1 || x % 8 == 6) && y % 4 == 0) || ((y % 8 == 1 || y % 8 == 6) && x % 4 == 0)))
      level = level + pick(block_hash >> 20, 60, 84);

    // Put a few blocks at the ends of the range to reach the clipping
    case ((block_hash >> 12) % 32)
      0: level = 1016;
      1: level = 6;
      default: ;
    endcase
    return clip3(0, SAMPLE_MAX, level + noise);
  endfunction

  // Configuration packet beats
  function automatic logic [42:0] region_descriptor(core_region_t r);
    logic [42:0] d;
    d = '0;
    d[0] = r.valid;
    d[2:1] = r.owner[1:0];
    d[12:3] = 10'(r.x0 / 8);
    d[22:13] = 10'(r.y0 / 8);
    d[32:23] = 10'(r.x1 / 8);
    d[42:33] = 10'(r.y1 / 8);
    return d;
  endfunction

  function automatic logic [127:0] config_beat(picture_config_t c, int beat);
    logic [127:0] data;
    data = '0;
    if (beat == 0) begin
      data[4:1] = c.pic[3:0];
      data[14:5] = 10'(c.width / 8);
      data[24:15] = 10'(c.height / 8);
      data[29:25] = c.cb_qp_offset[4:0];
      data[34:30] = c.cr_qp_offset[4:0];
      data[35] = c.tiles;
      data[36] = c.across_tiles;
      data[79:37] = region_descriptor(c.region[0]);
      data[122:80] = region_descriptor(c.region[1]);
    end else begin
      data[0] = 1'b1;
      data[4:1] = c.pic[3:0];
      data[47:5] = region_descriptor(c.region[2]);
      data[90:48] = region_descriptor(c.region[3]);
    end
    return data;
  endfunction

  function automatic int sample_key(int component, int x, int y);
    return (component << 24) | (y << 12) | x;
  endfunction

  function automatic int unit_key(int kind, int x, int y);
    return (kind << 24) | (y << 12) | x;
  endfunction

  function automatic int segment_key(bit dir, int x, int y);
    return (int'(dir) << 24) | (y << 12) | x;
  endfunction

  // Boundary span shared by two regions
  class span_info;
    bit dir;
    int pos;
    int start;
    int stop;
    int p_owner;
    int q_owner;
    int first_segment;
    int segment_count;
    int units[$];
    int done_cycle;
  endclass

  // Four-sample segment of a span
  class segment_info;
    bit dir;
    int x;
    int y;
    int span;
    bit crossing;
    int side_cycle[2];
    int units[$];
  endclass

  // Write-back unit: a region, or the luma or chroma of a horizontal segment
  class unit_info;
    int kind;
    int x;
    int y;
    int quadrants;
    int seen;
    int samples;
    int written;
    int done_cycle;
    int depends[$];
    int spans[$];
  endclass

  class picture_model;
    picture_config_t cfg;
    source_profile_t profile;
    span_info spans[$];
    segment_info segments[$];
    unit_info units[$];
    int segment_index[int];
    int unit_index[int];
    int expected[int];
    bit written[int];
    int crossing_points[int];

    function new(picture_config_t c, source_profile_t p);
      cfg = c;
      profile = p;
      derive();
      compute_expected();
    endfunction

    function int region_count();
      int count = 0;
      for (int r = 0; r < 4; r++)
        if (cfg.region[r].valid)
          count++;
      return count;
    endfunction

    function bit owns_region(int core);
      for (int r = 0; r < 4; r++)
        if (cfg.region[r].valid && cfg.region[r].owner == core)
          return 1;
      return 0;
    endfunction

    function int region_at(int x, int y);
      for (int r = 0; r < 4; r++)
        if (cfg.region[r].valid && x >= cfg.region[r].x0 && x < cfg.region[r].x1
            && y >= cfg.region[r].y0 && y < cfg.region[r].y1)
          return r;
      return -1;
    endfunction

    // Find the vertical span at xb that holds row y, or the horizontal span at yb that holds column x
    function int vertical_span_at(int xb, int y);
      foreach (spans[s])
        if (spans[s].dir == 0 && spans[s].pos == xb && y >= spans[s].start && y < spans[s].stop)
          return s;
      return -1;
    endfunction

    function int horizontal_span_at(int yb, int x);
      foreach (spans[s])
        if (spans[s].dir == 1 && spans[s].pos == yb && x >= spans[s].start && x < spans[s].stop)
          return s;
      return -1;
    endfunction

    function int find_segment(bit dir, int x, int y);
      int key = segment_key(dir, x, y);
      if (segment_index.exists(key))
        return segment_index[key];
      return -1;
    endfunction

    function int add_unit(int kind, int x, int y, int quadrants, int samples);
      unit_info u = new();
      u.kind = kind;
      u.x = x;
      u.y = y;
      u.quadrants = quadrants;
      u.seen = 0;
      u.samples = samples;
      u.written = 0;
      u.done_cycle = -1;
      units.push_back(u);
      unit_index[unit_key(kind, x, y)] = units.size() - 1;
      return units.size() - 1;
    endfunction

    function void link(int unit, int segment);
      units[unit].depends.push_back(segment);
      segments[segment].units.push_back(unit);
      foreach (units[unit].spans[i])
        if (units[unit].spans[i] == segments[segment].span)
          return;
      units[unit].spans.push_back(segments[segment].span);
      spans[segments[segment].span].units.push_back(unit);
    endfunction

    // Spans, segments, crossing points and write-back units
    function void derive();
      core_region_t a;
      core_region_t b;
      int low;
      int high;

      // Pair every two regions that share an edge
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          a = cfg.region[i];
          b = cfg.region[j];
          if (i == j || !a.valid || !b.valid)
            continue;
          if (a.x1 == b.x0) begin
            low = (a.y0 > b.y0) ? a.y0 : b.y0;
            high = (a.y1 < b.y1) ? a.y1 : b.y1;
            if (low < high)
              add_span(0, a.x1, low, high, a.owner, b.owner);
          end
          if (a.y1 == b.y0) begin
            low = (a.x0 > b.x0) ? a.x0 : b.x0;
            high = (a.x1 < b.x1) ? a.x1 : b.x1;
            if (low < high)
              add_span(1, a.y1, low, high, a.owner, b.owner);
          end
        end

      // Mark crossing points where a vertical span ends inside the picture
      foreach (spans[s])
        if (spans[s].dir == 0) begin
          if (spans[s].start > 0)
            crossing_points[(spans[s].start << 12) | spans[s].pos] = 1;
          if (spans[s].stop < cfg.height)
            crossing_points[(spans[s].stop << 12) | spans[s].pos] = 1;
        end
      foreach (segments[g])
        if (segments[g].dir == 1 && (crossing_points.exists((segments[g].y << 12) | (segments[g].x + 4))
                                     || crossing_points.exists((segments[g].y << 12) | segments[g].x)))
          segments[g].crossing = 1;

      // Make the regions of every vertical span
      foreach (spans[s])
        if (spans[s].dir == 0)
          for (int yc = spans[s].start; yc <= spans[s].stop; yc += 8)
            if (!unit_index.exists(unit_key(UNIT_REGION, spans[s].pos, yc)))
              add_region(spans[s].pos, yc);

      // Make the beats of the other horizontal segments
      foreach (segments[g])
        if (segments[g].dir == 1 && !segments[g].crossing) begin
          link(add_unit(UNIT_LUMA, segments[g].x, segments[g].y, 0, 24), g);
          link(add_unit(UNIT_CHROMA, segments[g].x, segments[g].y, 0, 8), g);
        end
    endfunction

    function void add_span(bit dir, int pos, int start, int stop, int p_owner, int q_owner);
      span_info s = new();
      s.dir = dir;
      s.pos = pos;
      s.start = start;
      s.stop = stop;
      s.p_owner = p_owner;
      s.q_owner = q_owner;
      s.first_segment = segments.size();
      s.segment_count = (stop - start) / 4;
      s.done_cycle = -1;
      spans.push_back(s);
      for (int i = 0; i < s.segment_count; i++) begin
        segment_info g = new();
        g.dir = dir;
        g.x = dir ? start + 4 * i : pos;
        g.y = dir ? pos : start + 4 * i;
        g.span = spans.size() - 1;
        g.crossing = 0;
        g.side_cycle[0] = -1;
        g.side_cycle[1] = -1;
        segments.push_back(g);
        segment_index[segment_key(dir, g.x, g.y)] = segments.size() - 1;
      end
    endfunction

    function void add_region(int xb, int yc);
      int quadrants;
      int rows;
      int unit;
      int segment;
      quadrants = (yc == 0) ? 'b1010 : (yc == cfg.height) ? 'b0101 : 'b1111;
      rows = (quadrants == 'b1111) ? 8 : 4;
      unit = add_unit(UNIT_REGION, xb, yc, quadrants, rows * 8 + rows * 4);
      for (int half = 0; half < 2; half++) begin
        segment = find_segment(0, xb, yc - 4 + 4 * half);
        if (segment >= 0)
          link(unit, segment);
      end
      for (int half = 0; half < 2; half++) begin
        segment = find_segment(1, xb - 4 + 4 * half, yc);
        if (segment >= 0 && segments[segment].crossing)
          link(unit, segment);
      end
    endfunction

    // Slice of a block: its region and a band of 64 rows
    function int slice_of(int x, int y);
      return region_at(x, y) * 256 + (y >> 6);
    endfunction

    function bit slice_crosses(int slice);
      return int'(hash(profile.seed, cfg.pic, 7, slice, 1) % 64) >= profile.cross_off_per_64;
    endfunction

    function bit edge_cross_ok(int p_x, int p_y, int q_x, int q_y);
      int p_slice = slice_of(p_x, p_y);
      int q_slice = slice_of(q_x, q_y);
      return (p_slice == q_slice) ? 1'b1 : slice_crosses(q_slice);
    endfunction

    // Record of the 4x4 block at (x, y)
    function side_record_t block_record(int x, int y);
      side_record_t r;
      int unsigned mode_hash;
      int unsigned value_hash;
      int unsigned area_hash;
      int unsigned slice_hash;
      int deltas[10] = '{0, 0, 0, 1, -2, 3, -4, 4, 8, -8};
      int bases[8] = '{0, -1, 5, -40, 300, -2000, 16400, -20000};
      int near[8] = '{0, 0, 1, -1, 3, -3, 4, -2};
      int unsigned share_hash;
      int swap;
      int base_x;
      int base_y;

      r = '{default: 0};
      mode_hash = hash(profile.seed, cfg.pic, 11, x / 4, y / 4);
      value_hash = hash(profile.seed, cfg.pic, 12, x / 4, y / 4);
      area_hash = hash(profile.seed, cfg.pic, 13, x / 16, y / 16);
      slice_hash = hash(profile.seed, cfg.pic, 14, slice_of(x, y), 0);

      r.pic = cfg.pic;
      r.intra = int'(mode_hash % 16) < profile.intra_per_16;
      r.coded = int'((mode_hash >> 4) % 16) < profile.coded_per_16;
      r.bypass = int'((mode_hash >> 8) % 64) < profile.bypass_per_64;
      r.qp_y = pick(value_hash, profile.qp_low, profile.qp_high);
      r.beta_offset_div2 = pick(slice_hash, -profile.offset_range, profile.offset_range);
      r.tc_offset_div2 = pick(slice_hash >> 8, -profile.offset_range, profile.offset_range);
      r.deblock_disabled = int'((slice_hash >> 16) % 64) < profile.disabled_per_64;
      if (!r.intra) begin
        case ((mode_hash >> 14) % 3)
          0: r.pred_l0 = 1;
          1: r.pred_l1 = 1;
          default: begin
            r.pred_l0 = 1;
            r.pred_l1 = 1;
          end
        endcase
        r.ref_l0 = int'((mode_hash >> 16) % 4);
        r.ref_l1 = int'((mode_hash >> 18) % 4);
        base_x = pick(area_hash, -40, 40);
        base_y = pick(area_hash >> 8, -40, 40);
        r.mv_l0_x = base_x + deltas[(value_hash >> 8) % 10];
        r.mv_l0_y = base_y + deltas[(value_hash >> 12) % 10];
        r.mv_l1_x = -base_x + deltas[(value_hash >> 16) % 10];
        r.mv_l1_y = base_y + deltas[(value_hash >> 20) % 10];

        // Take the motion of a diagonal band, so that the blocks on both sides of an edge often match
        if (int'((mode_hash >> 24) % 16) < profile.shared_motion_per_16) begin
          share_hash = hash(profile.seed, cfg.pic, 17, (x + y) / 32, 0);
          r.pred_l0 = share_hash % 4 != 1;
          r.pred_l1 = share_hash % 4 != 0;
          r.ref_l0 = int'((share_hash >> 2) % 4);
          r.ref_l1 = ((share_hash >> 4) % 2 == 1) ? r.ref_l0 : int'((share_hash >> 5) % 4);
          r.mv_l0_x = bases[(share_hash >> 8) % 8] + near[(value_hash >> 8) % 8];
          r.mv_l0_y = bases[(share_hash >> 11) % 8] + near[(value_hash >> 12) % 8];
          r.mv_l1_x = bases[(share_hash >> 14) % 8] + near[(value_hash >> 16) % 8];
          r.mv_l1_y = bases[(share_hash >> 17) % 8] + near[(value_hash >> 20) % 8];

          // Swap the lists of some blocks, so that the pictures match across lists
          if (r.pred_l0 && r.pred_l1 && (value_hash >> 24) % 4 == 0) begin
            swap = r.ref_l0;
            r.ref_l0 = r.ref_l1;
            r.ref_l1 = swap;
            swap = r.mv_l0_x;
            r.mv_l0_x = r.mv_l1_x;
            r.mv_l1_x = swap;
            swap = r.mv_l0_y;
            r.mv_l0_y = r.mv_l1_y;
            r.mv_l1_y = swap;
          end
        end
      end
      return r;
    endfunction

    // Record that a core sends with one side of a segment
    function side_record_t side_record(int segment, bit side);
      segment_info g = segments[segment];
      side_record_t r;
      side_record_t above;
      int bx;
      int by;
      int unsigned filler;

      if (g.dir == 0) begin
        bx = side ? g.x : g.x - 4;
        by = g.y;
      end else begin
        bx = g.x;
        by = side ? g.y : g.y - 4;
      end
      r = block_record(bx, by);
      r.dir = g.dir;
      r.side = side;
      r.pos_x = g.x / 4;
      r.pos_y = g.y / 4;

      // Give the Q side the slice rule, the P side a value the stitcher must not use
      if (side)
        r.cross_ok = g.dir ? edge_cross_ok(g.x, g.y - 4, g.x, g.y) : edge_cross_ok(g.x - 4, g.y, g.x, g.y);
      else
        r.cross_ok = hash(profile.seed, cfg.pic, 15, g.x, g.y) % 2 == 1;

      // Describe the crossing edge at the top of a vertical segment, inside the core's region
      if (g.dir == 0) begin
        filler = hash(profile.seed, cfg.pic, 16, bx, by);
        if (by % 8 == 0 && by > 0) begin
          above = block_record(bx, by - 4);
          r.xbs = (filler % 4 == 0) ? 0 : boundary_strength(above, r);
          r.xcross_ok = edge_cross_ok(bx, by - 4, bx, by);
        end else begin
          r.xbs = int'(filler % 4);
          r.xcross_ok = filler[7];
        end
      end
      return r;
    endfunction

    // Samples of one side: luma 4l+k, chroma 16+4c+2m+k
    function logic [255:0] side_strip(int segment, bit side);
      segment_info g = segments[segment];
      logic [255:0] strip;
      int x;
      int y;
      int value;

      strip = '0;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++) begin
          if (g.dir == 0) begin
            x = side ? g.x + k : g.x - 1 - k;
            y = g.y + l;
          end else begin
            x = g.x + l;
            y = side ? g.y + k : g.y - 1 - k;
          end
          value = source_sample(profile, cfg.pic, COMPONENT_LUMA, x, y);
          strip[10 * (4 * l + k) +: 10] = 10'(value);
        end
      for (int c = 0; c < 2; c++)
        for (int m = 0; m < 2; m++)
          for (int k = 0; k < 2; k++) begin
            if (g.dir == 0) begin
              x = side ? g.x / 2 + k : g.x / 2 - 1 - k;
              y = g.y / 2 + m;
            end else begin
              x = g.x / 2 + m;
              y = side ? g.y / 2 + k : g.y / 2 - 1 - k;
            end
            value = source_sample(profile, cfg.pic, COMPONENT_CB + c, x, y);
            strip[10 * (16 + 4 * c + 2 * m + k) +: 10] = 10'(value);
          end
      return strip;
    endfunction

    function bit tile_rule_allows();
      return !cfg.tiles || cfg.across_tiles;
    endfunction

    // Parameters of a span edge from its own two records
    function edge_params_t span_edge(int segment);
      side_record_t p = side_record(segment, 0);
      side_record_t q = side_record(segment, 1);
      return edge_params(p, q, boundary_strength(p, q), q.cross_ok && tile_rule_allows(),
                         cfg.cb_qp_offset, cfg.cr_qp_offset);
    endfunction

    // Expected write-back image
    function void compute_expected();
      foreach (units[u])
        if (units[u].kind == UNIT_REGION)
          compute_region(u);
      foreach (segments[g])
        if (segments[g].dir == 1 && !segments[g].crossing)
          compute_horizontal(g);
    endfunction

    function void expect_sample(int component, int x, int y, int value);
      int key = sample_key(component, x, y);
      if (expected.exists(key))
        $fatal(1, "model: sample %0d (%0d, %0d) expected twice", component, x, y);
      expected[key] = value;
    endfunction

    function void compute_region(int u);
      int xb = units[u].x;
      int yc = units[u].y;
      int luma[8][8];
      int chroma[2][4][4];
      bit half_present[2];
      int vertical_segment[2];
      int segment;
      int lower_span;
      int upper_span;
      luma_side_t p;
      luma_side_t q;
      edge_params_t e;
      side_record_t p_record;
      side_record_t q_record;
      bit chroma_edge;
      int p0;
      int q0;

      // Load the unfiltered samples of the rows inside the picture
      half_present[0] = yc > 0;
      half_present[1] = yc < cfg.height;
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          if (half_present[r / 4])
            luma[r][c] = source_sample(profile, cfg.pic, COMPONENT_LUMA, xb - 4 + c, yc - 4 + r);
      for (int component = 0; component < 2; component++)
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            if (half_present[r / 2])
              chroma[component][r][c] = source_sample(profile, cfg.pic, COMPONENT_CB + component,
                                                      xb / 2 - 2 + c, yc / 2 - 2 + r);

      // Filter the vertical edge in each half that lies on a vertical span
      for (int half = 0; half < 2; half++) begin
        vertical_segment[half] = half_present[half] ? find_segment(0, xb, yc - 4 + 4 * half) : -1;
        if (vertical_segment[half] < 0)
          continue;
        e = span_edge(vertical_segment[half]);
        if (!e.filtered)
          continue;
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < 4; k++) begin
            p[l][k] = luma[4 * half + l][3 - k];
            q[l][k] = luma[4 * half + l][4 + k];
          end
        filter_luma(p, q, e.beta, e.tc);
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < 4; k++) begin
            luma[4 * half + l][3 - k] = p[l][k];
            luma[4 * half + l][4 + k] = q[l][k];
          end
        if (e.bs == 2)
          for (int component = 0; component < 2; component++)
            for (int m = 0; m < 2; m++) begin
              p0 = chroma[component][2 * half + m][1];
              q0 = chroma[component][2 * half + m][2];
              filter_chroma(p0, q0, chroma[component][2 * half + m][0], chroma[component][2 * half + m][3],
                            (component == 1) ? e.tc_cr : e.tc_cb);
              chroma[component][2 * half + m][1] = p0;
              chroma[component][2 * half + m][2] = q0;
            end
      end

      // Filter the two horizontal segments at row yc after the vertical edge
      if (half_present[0] && half_present[1])
        for (int s = 0; s < 2; s++) begin
          segment = find_segment(1, xb - 4 + 4 * s, yc);
          if (segment >= 0 && segments[segment].crossing) begin
            e = span_edge(segment);
            chroma_edge = e.filtered && e.bs == 2;
          end else begin
            // Edge inside one region: the vertical records on this side give its blocks
            if (vertical_segment[0] < 0 || vertical_segment[1] < 0)
              $fatal(1, "model: crossing at (%0d, %0d) has no records", xb, yc);
            p_record = side_record(vertical_segment[0], s == 1);
            q_record = side_record(vertical_segment[1], s == 1);
            e = edge_params(p_record, q_record, q_record.xbs, q_record.xcross_ok,
                            cfg.cb_qp_offset, cfg.cr_qp_offset);
            chroma_edge = e.filtered && e.bs == 2 && yc % 16 == 0;
          end
          if (!e.filtered)
            continue;
          for (int l = 0; l < 4; l++)
            for (int k = 0; k < 4; k++) begin
              p[l][k] = luma[3 - k][4 * s + l];
              q[l][k] = luma[4 + k][4 * s + l];
            end
          filter_luma(p, q, e.beta, e.tc);
          for (int l = 0; l < 4; l++)
            for (int k = 0; k < 4; k++) begin
              luma[3 - k][4 * s + l] = p[l][k];
              luma[4 + k][4 * s + l] = q[l][k];
            end
          if (chroma_edge)
            for (int component = 0; component < 2; component++)
              for (int m = 0; m < 2; m++) begin
                p0 = chroma[component][1][2 * s + m];
                q0 = chroma[component][2][2 * s + m];
                filter_chroma(p0, q0, chroma[component][0][2 * s + m], chroma[component][3][2 * s + m],
                              (component == 1) ? e.tc_cr : e.tc_cb);
                chroma[component][1][2 * s + m] = p0;
                chroma[component][2][2 * s + m] = q0;
              end
        end

      // Store the rows inside the picture
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          if (half_present[r / 4])
            expect_sample(COMPONENT_LUMA, xb - 4 + c, yc - 4 + r, luma[r][c]);
      for (int component = 0; component < 2; component++)
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            if (half_present[r / 2])
              expect_sample(COMPONENT_CB + component, xb / 2 - 2 + c, yc / 2 - 2 + r, chroma[component][r][c]);
    endfunction

    function void compute_horizontal(int segment);
      int xs = segments[segment].x;
      int yb = segments[segment].y;
      luma_side_t p;
      luma_side_t q;
      edge_params_t e;
      int p0;
      int q0;
      int p1;
      int q1;

      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++) begin
          p[l][k] = source_sample(profile, cfg.pic, COMPONENT_LUMA, xs + l, yb - 1 - k);
          q[l][k] = source_sample(profile, cfg.pic, COMPONENT_LUMA, xs + l, yb + k);
        end
      e = span_edge(segment);
      if (e.filtered)
        filter_luma(p, q, e.beta, e.tc);
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 3; k++) begin
          expect_sample(COMPONENT_LUMA, xs + l, yb - 1 - k, p[l][k]);
          expect_sample(COMPONENT_LUMA, xs + l, yb + k, q[l][k]);
        end

      for (int component = 0; component < 2; component++)
        for (int m = 0; m < 2; m++) begin
          p0 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2 - 1);
          p1 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2 - 2);
          q0 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2);
          q1 = source_sample(profile, cfg.pic, COMPONENT_CB + component, xs / 2 + m, yb / 2 + 1);
          if (e.filtered && e.bs == 2)
            filter_chroma(p0, q0, p1, q1, (component == 1) ? e.tc_cr : e.tc_cb);
          expect_sample(COMPONENT_CB + component, xs / 2 + m, yb / 2 - 1, p0);
          expect_sample(COMPONENT_CB + component, xs / 2 + m, yb / 2, q0);
        end
    endfunction

    // Count the expected samples that filtering changed
    function int filtered_count();
      int count = 0;
      int component;
      foreach (expected[key]) begin
        component = key >> 24;
        if (expected[key] != source_sample(profile, cfg.pic, component, key & 'hfff, (key >> 12) & 'hfff))
          count++;
      end
      return count;
    endfunction

    // Segment latency from the last side its samples depend on, and from its own second side
    function int unit_dependency_cycle(int u);
      int latest = -1;
      foreach (units[u].depends[i]) begin
        segment_info g = segments[units[u].depends[i]];
        for (int side = 0; side < 2; side++)
          if (g.side_cycle[side] > latest)
            latest = g.side_cycle[side];
      end
      return latest;
    endfunction

    function int segment_done_cycle(int segment);
      int latest = -1;
      foreach (segments[segment].units[i]) begin
        int u = segments[segment].units[i];
        if (units[u].done_cycle < 0)
          return -1;
        if (units[u].done_cycle > latest)
          latest = units[u].done_cycle;
      end
      return latest;
    endfunction

    function int segment_latency(int segment, bit literal);
      int done = segment_done_cycle(segment);
      int from;
      segment_info g = segments[segment];
      if (done < 0)
        return -1;
      from = (g.side_cycle[0] > g.side_cycle[1]) ? g.side_cycle[0] : g.side_cycle[1];
      if (!literal)
        foreach (g.units[i])
          if (unit_dependency_cycle(g.units[i]) > from)
            from = unit_dependency_cycle(g.units[i]);
      return done - from;
    endfunction

  endclass

  // Outcome of a configuration copy
  localparam int COPY_WAITS = 0;
  localparam int COPY_TAKEN = 1;
  localparam int COPY_STALE = 2;
  localparam int COPY_DISCARDED = 3;

  // Pictures are numbered modulo 16, and a later picture is 1 to 7 ahead
  function automatic bit picture_later(int pic, int than);
    int ahead = (pic - than) & 15;
    return ahead >= 1 && ahead <= 7;
  endfunction

  // Order in which the configuration table takes the copies of the cores. The table holds the current picture
  // and the next, and the first copy after a reset is taken whatever its number. The next picture keeps its
  // entry when it is done first (a picture of one region), so that nothing beyond it is taken until the current
  // picture is done. A refused or dropped picture leaves the table at once.
  class picture_order;
    bit started;
    int latest;
    int entries [$];
    bit entry_done [$];
    int taken [$];
    int waiting_port [$];
    int waiting_pic [$];
    int stale_port [$];
    int stale_pic [$];
    int discarded_port [$];
    int discarded_pic [$];
    int last_refused;
    int last_refused_code;
    int held_copies;

    function new();
      clear();
      held_copies = 0;
    endfunction

    function void clear();
      started = 0;
      latest = 0;
      last_refused = -1;
      last_refused_code = 0;
      entries.delete();
      entry_done.delete();
      waiting_port.delete();
      waiting_pic.delete();
    endfunction

    function bit in_table(int pic);
      foreach (entries[i])
        if (entries[i] == pic)
          return 1;
      return 0;
    endfunction

    // Take a copy now, drop it as stale, discard it with its refused picture, or let it wait
    function int offer(int pic);
      if (in_table(pic))
        return COPY_TAKEN;
      if (started && !picture_later(pic, latest))
        return (pic == last_refused) ? COPY_DISCARDED : COPY_STALE;
      if (entries.size() == 2 || (started && pic != (latest + 1) % 16))
        return COPY_WAITS;
      entries.push_back(pic);
      entry_done.push_back(0);
      taken.push_back(pic);
      started = 1;
      latest = pic;
      return COPY_TAKEN;
    endfunction

    // Hold each copy at its port until it is taken or dropped
    function void arrive(int port, int pic);
      waiting_port.push_back(port);
      waiting_pic.push_back(pic);
      settle();
      foreach (waiting_port[i])
        if (waiting_port[i] == port)
          held_copies++;
    endfunction

    function void settle();
      int outcome;
      bit changed;
      do begin
        changed = 0;
        foreach (waiting_pic[i]) begin
          outcome = offer(waiting_pic[i]);
          if (outcome == COPY_WAITS)
            continue;
          if (outcome == COPY_STALE) begin
            stale_port.push_back(waiting_port[i]);
            stale_pic.push_back(waiting_pic[i]);
          end
          if (outcome == COPY_DISCARDED) begin
            discarded_port.push_back(waiting_port[i]);
            discarded_pic.push_back(waiting_pic[i]);
          end
          waiting_port.delete(i);
          waiting_pic.delete(i);
          changed = 1;
          break;
        end
      end while (changed);
    endfunction

    // Free the entries from the front that are done
    function void release_done();
      while (entries.size() > 0 && entry_done[0]) begin
        void'(entries.pop_front());
        void'(entry_done.pop_front());
      end
      settle();
    endfunction

    // Mark a picture done; its entry is freed once every picture taken before it is done
    function void retire(int pic);
      foreach (entries[i])
        if (entries[i] == pic)
          entry_done[i] = 1;
      release_done();
    endfunction

    // Remove a refused or dropped picture, whose late copies are then discarded with it
    function void drop(int pic, int code);
      foreach (entries[i])
        if (entries[i] == pic) begin
          entries.delete(i);
          entry_done.delete(i);
          break;
        end
      last_refused = pic;
      last_refused_code = code;
      release_done();
    endfunction

    function int oldest();
      return (entries.size() > 0) ? entries[0] : -1;
    endfunction

    // Take up a picture that the stitcher has finished out of order, so that one fault is reported once
    function void follow(int pic);
      for (int i = waiting_pic.size() - 1; i >= 0; i--)
        if (waiting_pic[i] == pic) begin
          waiting_pic.delete(i);
          waiting_port.delete(i);
        end
      if (!started || picture_later(pic, latest)) begin
        started = 1;
        latest = pic;
      end
      taken.push_back(pic);
      settle();
    endfunction

    function string describe();
      string text = "table:";
      foreach (entries[i]) begin
        text = {text, $sformatf(" %0d", entries[i])};
        if (entry_done[i])
          text = {text, " (done)"};
      end
      if (entries.size() == 0)
        text = {text, " empty"};
      text = {text, ", waiting:"};
      foreach (waiting_pic[i])
        text = {text, $sformatf(" %0d on port %0d", waiting_pic[i], waiting_port[i])};
      if (waiting_pic.size() == 0)
        text = {text, " none"};
      return text;
    endfunction
  endclass

endpackage
