// Picture configuration table

module config_table
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] config_valid,
  input  config_t [3:0] config_data,
  output logic [3:0] config_take,
  input  logic [1:0] retire,
  input  logic [1:0] entry_busy,
  output picture_t [1:0] pictures,
  output logic current,
  output logic [3:0] discard_valid,
  output logic [3:0][3:0] discard_pic,
  output logic error_made,
  output logic error_valid,
  output logic [3:0] error_code,
  output logic [3:0] error_pic,
  output logic [1:0] error_port,
  input  logic error_take
);

  localparam int BUILD_CHECK = 0;
  localparam int BUILD_PAIRS = 1;
  localparam int BUILD_AREAS = 7;
  localparam int BUILD_PICTURE = 11;
  localparam int BUILD_COVER = 14;
  localparam int BUILD_POINTS = 15;
  localparam int BUILD_LAST = 25;

  typedef struct packed {
    logic [3:0] code;
    logic [3:0] pic;
    logic [1:0] port;
  } error_t;

  config_t [1:0] stored;
  picture_t [1:0] table_q;
  picture_state_e [1:0] state_q;
  logic [1:0][3:0] arrived;
  logic [3:0] last_valid;
  logic [3:0][3:0] last_pic;
  logic refused_valid;
  logic [3:0] refused_pic;
  logic building;
  logic build_entry;
  logic [4:0] build_step;
  logic build_bad;
  logic [2:0] span_count;
  logic [1:0] point_count;
  logic [19:0] area;
  error_t [3:0] errors;
  logic [2:0] error_count;
  logic error_push;
  error_t error_new;
  region_t [3:0] regions;
  config_t build_config;
  logic [9:0] width;
  logic [9:0] height;
  logic [1:0] last_port;

  // Pictures are numbered modulo 16, and a later one is at most seven ahead
  function automatic logic later(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] difference;
    difference = a - b;
    return (difference != 4'd0) & ~difference[3];
  endfunction

  function automatic logic [9:0] max10(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [9:0] min10(input logic [9:0] a, input logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  // Compare two copies, ignoring the beat bits and the zero fields
  function automatic logic agree(input config_t a, input config_t b);
    config_t masked_a;
    config_t masked_b;
    masked_a = a;
    masked_b = b;
    masked_a.zero0 = '0;
    masked_a.zero1 = '0;
    masked_a.pic1 = '0;
    masked_b.zero0 = '0;
    masked_b.zero1 = '0;
    masked_b.pic1 = '0;
    return masked_a == masked_b;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] owner_mask(input config_t c);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] mask;
    mask = '0;
    if (c.region0.valid) mask[c.region0.owner] = 1'b1;
    if (c.region1.valid) mask[c.region1.owner] = 1'b1;
    if (c.region2.valid) mask[c.region2.owner] = 1'b1;
    if (c.region3.valid) mask[c.region3.owner] = 1'b1;
    return mask;
  endfunction

  // Region checks of one configuration
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic regions_bad(input config_t c);
  /* verilator lint_on UNUSEDSIGNAL */
    region_t [3:0] r;
    logic bad;
    logic [3:0] seen;
    r = {c.region3, c.region2, c.region1, c.region0};
    bad = (c.width == 10'd0) | (c.height == 10'd0) | (c.width > 10'd512) | c.height[9];
    bad = bad | ~(r[0].valid | r[1].valid | r[2].valid | r[3].valid);
    seen = '0;
    for (int i = 0; i < 4; i++) begin
      if (r[i].valid) begin
        bad = bad | (r[i].x0 >= r[i].x1) | (r[i].y0 >= r[i].y1);
        bad = bad | (r[i].x1 > c.width) | (r[i].y1 > c.height);
        bad = bad | ((r[i].x0 != 10'd0) & r[i].x0[0]);
        bad = bad | ((r[i].y0 != 10'd0) & r[i].y0[0]);
        bad = bad | ((r[i].x1 != c.width) & r[i].x1[0]);
        bad = bad | ((r[i].y1 != c.height) & r[i].y1[0]);
        bad = bad | seen[r[i].owner];
        seen[r[i].owner] = 1'b1;
      end
    end
    return bad;
  endfunction

  assign build_config = stored[build_entry];
  assign regions = {build_config.region3, build_config.region2, build_config.region1, build_config.region0};
  assign width = build_config.width;
  assign height = build_config.height;

  // Choose one port's configuration a cycle
  logic take_any;
  logic [1:0] take_port;
  config_t take_config;
  logic [3:0] take_pic;
  logic [1:0] match_valid;
  logic match_entry;
  logic free_entry;
  logic table_room;
  logic in_sequence;
  logic stale;
  logic sequence_valid;
  logic [3:0] latest_pic;
  logic [3:0] latest_copy;
  logic [1:0] abandon;
  logic [1:0][1:0] abandon_port;

  // Pick the port a cycle ahead, so that the copy is handled from a registered choice. The ports take turns,
  // because a held copy on one port must not starve the copy that would release it on another.
  logic pick_any;
  logic [1:0] pick_port;
  logic [1:0] pick_first;

  always_comb begin
    pick_any = 1'b0;
    pick_port = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (config_valid[pick_first + 2'(i)]) begin
        pick_any = 1'b1;
        pick_port = pick_first + 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_first <= 2'd0;
    end else if (pick_any & (config_take == 4'b0000)) begin
      pick_first <= pick_port + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_any <= 1'b0;
    end else begin
      take_any <= pick_any & (config_take == 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    take_port <= pick_port;
  end

  assign take_config = config_data[take_port];
  assign take_pic = take_config.pic;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      match_valid[e] = (pictures[e].state != PICTURE_FREE) & (pictures[e].pic == take_pic);
    end
    match_entry = match_valid[1];

    if ((pictures[0].state == PICTURE_FREE) & (pictures[1].state == PICTURE_FREE)) begin
      free_entry = current;
    end else begin
      free_entry = pictures[1].state == PICTURE_FREE;
    end

    // Admit a picture only beside the latest one taken, so that the two entries hold consecutive numbers. A
    // one-region picture retires at once and can leave the current picture alone in the table behind it. An
    // entry whose span events still wait to leave is not taken again.
    table_room = (((pictures[0].state == PICTURE_FREE) & (pictures[1].state == PICTURE_FREE))
                  | ((pictures[~current].state == PICTURE_FREE) & (pictures[current].pic == latest_pic)))
                 & ~entry_busy[free_entry];
    in_sequence = ~sequence_valid | (take_pic == latest_pic + 4'd1);
    stale = sequence_valid & ~later(take_pic, latest_pic);
  end

  // Note ports that offer a later picture's copy, which may be held until this picture is done. Numbers are
  // told apart from the latest picture taken, as in taking: the table holds that picture and at most the one
  // before it, so a copy is later than an entry when it is later than the latest picture, or is the latest
  // picture and the entry is not.
  logic [1:0][3:0] offer_later;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_later <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        for (int q = 0; q < 4; q++) begin
          offer_later[e][q] <= config_valid[q] & (later(config_data[q].pic, latest_pic)
                                                  | ((config_data[q].pic == latest_pic)
                                                     & (pictures[e].pic != latest_pic)));
        end
      end
    end
  end

  // Find pictures abandoned by an owner that has moved on
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      abandon[e] = 1'b0;
      abandon_port[e] = 2'd0;
      for (int q = 3; q >= 0; q--) begin
        if ((pictures[e].state == PICTURE_WAIT) & pictures[e].owners[q] & ~arrived[e][q]
            & ((latest_copy[q] & later(latest_pic, pictures[e].pic)) | offer_later[e][q])) begin
          abandon[e] = 1'b1;
          abandon_port[e] = 2'(q);
        end
      end
    end
  end

  // Configuration actions, one a cycle: build step, abandon, then a port's copy
  logic [1:0] drop;
  logic [3:0] drop_pic_value;
  logic allocate;
  logic stale_copy;
  logic mismatch;
  logic accept_copy;
  logic room;
  logic [3:0] refusal_pending;
  logic refusal_copies;
  logic refusal_sent;
  logic [1:0] refusal_port;

  // Give each owner's copy of a refused picture its own event, the copies already in the table first
  always_comb begin
    refusal_port = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (refusal_pending[q]) begin
        refusal_port = 2'(q);
      end
    end
  end

  assign room = error_count <= 3'd2;

  always_comb begin
    drop = 2'b00;
    drop_pic_value = 4'd0;
    allocate = 1'b0;
    stale_copy = 1'b0;
    mismatch = 1'b0;
    accept_copy = 1'b0;
    config_take = 4'b0000;
    error_push = 1'b0;
    error_new = '0;
    refusal_sent = 1'b0;
    if (building) begin
      if ((build_step == 5'(BUILD_LAST)) & build_bad) begin
        drop[build_entry] = 1'b1;
        drop_pic_value = pictures[build_entry].pic;
        error_push = 1'b1;
        error_new = '{code: ERROR_REFUSED, pic: pictures[build_entry].pic, port: last_port};
      end
    end else if (room & (refusal_pending != 4'b0000)) begin
      refusal_sent = 1'b1;
      error_push = 1'b1;
      error_new = '{code: ERROR_REFUSED, pic: refused_pic, port: refusal_port};
    end else if (room & (abandon != 2'b00)) begin
      drop[abandon[1]] = 1'b1;
      drop_pic_value = pictures[abandon[1]].pic;
      error_push = 1'b1;
      error_new = '{code: ERROR_ABANDONED, pic: pictures[abandon[1]].pic, port: abandon_port[abandon[1]]};
    end else if (room & take_any & config_valid[take_port]) begin
      if (match_valid != 2'b00) begin
        config_take[take_port] = 1'b1;
        if (agree(stored[match_entry], take_config)) begin
          accept_copy = 1'b1;
        end else begin
          mismatch = 1'b1;
          drop[match_entry] = 1'b1;
          drop_pic_value = take_pic;
          error_push = 1'b1;
          error_new = '{code: ERROR_MISMATCH, pic: take_pic, port: take_port};
        end
      end else if (refused_valid & (refused_pic == take_pic)) begin
        config_take[take_port] = 1'b1;
        if (refusal_copies) begin
          error_push = 1'b1;
          error_new = '{code: ERROR_REFUSED, pic: take_pic, port: take_port};
        end
      end else if (stale) begin
        config_take[take_port] = 1'b1;
        stale_copy = 1'b1;
        error_push = 1'b1;
        error_new = '{code: ERROR_ABANDONED, pic: take_pic, port: take_port};
      end else if (table_room & in_sequence) begin
        config_take[take_port] = 1'b1;
        allocate = 1'b1;
      end
    end
  end

  // Port that sent the copy which started the build
  always_ff @(posedge clk) begin
    if (allocate) begin
      last_port <= take_port;
    end
  end

  // Latest picture taken into the table; after the first one, only the picture that follows is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_valid <= 1'b0;
      latest_pic <= 4'd0;
    end else if (allocate) begin
      sequence_valid <= 1'b1;
      latest_pic <= take_pic;
    end
  end

  // Note ports whose last copy is of the latest picture taken. The table holds only that picture and the one
  // before it, so this is the one last copy that can be later than a picture in the table. A 4-bit compare
  // of an older copy's number would alias once the numbers have moved on by eight or more.
  always_ff @(posedge clk) begin
    if (rst) begin
      latest_copy <= 4'b0000;
    end else begin
      if (allocate) begin
        latest_copy <= 4'b0000;
      end
      if (config_take != 4'b0000) begin
        latest_copy[take_port] <= allocate | (take_pic == latest_pic);
      end
    end
  end

  // Refusal events still owed to the copies that arrived during the build
  always_ff @(posedge clk) begin
    if (rst) begin
      refusal_pending <= 4'b0000;
      refusal_copies <= 1'b0;
    end else begin
      if (refusal_sent) begin
        refusal_pending[refusal_port] <= 1'b0;
      end
      if (building & (build_step == 5'(BUILD_LAST)) & build_bad) begin
        refusal_pending <= arrived[build_entry] & ~(4'b0001 << last_port);
        refusal_copies <= 1'b1;
      end else if (drop != 2'b00) begin
        refusal_copies <= 1'b0;
      end
    end
  end

  // Ports remember their latest picture, and discard the data of a dropped one
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 4'b0000;
      discard_valid <= 4'b0000;
      refused_valid <= 1'b0;
    end else begin
      if (config_take != 4'b0000) begin
        last_valid[take_port] <= 1'b1;
        if (discard_pic[take_port] != take_pic) begin
          discard_valid[take_port] <= 1'b0;
        end
        if ((refused_valid & (refused_pic == take_pic)) | stale_copy) begin
          discard_valid[take_port] <= 1'b1;
        end
      end
      if (drop != 2'b00) begin
        refused_valid <= 1'b1;
        for (int q = 0; q < 4; q++) begin
          if (last_valid[q] & (last_pic[q] == drop_pic_value)) begin
            discard_valid[q] <= 1'b1;
          end
        end
        if (mismatch) begin
          discard_valid[take_port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_take != 4'b0000) begin
      last_pic[take_port] <= take_pic;
      if ((refused_valid & (refused_pic == take_pic)) | stale_copy) begin
        discard_pic[take_port] <= take_pic;
      end
    end
    if (drop != 2'b00) begin
      refused_pic <= drop_pic_value;
      for (int q = 0; q < 4; q++) begin
        if (last_valid[q] & (last_pic[q] == drop_pic_value)) begin
          discard_pic[q] <= drop_pic_value;
        end
      end
      if (mismatch) begin
        discard_pic[take_port] <= take_pic;
      end
    end
  end

  // Picture states and the current picture
  picture_state_e [1:0] state_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      state_next[e] = pictures[e].state;
      if (pictures[e].state == PICTURE_WAIT) begin
        if ((arrived[e] & pictures[e].owners) == pictures[e].owners) begin
          state_next[e] = PICTURE_ACTIVE;
        end
      end
      if (building & (build_entry == 1'(e)) & (build_step == 5'(BUILD_LAST))) begin
        state_next[e] = PICTURE_WAIT;
      end
      if (retire[e] | drop[e]) begin
        state_next[e] = PICTURE_FREE;
      end
      if (allocate & (free_entry == 1'(e))) begin
        state_next[e] = PICTURE_BUILD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q[0] <= PICTURE_FREE;
      state_q[1] <= PICTURE_FREE;
      current <= 1'b0;
    end else begin
      state_q[0] <= state_next[0];
      state_q[1] <= state_next[1];
      if ((state_next[current] == PICTURE_FREE) & (state_next[~current] != PICTURE_FREE)) begin
        current <= ~current;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept_copy & (match_entry == 1'(e))) begin
        arrived[e][take_port] <= 1'b1;
      end
      if (allocate & (free_entry == 1'(e))) begin
        arrived[e] <= 4'b0001 << take_port;
      end
    end
  end

  // Build the span table of a new picture over a few cycles
  logic pair_valid;
  region_t region_a;
  region_t region_b;
  logic [9:0] low_x;
  logic [9:0] high_x;
  logic [9:0] low_y;
  logic [9:0] high_y;
  logic overlap;
  logic new_span;
  span_t span_value;
  logic [1:0] pair_a;
  logic [1:0] pair_b;

  always_comb begin
    case (build_step - 5'(BUILD_PAIRS))
      5'd0: begin pair_a = 2'd0; pair_b = 2'd1; end
      5'd1: begin pair_a = 2'd0; pair_b = 2'd2; end
      5'd2: begin pair_a = 2'd0; pair_b = 2'd3; end
      5'd3: begin pair_a = 2'd1; pair_b = 2'd2; end
      5'd4: begin pair_a = 2'd1; pair_b = 2'd3; end
      default: begin pair_a = 2'd2; pair_b = 2'd3; end
    endcase
  end

  assign region_a = regions[pair_a];
  assign region_b = regions[pair_b];
  assign pair_valid = building & (build_step >= 5'(BUILD_PAIRS)) & (build_step < 5'(BUILD_AREAS))
                      & region_a.valid & region_b.valid;
  assign low_x = max10(region_a.x0, region_b.x0);
  assign high_x = min10(region_a.x1, region_b.x1);
  assign low_y = max10(region_a.y0, region_b.y0);
  assign high_y = min10(region_a.y1, region_b.y1);
  assign overlap = (low_x < high_x) & (low_y < high_y);

  always_comb begin
    new_span = 1'b0;
    span_value = '0;
    span_value.valid = 1'b1;
    if ((region_a.x1 == region_b.x0) & (low_y < high_y)) begin
      new_span = 1'b1;
      span_value.pos = {region_a.x1[8:0], 1'b0};
      span_value.p_port = region_a.owner;
      span_value.q_port = region_b.owner;
    end else if ((region_b.x1 == region_a.x0) & (low_y < high_y)) begin
      new_span = 1'b1;
      span_value.pos = {region_b.x1[8:0], 1'b0};
      span_value.p_port = region_b.owner;
      span_value.q_port = region_a.owner;
    end else if ((region_a.y1 == region_b.y0) & (low_x < high_x)) begin
      new_span = 1'b1;
      span_value.dir = 1'b1;
      span_value.pos = {region_a.y1[8:0], 1'b0};
      span_value.p_port = region_a.owner;
      span_value.q_port = region_b.owner;
    end else if ((region_b.y1 == region_a.y0) & (low_x < high_x)) begin
      new_span = 1'b1;
      span_value.dir = 1'b1;
      span_value.pos = {region_b.y1[8:0], 1'b0};
      span_value.p_port = region_b.owner;
      span_value.q_port = region_a.owner;
    end
    if (span_value.dir) begin
      span_value.start = {low_x[8:0], 1'b0};
      span_value.stop = {high_x, 1'b0};
    end else begin
      span_value.start = {low_y[8:0], 1'b0};
      span_value.stop = {high_y, 1'b0};
      span_value.head_edge = low_y == 10'd0;
      span_value.tail_edge = high_y == height;
    end
  end

  // Region and picture areas, in units of 64 samples, multiplied over three cycles
  /* verilator lint_off UNUSEDSIGNAL */
  region_t area_region;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] factor_a;
  logic [9:0] factor_b;
  logic factor_valid;
  logic factor_total;
  logic [14:0] partial_low;
  logic [14:0] partial_high;
  logic partial_valid;
  logic partial_total;
  logic [19:0] total;

  assign area_region = regions[2'(build_step - 5'(BUILD_AREAS))];

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      factor_valid <= building & (build_step >= 5'(BUILD_AREAS)) & (build_step <= 5'(BUILD_PICTURE));
      partial_valid <= factor_valid;
    end
  end

  always_ff @(posedge clk) begin
    factor_total <= build_step == 5'(BUILD_PICTURE);
    if (build_step == 5'(BUILD_PICTURE)) begin
      factor_a <= width;
      factor_b <= height;
    end else if (area_region.valid) begin
      factor_a <= area_region.x1 - area_region.x0;
      factor_b <= area_region.y1 - area_region.y0;
    end else begin
      factor_a <= 10'd0;
      factor_b <= 10'd0;
    end
    partial_total <= factor_total;
    partial_low <= 15'(factor_a) * 15'(factor_b[4:0]);
    partial_high <= 15'(factor_a) * 15'(factor_b[9:5]);
  end

  // Crossing point at one end of a vertical span
  logic [2:0] end_span;
  logic end_tail;
  /* verilator lint_off UNUSEDSIGNAL */
  span_t end_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic end_valid;
  logic [9:0] point_x;
  logic [9:0] point_y;
  logic left_found;
  logic right_found;
  logic [2:0] left_span;
  logic [2:0] right_span;
  logic point_found;
  logic point_index;
  span_t [MAX_SPANS-1:0] build_spans;

  assign build_spans = pictures[build_entry].spans;
  assign end_span = 3'((build_step - 5'(BUILD_POINTS)) >> 1);
  assign end_tail = build_step[0] ^ 1'(BUILD_POINTS % 2);
  always_comb begin
    end_value = '0;
    for (int k = 0; k < MAX_SPANS; k++) begin
      if (end_span == 3'(k)) begin
        end_value = build_spans[k];
      end
    end
  end
  assign end_valid = building & (build_step >= 5'(BUILD_POINTS)) & (build_step < 5'(BUILD_LAST))
                     & (end_span < 3'(MAX_SPANS)) & end_value.valid & ~end_value.dir
                     & ~(end_tail ? end_value.tail_edge : end_value.head_edge);
  assign point_x = end_value.pos;
  assign point_y = end_tail ? end_value.stop[9:0] : end_value.start;

  always_comb begin
    left_found = 1'b0;
    right_found = 1'b0;
    left_span = 3'd0;
    right_span = 3'd0;
    for (int k = 0; k < MAX_SPANS; k++) begin
      if (build_spans[k].valid & build_spans[k].dir & (build_spans[k].pos == point_y)) begin
        if (build_spans[k].stop == {1'b0, point_x}) begin
          left_found = 1'b1;
          left_span = 3'(k);
        end
        if (build_spans[k].start == point_x) begin
          right_found = 1'b1;
          right_span = 3'(k);
        end
      end
    end
    point_found = 1'b0;
    point_index = point_count[0];
    for (int c = 0; c < MAX_POINTS; c++) begin
      if (pictures[build_entry].points[c].valid & (pictures[build_entry].points[c].x == point_x)
          & (pictures[build_entry].points[c].y == point_y)) begin
        point_found = 1'b1;
        point_index = 1'(c);
      end
    end
  end

  // A picture of one region has no spans to find: its region must be the whole picture
  logic single_region;
  logic single_whole;

  always_comb begin
    single_region = 1'b0;
    single_whole = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (regions[i].valid) begin
        single_whole = (regions[i].x0 == 10'd0) & (regions[i].y0 == 10'd0) & (regions[i].x1 == width)
                       & (regions[i].y1 == height);
      end
    end
    if ($countones({regions[3].valid, regions[2].valid, regions[1].valid, regions[0].valid}) == 1) begin
      single_region = 1'b1;
    end
  end

  // Step the build
  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b0;
    end else begin
      if (allocate) begin
        building <= 1'b1;
      end else if (build_step == 5'(BUILD_LAST)) begin
        building <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      build_entry <= free_entry;
      build_step <= 5'd0;
      build_bad <= 1'b0;
      span_count <= 3'd0;
      point_count <= 2'd0;
      area <= 20'd0;
    end else if (building) begin
      build_step <= build_step + 5'd1;
      if (build_step == 5'(BUILD_CHECK)) begin
        build_bad <= regions_bad(build_config) | (single_region & ~single_whole);
        if (single_region) begin
          build_step <= 5'(BUILD_LAST);
        end
      end
      if (pair_valid) begin
        if (overlap | (new_span & (span_count == 3'(MAX_SPANS)))) begin
          build_bad <= 1'b1;
        end
        if (new_span) begin
          span_count <= span_count + 3'd1;
        end
      end
      if (partial_valid & ~partial_total) begin
        area <= area + 20'(partial_low) + {partial_high, 5'd0};
      end
      if (partial_valid & partial_total) begin
        total <= 20'(partial_low) + {partial_high, 5'd0};
      end
      if (build_step == 5'(BUILD_COVER)) begin
        if (area != total) begin
          build_bad <= 1'b1;
        end
      end
      if (end_valid) begin
        if (~left_found | ~right_found | (~point_found & (point_count == 2'(MAX_POINTS)))) begin
          build_bad <= 1'b1;
        end
        if (~point_found) begin
          point_count <= point_count + 2'd1;
        end
      end
    end
  end

  // Table contents
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (allocate & (free_entry == 1'(e))) begin
        stored[e] <= take_config;
        table_q[e].pic <= take_pic;
        table_q[e].owners <= owner_mask(take_config);
        table_q[e].cb_qp_offset <= take_config.cb_qp_offset;
        table_q[e].cr_qp_offset <= take_config.cr_qp_offset;
        table_q[e].tile_block <= take_config.tiles & ~take_config.across_tiles;
        table_q[e].spans <= '0;
        table_q[e].points <= '0;
      end
    end
    if (pair_valid & new_span & (span_count < 3'(MAX_SPANS))) begin
      table_q[build_entry].spans[span_count] <= span_value;
    end
    if (end_valid & left_found & right_found & (point_found | (point_count < 2'(MAX_POINTS)))) begin
      table_q[build_entry].points[point_index].valid <= 1'b1;
      table_q[build_entry].points[point_index].x <= point_x;
      table_q[build_entry].points[point_index].y <= point_y;
      table_q[build_entry].points[point_index].left <= left_span;
      table_q[build_entry].points[point_index].right <= right_span;
      if (end_tail) begin
        table_q[build_entry].points[point_index].upper_valid <= 1'b1;
        table_q[build_entry].points[point_index].upper <= end_span;
        table_q[build_entry].spans[end_span].tail_cross <= 1'b1;
        table_q[build_entry].spans[end_span].tail_point <= point_index;
      end else begin
        table_q[build_entry].points[point_index].lower_valid <= 1'b1;
        table_q[build_entry].points[point_index].lower <= end_span;
        table_q[build_entry].spans[end_span].head_cross <= 1'b1;
        table_q[build_entry].spans[end_span].head_point <= point_index;
      end
      table_q[build_entry].spans[left_span].tail_cross <= 1'b1;
      table_q[build_entry].spans[left_span].tail_point <= point_index;
      table_q[build_entry].spans[right_span].head_cross <= 1'b1;
      table_q[build_entry].spans[right_span].head_point <= point_index;
    end
  end

  always_comb begin
    pictures = table_q;
    pictures[0].state = state_q[0];
    pictures[1].state = state_q[1];
  end

  // Error queue
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= 3'd0;
    end else begin
      error_count <= error_count + {2'b0, error_push} - {2'b0, error_take & error_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (error_take & error_valid) begin
      for (int i = 0; i < 3; i++) begin
        errors[i] <= errors[i + 1];
      end
      if (error_push) begin
        errors[error_count - 3'd1] <= error_new;
      end
    end else if (error_push) begin
      errors[error_count[1:0]] <= error_new;
    end
  end

  assign error_made = error_push;
  assign error_valid = error_count != 3'd0;
  assign error_code = errors[0].code;
  assign error_pic = errors[0].pic;
  assign error_port = errors[0].port;

endmodule
