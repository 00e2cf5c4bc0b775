// Stitcher testbench

`timescale 1ns / 1ps

module dbf_stitcher_tb;
  import hevc_deblock_pkg::*;
  import stitch_model::*;

  typedef struct {
    logic [127:0] data;
    logic [1:0] kind;
    int not_before;
    int picture;
    int segment;
    bit side;
    bit last;
    bit format_error;
  } beat_t;

  typedef struct {
    int from;
    int to;
  } reset_window_t;

  typedef struct {
    int code;
    int pic;
    int port;
  } error_event_t;

  localparam int PICTURE_ACTIVE = 0;
  localparam int PICTURE_REFUSED = 1;
  localparam int PICTURE_DEAD = 2;
  localparam int PICTURE_DONE = 3;

  localparam int ORDER_INTERLEAVE = 0;
  localparam int ORDER_HORIZONTAL_FIRST = 1;
  localparam int ORDER_VERTICAL_FIRST = 2;
  localparam int ORDER_RANDOM = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD_LAST = 2;

  localparam int MAX_ERRORS = 20;

  // The first configuration after a reset is taken whatever its number, so cores that own no region of the first
  // picture hold back their later pictures by this many cycles
  localparam int FIRST_PICTURE_DELAY = 40;
  localparam int QUIET_LIMIT = 4000;
  localparam int LATENCY_BOUND = 15;
  localparam int VERTICAL_WINDOW = 64;

  // One side in the assembler and two beats in the skid buffer may wait for a configuration
  localparam int EARLY_BEAT_LIMIT = 5;
  localparam int ORDER_SKEW = 8;
  localparam int ENTRY_DATA_BEATS = EARLY_BEAT_LIMIT + 1;

  // Clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Ingress streams
  logic in_valid [4];
  logic in_ready [4];
  logic [127:0] in_data [4];
  logic [1:0] in_kind [4];

  // Write-back stream
  logic wb_valid;
  logic wb_ready;
  logic [255:0] wb_data;
  logic [1:0] wb_kind;
  logic [9:0] wb_x;
  logic [9:0] wb_y;
  logic [1:0] wb_beat;
  logic [2:0] wb_mask;
  logic [3:0] wb_pic;

  // Events
  logic done_valid;
  logic [1:0] done_kind;
  logic [3:0] done_code;
  logic [3:0] done_pic;
  logic [9:0] done_x;
  logic [9:0] done_y;

  logic [7:0] scan_out;

  dbf_stitcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(in_valid[0]),
    .in0_ready(in_ready[0]),
    .in0_data(in_data[0]),
    .in0_kind(in_kind[0]),
    .in1_valid(in_valid[1]),
    .in1_ready(in_ready[1]),
    .in1_data(in_data[1]),
    .in1_kind(in_kind[1]),
    .in2_valid(in_valid[2]),
    .in2_ready(in_ready[2]),
    .in2_data(in_data[2]),
    .in2_kind(in_kind[2]),
    .in3_valid(in_valid[3]),
    .in3_ready(in_ready[3]),
    .in3_data(in_data[3]),
    .in3_kind(in_kind[3]),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_kind(wb_kind),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .wb_beat(wb_beat),
    .wb_mask(wb_mask),
    .wb_pic(wb_pic),
    .done_valid(done_valid),
    .done_kind(done_kind),
    .done_code(done_code),
    .done_pic(done_pic),
    .done_x(done_x),
    .done_y(done_y),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Bench state
  int cycle = 0;
  string test_name = "workload";
  int seed = 1;
  int unsigned random_state = 1;
  int errors = 0;
  string first_error = "";

  beat_t port_queue [4][$];
  int idle_per_100 [4] = '{0, 0, 0, 0};
  int ready_mode = READY_ALWAYS;
  int drop_per_100 = 0;
  int burst_left = 0;
  int hold_left = 0;
  bit held_this_beat = 0;

  picture_model pictures [$];
  int picture_state [$];
  int picture_done_cycle [$];
  int picture_config_cycle [$];
  int picture_copies [$];
  int early_beats [4] = '{0, 0, 0, 0};
  int picture_generation [$];
  int picture_entry_cycle [$];
  int picture_exit_cycle [$];
  bit picture_refused [$];
  int picture_port_beats [$][4];
  int generation = 0;
  int first_accept [4] = '{-1, -1, -1, -1};
  int pic_lookup [16];

  // Order of taking the configuration copies, from the reference model
  picture_order take_order = new();
  int stale_copies = 0;
  int late_copies = 0;
  int config_opened [4] = '{-1, -1, -1, -1};

  reset_window_t reset_windows [$];
  error_event_t expected_errors [$];

  int open_picture = -1;
  int open_unit = -1;
  bit previous_wait = 0;
  logic [286:0] previous_beat;
  int last_activity = 0;
  int last_output = 0;
  int watchdog_cycle = 200000;
  int beats_accepted = 0;
  int beats_by_kind [3] = '{0, 0, 0};
  int chroma_beats_by_slots [4] = '{0, 0, 0, 0};
  int first_side_cycle = -1;
  int hold_from = -1;
  int hold_to = -1;

  // Horizontal beat bookkeeping: luma beats in order of acceptance, and wb_ready high cycles so far
  int ready_high_cycles = 0;
  int luma_beats = 0;
  int luma_sequence [int];
  int luma_ready_mark [int];
  int chroma_hold_worst = 0;
  bit ready_dropped = 0;
  bit expect_merges = 0;
  bit valid_before = 0;
  bit luma_after_idle [int];
  int chroma_beat_picture [$];
  int chroma_beat_first [$];
  int chroma_beat_last [$];
  int chroma_beat_slots [$];
  int chroma_between_quadrants = 0;
  int window_lead_worst [2] = '{0, 0};
  int planned_segments [$];
  bit planned_sides [$];

  // Order of events: where a test knows when its events are made, each must leave after those made before it
  bit order_check = 0;
  int format_made [4][$];
  int stray_made [4][$];
  int latest_made = -1;
  int order_worst = 0;

  // Order of each port's own format and stray events
  bit port_order_check = 0;
  int port_latest_made [4] = '{-1, -1, -1, -1};
  int port_order_worst = 0;

  // Random numbers from a seeded xorshift
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void stop_now(string message);
    check_picture_window();
    for (int n = 0; n < 4; n++)
      if (port_queue[n].size() > 0 && port_queue[n][0].picture >= 0)
        $display("port %0d waits with a beat of kind %0d of picture %0d, after %0d beats of that picture", n,
                 port_queue[n][0].kind, pictures[port_queue[n][0].picture].cfg.pic,
                 picture_port_beats[port_queue[n][0].picture][n]);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // Pictures that take part in the order of taking: refused pictures hold no place, and a reset ends the rest
  function automatic bit holds_place(int j, int k);
    return picture_generation[j] == picture_generation[k] && picture_state[j] != PICTURE_DEAD && !picture_refused[j];
  endfunction

  // A picture enters once one port has taken its configuration and more data than the assembler and the skid
  // buffer hold. The current picture is then the oldest one still open, and the entering picture must be the next
  // one after it, even when that next one is already done. The slack covers the event queue.
  function automatic void check_picture_window();
    int current;
    foreach (pictures[k]) begin
      if (picture_entry_cycle[k] < 0)
        continue;
      current = -1;
      for (int j = 0; j < k && current < 0; j++)
        if (holds_place(j, k) && (picture_exit_cycle[j] < 0 || picture_exit_cycle[j] > picture_entry_cycle[k] + 8))
          current = j;
      if (current < 0)
        continue;
      for (int j = current + 1; j < k; j++)
        if (holds_place(j, k)) begin
          error($sformatf("picture %0d entered in cycle %0d, while picture %0d was open and picture %0d had been taken after it",
                          pictures[k].cfg.pic, picture_entry_cycle[k], pictures[current].cfg.pic, pictures[j].cfg.pic));
          break;
        end
    end
  endfunction

  // A picture can be taken once its configuration is in and every picture before the one ahead of it is done
  function automatic int picture_takeable_cycle(int k);
    int from = picture_config_cycle[k];
    bit ahead_seen = 0;
    for (int j = k - 1; j >= 0; j--)
      if (holds_place(j, k)) begin
        if (ahead_seen && picture_exit_cycle[j] > from)
          from = picture_exit_cycle[j];
        ahead_seen = 1;
      end
    return from;
  endfunction

  // Reset windows: rst_n is low after edge from until edge to
  function automatic bit reset_driven(int edge_number);
    foreach (reset_windows[i])
      if (edge_number >= reset_windows[i].from && edge_number < reset_windows[i].to)
        return 1;
    return 0;
  endfunction

  // Ports closed from the second synchronizer stage until the logic leaves reset
  function automatic bit ports_closed(int edge_number);
    foreach (reset_windows[i])
      if (edge_number >= reset_windows[i].from + 4 && edge_number <= reset_windows[i].to + 3)
        return 1;
    return 0;
  endfunction

  function automatic bit near_reset(int edge_number);
    foreach (reset_windows[i])
      if (edge_number >= reset_windows[i].from && edge_number <= reset_windows[i].to + 5)
        return 1;
    return 0;
  endfunction

  // Picture configurations
  function automatic picture_config_t empty_config(int pic, int width, int height);
    picture_config_t c;
    c.pic = pic;
    c.width = width;
    c.height = height;
    c.cb_qp_offset = 0;
    c.cr_qp_offset = 0;
    c.tiles = 1;
    c.across_tiles = 1;
    for (int r = 0; r < 4; r++)
      c.region[r] = '{valid: 0, owner: 0, x0: 0, y0: 0, x1: 0, y1: 0};
    return c;
  endfunction

  function automatic void set_region(inout picture_config_t c, input int index, input int owner,
                                     input int x0, input int y0, input int x1, input int y1);
    c.region[index] = '{valid: 1, owner: owner, x0: x0, y0: y0, x1: x1, y1: y1};
  endfunction

  function automatic picture_config_t grid_2x2(int pic, int width, int height, int xb, int yb);
    picture_config_t c = empty_config(pic, width, height);
    set_region(c, 0, 0, 0, 0, xb, yb);
    set_region(c, 1, 1, xb, 0, width, yb);
    set_region(c, 2, 2, 0, yb, xb, height);
    set_region(c, 3, 3, xb, yb, width, height);
    return c;
  endfunction

  function automatic picture_config_t grid_4x1(int pic, int width, int height);
    picture_config_t c = empty_config(pic, width, height);
    int step = (width / 4) / 16 * 16;
    for (int r = 0; r < 4; r++)
      set_region(c, r, r, r * step, 0, (r == 3) ? width : (r + 1) * step, height);
    return c;
  endfunction

  function automatic picture_config_t slices_1x4(int pic, int width, int height);
    picture_config_t c = empty_config(pic, width, height);
    int step = (height / 4) / 16 * 16;
    c.tiles = 0;
    for (int r = 0; r < 4; r++)
      set_region(c, r, r, 0, r * step, width, (r == 3) ? height : (r + 1) * step);
    return c;
  endfunction

  // Two bands of a 3x2 tile grid, each split vertically: one tile and two tiles above, two and one below. The
  // mirror swaps the splits, so the T junctions point the other way at each column.
  function automatic picture_config_t tiles_3x2(int pic, int width, int height, bit mirror);
    picture_config_t c = empty_config(pic, width, height);
    int c1 = width / 3 / 16 * 16;
    int c2 = 2 * c1;
    int r1 = height / 2 / 16 * 16;
    if (mirror) begin
      set_region(c, 0, 0, c2, 0, width, r1);
      set_region(c, 1, 1, 0, 0, c2, r1);
      set_region(c, 2, 2, c1, r1, width, height);
      set_region(c, 3, 3, 0, r1, c1, height);
    end else begin
      set_region(c, 0, 0, 0, 0, c1, r1);
      set_region(c, 1, 1, c1, 0, width, r1);
      set_region(c, 2, 2, 0, r1, c2, height);
      set_region(c, 3, 3, c2, r1, width, height);
    end
    return c;
  endfunction

  // A full-height column beside a wide tile over two narrow ones: the crossing point on the column's edge has
  // no horizontal span on its left
  function automatic picture_config_t column_beside_stack(int pic, int width, int height);
    picture_config_t c = empty_config(pic, width, height);
    int c1 = width / 3 / 16 * 16;
    int c2 = 2 * c1;
    int r1 = height / 2 / 16 * 16;
    set_region(c, 0, 0, 0, 0, c1, height);
    set_region(c, 1, 1, c1, 0, width, r1);
    set_region(c, 2, 2, c1, r1, c2, height);
    set_region(c, 3, 3, c2, r1, width, height);
    return c;
  endfunction

  // Inter blocks, mostly uncoded, that share their motion along diagonal bands: bS often comes from the vectors
  function automatic source_profile_t motion_profile(int seed);
    source_profile_t profile = default_profile(seed);
    profile.qp_low = 30;
    profile.qp_high = 45;
    profile.intra_per_16 = 1;
    profile.coded_per_16 = 1;
    profile.bypass_per_64 = 0;
    profile.disabled_per_64 = 0;
    profile.cross_off_per_64 = 0;
    profile.shared_motion_per_16 = 14;
    return profile;
  endfunction

  // Noisy and rippled blocks at the top of the QP range, so that the gradient sums reach the beta threshold
  function automatic source_profile_t texture_profile(int seed);
    source_profile_t profile = default_profile(seed);
    profile.qp_low = 44;
    profile.qp_high = 51;
    profile.intra_per_16 = 8;
    profile.offset_range = 6;
    profile.disabled_per_64 = 0;
    profile.cross_off_per_64 = 0;
    profile.texture_per_8 = 3;
    profile.ripple_per_8 = 4;
    return profile;
  endfunction

  // Register a picture that the bench expects to complete, or to be refused
  function automatic int add_picture(picture_config_t c, source_profile_t profile, int state);
    picture_model m = new(c, profile);
    int previous = pic_lookup[c.pic % 16];
    if (previous >= 0 && (picture_state[previous] == PICTURE_ACTIVE || picture_state[previous] == PICTURE_REFUSED))
      stop_now($sformatf("bench reuses picture number %0d while it is open", c.pic));
    pictures.push_back(m);
    picture_state.push_back(state);
    picture_done_cycle.push_back(-1);
    picture_config_cycle.push_back(-1);
    picture_copies.push_back(0);
    picture_generation.push_back(generation);
    picture_entry_cycle.push_back(-1);
    picture_exit_cycle.push_back(-1);
    picture_refused.push_back(state == PICTURE_REFUSED);
    picture_port_beats.push_back('{0, 0, 0, 0});
    pic_lookup[c.pic % 16] = pictures.size() - 1;
    return pictures.size() - 1;
  endfunction

  function automatic void expect_error(int code, int pic, int port);
    expected_errors.push_back('{code: code, pic: pic, port: port});
  endfunction

  // Beats of a core
  function automatic void push_beat(int port, logic [127:0] data, logic [1:0] kind, int not_before,
                                    int picture, int segment, bit side, bit last, bit format_error = 0);
    beat_t b;
    b.data = data;
    b.kind = kind;
    b.not_before = not_before;
    b.picture = picture;
    b.segment = segment;
    b.side = side;
    b.last = last;
    b.format_error = format_error;
    port_queue[port].push_back(b);
  endfunction

  function automatic void queue_config(int port, int picture, int not_before);
    for (int beat = 0; beat < 2; beat++)
      push_beat(port, config_beat(pictures[picture].cfg, beat), 2'd0, not_before, picture, -1, 0, 0);
  endfunction

  function automatic void queue_side(int port, int picture, int segment, bit side, int not_before);
    logic [255:0] strip = pictures[picture].side_strip(segment, side);
    push_beat(port, pack_record(pictures[picture].side_record(segment, side)), 2'd1, not_before,
              picture, segment, side, 0);
    push_beat(port, strip[127:0], 2'd2, not_before, picture, segment, side, 0);
    push_beat(port, strip[255:128], 2'd2, not_before, picture, segment, side, 1);
  endfunction

  // Pairs of a record beat and a kind 3 beat, each a format error of the port, expected as a code 1 event
  function automatic void queue_format_errors(int port, logic [127:0] record, int count, int not_before);
    for (int i = 0; i < count; i++) begin
      push_beat(port, record, 2'd1, not_before, -1, -1, 0, 0);
      push_beat(port, 128'h0, 2'd3, not_before, -1, -1, 0, 0, 1);
      expect_error(1, -1, port);
    end
  endfunction

  // Records back to back, each after the first a format error of the port, as it breaks the side that the one
  // before opened
  function automatic void queue_record_run(int port, logic [127:0] record, int count, int not_before);
    for (int i = 0; i < count; i++) begin
      push_beat(port, record, 2'd1, not_before, -1, -1, 0, 0, i > 0);
      if (i > 0)
        expect_error(1, -1, port);
    end
  endfunction

  // Order the sides of one core: every span in order, spans interleaved as asked
  function automatic void plan_core(picture_model m, int core, int order);
    int span_list [$];
    bit side_list [$];
    int next [$];
    int chosen;
    int remaining;
    bit blocked;

    planned_segments.delete();
    planned_sides.delete();

    // Collect the spans of this core by direction, each group from top or left
    for (int group = 0; group < 2; group++) begin
      int dir = (order == ORDER_HORIZONTAL_FIRST) ? 1 - group : group;
      for (int pos = 0; pos < 4096; pos += 8)
        foreach (m.spans[s])
          if (int'(m.spans[s].dir) == dir && m.spans[s].pos == pos) begin
            if (m.spans[s].p_owner == core) begin
              span_list.push_back(s);
              side_list.push_back(0);
            end
            if (m.spans[s].q_owner == core) begin
              span_list.push_back(s);
              side_list.push_back(1);
            end
          end
    end
    foreach (span_list[i])
      next.push_back(0);

    remaining = 0;
    foreach (span_list[i])
      remaining += m.spans[span_list[i]].segment_count;
    chosen = 0;
    while (remaining > 0) begin
      if (order == ORDER_INTERLEAVE) begin
        while (next[chosen] >= m.spans[span_list[chosen]].segment_count)
          chosen = (chosen + 1) % span_list.size();
      end else if (order == ORDER_RANDOM) begin
        // Take a horizontal span only once the spans above it on this core have passed its column
        do begin
          chosen = random_range(0, span_list.size() - 1);
          blocked = next[chosen] >= m.spans[span_list[chosen]].segment_count;
          if (!blocked && m.spans[span_list[chosen]].dir == 1)
            foreach (span_list[j])
              if (m.spans[span_list[j]].dir == 1 && m.spans[span_list[j]].pos < m.spans[span_list[chosen]].pos
                  && next[j] < m.spans[span_list[j]].segment_count
                  && m.spans[span_list[j]].start + 4 * next[j]
                     <= m.spans[span_list[chosen]].start + 4 * next[chosen])
                blocked = 1;
        end while (blocked);
      end else begin
        while (next[chosen] >= m.spans[span_list[chosen]].segment_count)
          chosen++;
      end
      planned_segments.push_back(m.spans[span_list[chosen]].first_segment + next[chosen]);
      planned_sides.push_back(side_list[chosen]);
      next[chosen]++;
      remaining--;
      if (order == ORDER_INTERLEAVE)
        chosen = (chosen + 1) % span_list.size();
    end
  endfunction

  function automatic void queue_core(int picture, int core, int order, int not_before);
    queue_config(core, picture, not_before);
    plan_core(pictures[picture], core, order);
    foreach (planned_segments[i])
      queue_side(core, picture, planned_segments[i], planned_sides[i], not_before);
  endfunction

  function automatic void queue_picture(int picture, int order, int not_before);
    for (int core = 0; core < 4; core++)
      if (pictures[picture].owns_region(core))
        queue_core(picture, core, order, not_before);
  endfunction

  // Edge process: observe, then drive
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 4) begin
      check_closed_ports();
      observe_ingress();
      observe_write_back();
      observe_events();
    end
    drive_ingress();
    drive_ready();
    rst_n <= !reset_driven(cycle);
    if (cycle % 2000 == 0 && work_pending())
      $display("cycle %0d: %0d beats written; %s", cycle, beats_accepted, progress_text());
    if (cycle > watchdog_cycle)
      stop_now($sformatf("watchdog at cycle %0d: %s", cycle, progress_text()));
    if (cycle - last_activity > QUIET_LIMIT && work_pending())
      stop_now($sformatf("no progress for %0d cycles: %s", QUIET_LIMIT, progress_text()));
  end

  function automatic void check_closed_ports();
    if (!ports_closed(cycle))
      return;
    for (int n = 0; n < 4; n++)
      if (in_ready[n] !== 1'b0)
        error($sformatf("in%0d_ready high in reset", n));
    if (wb_valid !== 1'b0)
      error("wb_valid high in reset");
    if (done_valid !== 1'b0)
      error("done_valid high in reset");
  endfunction

  function automatic void observe_ingress();
    beat_t b;
    for (int n = 0; n < 4; n++)
      if (in_valid[n] === 1'b1 && in_ready[n] === 1'b1) begin
        if (port_queue[n].size() == 0)
          stop_now($sformatf("port %0d accepted a beat that was not offered", n));
        b = port_queue[n].pop_front();
        last_activity = cycle;
        if (first_accept[n] < 0)
          first_accept[n] = cycle;
        if (first_side_cycle < 0 && b.kind == 2'd1)
          first_side_cycle = cycle;
        if (b.picture >= 0) begin
          picture_port_beats[b.picture][n]++;
          if (picture_port_beats[b.picture][n] == 2 + ENTRY_DATA_BEATS && picture_entry_cycle[b.picture] < 0)
            picture_entry_cycle[b.picture] = cycle;
        end
        if ((order_check || port_order_check) && b.format_error)
          format_made[n].push_back(cycle);
        if ((order_check || port_order_check) && b.last && b.picture < 0)
          stray_made[n].push_back(cycle);
        if (b.kind == 2'd0 && b.picture >= 0) begin
          picture_config_cycle[b.picture] = cycle;
          if (b.data[0])
            picture_copies[b.picture]++;
          note_config_beat(n, b);
        end
        // Allow one side in the assembler and the two beats that a registered ready lets into the skid buffer
        if (b.kind != 2'd0 && b.picture >= 0 && picture_state[b.picture] == PICTURE_ACTIVE
            && picture_copies[b.picture] < pictures[b.picture].region_count()) begin
          early_beats[n]++;
          if (early_beats[n] > EARLY_BEAT_LIMIT)
            error($sformatf("port %0d took %0d beats of picture %0d before every copy of its configuration", n,
                            early_beats[n], pictures[b.picture].cfg.pic));
        end else begin
          early_beats[n] = 0;
        end
        if (b.last && b.picture >= 0 && picture_state[b.picture] != PICTURE_DEAD) begin
          if (picture_state[b.picture] == PICTURE_ACTIVE)
            check_vertical_window(n, b.picture, b.segment, b.side);
          pictures[b.picture].segments[b.segment].side_cycle[b.side] = cycle;
        end
      end
  endfunction

  // A first side may lead the oldest unread segment of its span by 63 segments, plus one side held in the
  // assembler. Segments whose second side is still out are unread, so the lead over them is a lower bound.
  function automatic void check_vertical_window(int port, int p, int segment, bit side);
    picture_model m = pictures[p];
    span_info span = m.spans[m.segments[segment].span];
    int paired = 0;
    int lead;
    if (m.segments[segment].dir != 0 || m.segments[segment].side_cycle[!side] >= 0)
      return;
    while (paired < span.segment_count && m.segments[span.first_segment + paired].side_cycle[0] >= 0
           && m.segments[span.first_segment + paired].side_cycle[1] >= 0)
      paired++;
    lead = segment - span.first_segment - paired;
    if (lead > window_lead_worst[side])
      window_lead_worst[side] = lead;
    if (lead > VERTICAL_WINDOW)
      error($sformatf("port %0d: side of vertical segment (%0d, %0d) of picture %0d taken %0d segments ahead of the oldest unpaired one",
                      port, m.segments[segment].x, m.segments[segment].y, m.cfg.pic, lead));
  endfunction

  // Offer each whole copy to the order model, which drops a stale copy with code 4
  function automatic void note_config_beat(int port, beat_t b);
    if (!b.data[0]) begin
      config_opened[port] = b.picture;
      return;
    end
    if (config_opened[port] != b.picture)
      return;
    config_opened[port] = -1;
    take_order.arrive(port, pictures[b.picture].cfg.pic);
    take_stale_copies();
  endfunction

  function automatic void take_stale_copies();
    int pic;
    int port;
    int p;
    string answer;
    while (take_order.discarded_pic.size() > 0) begin
      pic = take_order.discarded_pic.pop_front();
      port = take_order.discarded_port.pop_front();
      answer = (take_order.last_refused_code == 3) ? "with code 3" : "with no event";
      $display("cycle %0d: port %0d offered picture %0d after it was refused or dropped, so its copy and data are discarded %s",
               cycle, port, pic, answer);
      late_copies++;
    end
    while (take_order.stale_pic.size() > 0) begin
      pic = take_order.stale_pic.pop_front();
      port = take_order.stale_port.pop_front();
      p = pic_lookup[pic];
      $display("cycle %0d: port %0d offered picture %0d after a later picture was taken, so its copy and data are dropped",
               cycle, port, pic);
      expect_error(4, pic, port);
      stale_copies++;

      // Take back the refusal event of a refused picture's copy, which is now dropped as stale instead
      foreach (expected_errors[i])
        if (expected_errors[i].code == 3 && expected_errors[i].pic == pic && expected_errors[i].port == port) begin
          expected_errors.delete(i);
          break;
        end
      if (p >= 0 && picture_state[p] == PICTURE_ACTIVE) begin
        picture_state[p] = PICTURE_REFUSED;
        picture_refused[p] = 1;
      end
    end
  endfunction

  function automatic void drive_ingress();
    for (int n = 0; n < 4; n++) begin
      if (in_valid[n] === 1'b1 && in_ready[n] !== 1'b1)
        continue;
      if (port_queue[n].size() > 0 && port_queue[n][0].not_before <= cycle + 1
          && !(idle_per_100[n] > 0 && random_range(0, 99) < idle_per_100[n])) begin
        in_valid[n] <= 1'b1;
        in_data[n] <= port_queue[n][0].data;
        in_kind[n] <= port_queue[n][0].kind;
      end else begin
        in_valid[n] <= 1'b0;
      end
    end
  endfunction

  function automatic void drive_ready();
    if (cycle + 1 >= hold_from && cycle + 1 < hold_to) begin
      wb_ready <= 1'b0;
      return;
    end
    case (ready_mode)
      READY_RANDOM: begin
        if (burst_left > 0) begin
          burst_left--;
          wb_ready <= 1'b0;
        end else if (random_range(0, 199) == 0) begin
          burst_left = random_range(4, 40);
          wb_ready <= 1'b0;
        end else begin
          wb_ready <= random_range(0, 99) >= drop_per_100;
        end
      end
      READY_HOLD_LAST: begin
        // Look at each beat first, and hold a span's last beat for a long time
        if (hold_left > 0) begin
          hold_left--;
          wb_ready <= hold_left == 0;
        end else if (wb_ready === 1'b1) begin
          wb_ready <= 1'b0;
        end else if (wb_valid === 1'b1) begin
          if (!held_this_beat && beat_ends_span()) begin
            held_this_beat = 1;
            hold_left = 150;
            wb_ready <= 1'b0;
          end else begin
            wb_ready <= 1'b1;
          end
        end
      end
      default: wb_ready <= 1'b1;
    endcase
  endfunction

  function automatic string progress_text();
    int pending_units = 0;
    int open_pictures = 0;
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_ACTIVE) begin
        open_pictures++;
        foreach (pictures[p].units[u])
          if (pictures[p].units[u].done_cycle < 0)
            pending_units++;
      end
    return $sformatf("queues %0d %0d %0d %0d beats, %0d pictures open, %0d write-back units pending, %0d errors awaited",
                     port_queue[0].size(), port_queue[1].size(), port_queue[2].size(), port_queue[3].size(),
                     open_pictures, pending_units, expected_errors.size());
  endfunction

  function automatic bit work_pending();
    foreach (port_queue[n])
      if (port_queue[n].size() > 0)
        return 1;
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_ACTIVE || picture_state[p] == PICTURE_REFUSED)
        return 1;
    return expected_errors.size() > 0;
  endfunction

  // Write-back checks
  function automatic int beat_picture();
    int p = pic_lookup[wb_pic];
    if (p < 0 || picture_state[p] != PICTURE_ACTIVE) begin
      error($sformatf("write-back beat for picture %0d, which is not open (kind %0d at %0d, %0d)",
                      wb_pic, wb_kind, wb_x, wb_y));
      return -1;
    end
    if (!take_order.in_table(int'(wb_pic)))
      error($sformatf("write-back beat for picture %0d, which the order of taking has not reached (kind %0d at %0d, %0d)",
                      wb_pic, wb_kind, wb_x, wb_y));
    return p;
  endfunction

  function automatic void write_sample(int p, int component, int x, int y, int value, string where);
    picture_model m = pictures[p];
    int key = sample_key(component, x, y);
    if (!m.expected.exists(key)) begin
      error($sformatf("%s writes component %0d at (%0d, %0d), which no beat should carry", where, component, x, y));
      return;
    end
    if (m.written.exists(key)) begin
      error($sformatf("%s writes component %0d at (%0d, %0d) a second time", where, component, x, y));
      return;
    end
    m.written[key] = 1;
    if (m.expected[key] != value)
      error($sformatf("%s: component %0d at (%0d, %0d) is %0d, expected %0d", where, component, x, y, value,
                      m.expected[key]));
  endfunction

  function automatic void unit_written(int p, int u);
    pictures[p].units[u].done_cycle = cycle;
  endfunction

  function automatic int find_unit(int p, int kind, int x, int y);
    int key = unit_key(kind, x, y);
    if (!pictures[p].unit_index.exists(key))
      return -1;
    return pictures[p].unit_index[key];
  endfunction

  function automatic void observe_write_back();
    logic [286:0] beat = {wb_data, wb_kind, wb_x, wb_y, wb_beat, wb_mask, wb_pic};
    if (previous_wait && !near_reset(cycle)) begin
      if (wb_valid !== 1'b1)
        error("wb_valid fell before the beat was accepted");
      else if (beat !== previous_beat)
        error("write-back beat changed before it was accepted");
    end
    previous_wait = wb_valid === 1'b1 && wb_ready !== 1'b1;
    previous_beat = beat;
    if (wb_ready === 1'b1)
      ready_high_cycles++;
    else if (!near_reset(cycle))
      ready_dropped = 1;
    if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
      beats_accepted++;
      if (wb_kind != 2'd3)
        beats_by_kind[wb_kind]++;
      if (wb_kind == 2'd2)
        chroma_beats_by_slots[$countones(wb_mask)]++;
      last_activity = cycle;
      last_output = cycle;
      held_this_beat = 0;
      take_beat();
    end
    valid_before = wb_valid === 1'b1;
  endfunction

  function automatic void take_beat();
    int p;
    int u;
    int quadrant;
    int xb;
    int yc;
    int xs;
    int yb;
    int span;
    int luma_unit;
    int previous_luma;
    int hold;
    string where;

    if (wb_data[255:240] !== 16'h0)
      error("write-back bits 255 to 240 are not zero");
    p = beat_picture();
    if (p < 0)
      return;
    case (wb_kind)
      2'd0: begin
        xb = 4 * wb_x;
        yc = 4 * wb_y;
        quadrant = int'(wb_beat);
        where = $sformatf("region (%0d, %0d) quadrant %0d of picture %0d", xb, yc, quadrant, wb_pic);
        u = find_unit(p, UNIT_REGION, xb, yc);
        if (u < 0) begin
          error($sformatf("%s: no such region", where));
          return;
        end
        if (wb_mask != 3'd0)
          error($sformatf("%s: wb_mask is %0d", where, wb_mask));
        if (open_unit >= 0 && (open_picture != p || open_unit != u))
          error($sformatf("%s leaves between the quadrants of another region", where));
        if (!pictures[p].units[u].quadrants[quadrant]) begin
          error($sformatf("%s: quadrant not expected", where));
          return;
        end
        if (pictures[p].units[u].seen[quadrant]) begin
          error($sformatf("%s: quadrant sent twice", where));
          return;
        end
        if ((pictures[p].units[u].seen >> quadrant) != 0)
          error($sformatf("%s: quadrant out of order", where));
        pictures[p].units[u].seen[quadrant] = 1'b1;
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            write_sample(p, COMPONENT_LUMA, xb - 4 + 4 * (quadrant / 2) + c, yc - 4 + 4 * (quadrant % 2) + r,
                         int'(wb_data[10 * (4 * r + c) +: 10]), where);
        for (int component = 0; component < 2; component++)
          for (int r = 0; r < 2; r++)
            for (int c = 0; c < 2; c++)
              write_sample(p, COMPONENT_CB + component, xb / 2 - 2 + 2 * (quadrant / 2) + c,
                           yc / 2 - 2 + 2 * (quadrant % 2) + r,
                           int'(wb_data[10 * (16 + 4 * component + 2 * r + c) +: 10]), where);
        if (pictures[p].units[u].seen == pictures[p].units[u].quadrants) begin
          unit_written(p, u);
          open_unit = -1;
        end else begin
          open_picture = p;
          open_unit = u;
        end
      end
      2'd1: begin
        xs = 4 * wb_x;
        yb = 4 * wb_y;
        where = $sformatf("luma beat (%0d, %0d) of picture %0d", xs, yb, wb_pic);
        if (wb_beat != 2'd0 || wb_mask != 3'd0)
          error($sformatf("%s: wb_beat %0d, wb_mask %0d", where, wb_beat, wb_mask));
        if (open_unit >= 0)
          error($sformatf("%s leaves between the quadrants of a region", where));
        u = find_unit(p, UNIT_LUMA, xs, yb);
        if (u < 0) begin
          error($sformatf("%s: no such horizontal segment outside a crossing", where));
          return;
        end
        if (pictures[p].units[u].done_cycle >= 0) begin
          error($sformatf("%s: sent twice", where));
          return;
        end
        for (int r = 0; r < 6; r++)
          for (int c = 0; c < 4; c++)
            write_sample(p, COMPONENT_LUMA, xs + c, yb - 3 + r, int'(wb_data[10 * (4 * r + c) +: 10]), where);
        unit_written(p, u);
        luma_sequence[(p << 20) | u] = luma_beats;
        luma_ready_mark[(p << 20) | u] = ready_high_cycles;
        luma_after_idle[(p << 20) | u] = !valid_before;
        luma_beats++;
      end
      2'd2: begin
        yb = 4 * wb_y;
        where = $sformatf("chroma beat (%0d, %0d) mask %0d of picture %0d", 4 * wb_x, yb, wb_mask, wb_pic);
        previous_luma = -1;
        if (open_unit >= 0)
          chroma_between_quadrants++;
        if (wb_beat != 2'd0)
          error($sformatf("%s: wb_beat %0d", where, wb_beat));
        if (wb_mask != 3'b001 && wb_mask != 3'b011 && wb_mask != 3'b111)
          error($sformatf("%s: slots are not consecutive from slot 0", where));
        span = -1;
        for (int t = 0; t < 3; t++) begin
          if (!wb_mask[t])
            continue;
          xs = 4 * (int'(wb_x) + t);
          u = find_unit(p, UNIT_CHROMA, xs, yb);
          luma_unit = find_unit(p, UNIT_LUMA, xs, yb);
          if (u < 0) begin
            error($sformatf("%s: slot %0d is no horizontal segment outside a crossing", where, t));
            continue;
          end
          if (span < 0)
            span = pictures[p].units[u].spans[0];
          else if (pictures[p].units[u].spans[0] != span)
            error($sformatf("%s: slot %0d is in another span", where, t));
          if (pictures[p].units[u].done_cycle >= 0) begin
            error($sformatf("%s: slot %0d sent twice", where, t));
            continue;
          end
          if (pictures[p].units[luma_unit].done_cycle < 0) begin
            error($sformatf("%s: slot %0d leaves before its luma beat", where, t));
          end else if (t == 0) begin
            hold = ready_high_cycles - luma_ready_mark[(p << 20) | luma_unit];
            if (hold > chroma_hold_worst)
              chroma_hold_worst = hold;
            if (hold > LATENCY_BOUND)
              error($sformatf("%s leaves %0d cycles of wb_ready after the luma beat of its first slot", where,
                              hold));
          end else if (previous_luma >= 0 && luma_sequence[(p << 20) | luma_unit]
                                              != luma_sequence[(p << 20) | previous_luma] + 1) begin
            error($sformatf("%s: slot %0d was not the next horizontal segment out of the filter after slot %0d",
                            where, t, t - 1));
          end
          previous_luma = luma_unit;
          for (int component = 0; component < 2; component++)
            for (int r = 0; r < 2; r++)
              for (int c = 0; c < 2; c++)
                write_sample(p, COMPONENT_CB + component, xs / 2 + c, yb / 2 - 1 + r,
                             int'(wb_data[10 * (8 * t + 4 * component + 2 * r + c) +: 10]), where);
          unit_written(p, u);
        end
        if (span >= 0 && wb_mask[0]) begin
          chroma_beat_picture.push_back(p);
          chroma_beat_first.push_back(find_unit(p, UNIT_LUMA, 4 * int'(wb_x), yb));
          chroma_beat_last.push_back(previous_luma);
          chroma_beat_slots.push_back(wb_mask[2] ? 3 : wb_mask[1] ? 2 : 1);
        end
      end
      default: error($sformatf("write-back beat of kind 3 at (%0d, %0d)", wb_x, wb_y));
    endcase
  endfunction

  // Does the waiting beat carry the last samples of a span?
  function automatic bit beat_ends_span();
    int p = pic_lookup[wb_pic];
    int u;
    int finished [$];
    if (p < 0 || picture_state[p] != PICTURE_ACTIVE)
      return 0;
    if (wb_kind == 2'd0) begin
      u = find_unit(p, UNIT_REGION, 4 * wb_x, 4 * wb_y);
      if (u >= 0 && (pictures[p].units[u].seen | (1 << wb_beat)) == pictures[p].units[u].quadrants)
        finished.push_back(u);
    end else if (wb_kind == 2'd1) begin
      finished.push_back(find_unit(p, UNIT_LUMA, 4 * wb_x, 4 * wb_y));
    end else begin
      for (int t = 0; t < 3; t++)
        if (wb_mask[t])
          finished.push_back(find_unit(p, UNIT_CHROMA, 4 * (int'(wb_x) + t), 4 * wb_y));
    end
    foreach (finished[f]) begin
      if (finished[f] < 0)
        continue;
      foreach (pictures[p].units[finished[f]].spans[s]) begin
        int span = pictures[p].units[finished[f]].spans[s];
        int open = 0;
        foreach (pictures[p].spans[span].units[i])
          if (pictures[p].units[pictures[p].spans[span].units[i]].done_cycle < 0)
            open++;
        if (open == 1)
          return 1;
      end
    end
    return 0;
  endfunction

  // Check that an event made in cycle made leaves after every event made more than ORDER_SKEW cycles before it
  function automatic void check_order(int made, string what);
    if (latest_made - made > order_worst)
      order_worst = latest_made - made;
    if (latest_made > made + ORDER_SKEW)
      error($sformatf("%s, made in cycle %0d, left after an event made in cycle %0d", what, made, latest_made));
    if (made > latest_made)
      latest_made = made;
  endfunction

  function automatic void order_begin();
    order_check = 1;
    latest_made = -1;
    order_worst = 0;
    foreach (format_made[n]) begin
      format_made[n].delete();
      stray_made[n].delete();
    end
  endfunction

  function automatic void order_end(string name);
    order_check = 0;
    $display("%s: events left at most %0d cycles behind an event made after them", name, order_worst);
    foreach (format_made[n])
      if (format_made[n].size() > 0 || stray_made[n].size() > 0)
        error($sformatf("%s: port %0d has %0d format and %0d stray events that never left", name, n,
                        format_made[n].size(), stray_made[n].size()));
  endfunction

  // A stray side is judged a cycle after its last beat is accepted and a format error two cycles after its beat,
  // so the events of beats a cycle apart can be made in one cycle
  localparam int PORT_ORDER_SLACK = 1;

  // Check that a port's event made in cycle made leaves after every event of that port made more than
  // PORT_ORDER_SLACK cycles before it
  function automatic void check_port_order(int port, int made, string what);
    if (port_latest_made[port] - made > port_order_worst)
      port_order_worst = port_latest_made[port] - made;
    if (port_latest_made[port] > made + PORT_ORDER_SLACK)
      error($sformatf("%s, made in cycle %0d, left after an event of port %0d made in cycle %0d", what, made, port,
                      port_latest_made[port]));
    if (made > port_latest_made[port])
      port_latest_made[port] = made;
  endfunction

  function automatic void port_order_begin();
    port_order_check = 1;
    port_latest_made = '{-1, -1, -1, -1};
    port_order_worst = 0;
    foreach (format_made[n]) begin
      format_made[n].delete();
      stray_made[n].delete();
    end
  endfunction

  function automatic void port_order_end(string name);
    port_order_check = 0;
    $display("%s: events left at most %0d cycles behind an event of their port made after them", name,
             port_order_worst);
    foreach (format_made[n])
      if (format_made[n].size() > 0 || stray_made[n].size() > 0)
        error($sformatf("%s: port %0d has %0d format and %0d stray events that never left", name, n,
                        format_made[n].size(), stray_made[n].size()));
  endfunction

  // Event checks
  function automatic void observe_events();
    int p;
    int found;
    int made_cycle;
    string what;
    if (done_valid !== 1'b1)
      return;
    last_activity = cycle;
    last_output = cycle;
    what = $sformatf("event kind %0d code %0d picture %0d at (%0d, %0d)", done_kind, done_code, done_pic, done_x,
                     done_y);
    if (done_kind == 2'd3) begin
      found = -1;
      foreach (expected_errors[i])
        if (found < 0 && expected_errors[i].code == int'(done_code)
            && (expected_errors[i].pic < 0 || expected_errors[i].pic == int'(done_pic))
            && (expected_errors[i].port < 0 || expected_errors[i].port == int'(done_x)))
          found = i;

      // Answer a refused picture's late copy with code 4 when another picture was refused or dropped before the
      // stitcher took the copy, which can be after the copy arrived, since copies on different ports wait their turn
      if (found < 0 && done_code == 4'd4 && take_order.last_refused >= 0 && take_order.last_refused != int'(done_pic))
        foreach (expected_errors[i])
          if (found < 0 && expected_errors[i].code == 3 && expected_errors[i].pic == int'(done_pic)
              && expected_errors[i].port == int'(done_x)) begin
            found = i;
            $display("cycle %0d: port %0d's copy of refused picture %0d was taken after picture %0d was refused or dropped, so code 4",
                     cycle, done_x, done_pic, take_order.last_refused);
          end
      if (found < 0) begin
        error($sformatf("unexpected %s", what));
        return;
      end
      $display("cycle %0d: error event code %0d, picture %0d, port field %0d, as expected", cycle, done_code,
               done_pic, done_x);
      expected_errors.delete(found);
      made_cycle = -1;
      if ((order_check || port_order_check) && done_code == 4'd1 && format_made[done_x].size() > 0)
        made_cycle = format_made[done_x].pop_front();
      if ((order_check || port_order_check) && done_code == 4'd5 && stray_made[done_x].size() > 0)
        made_cycle = stray_made[done_x].pop_front();
      if (made_cycle >= 0 && order_check)
        check_order(made_cycle, what);
      if (made_cycle >= 0 && port_order_check)
        check_port_order(int'(done_x), made_cycle, what);

      // Free the entry of a refused or dropped picture; a late copy of the last one refused has none
      if (done_code >= 2 && done_code <= 4) begin
        if (take_order.in_table(int'(done_pic))) begin
          take_order.drop(int'(done_pic), int'(done_code));
          take_stale_copies();
        end else if (done_code != 4 && !(done_code == 3 && take_order.last_refused == int'(done_pic)
                                         && take_order.last_refused_code == 3)) begin
          error($sformatf("%s, which the order of taking has not reached (%s)", what, take_order.describe()));
          take_order.follow(int'(done_pic));
        end
      end
      if (done_code >= 2 && done_code <= 4 && pic_lookup[done_pic] >= 0
          && picture_state[pic_lookup[done_pic]] == PICTURE_REFUSED) begin
        picture_state[pic_lookup[done_pic]] = PICTURE_DONE;
        picture_exit_cycle[pic_lookup[done_pic]] = cycle;
      end
      return;
    end
    if (done_code != 4'd0)
      error($sformatf("%s: code must be 0", what));
    p = pic_lookup[done_pic];
    if (p < 0 || picture_state[p] != PICTURE_ACTIVE) begin
      error($sformatf("%s for a picture that is not open", what));
      return;
    end
    if (done_kind == 2'd2) begin
      if (done_x != 0 || done_y != 0)
        error($sformatf("%s: picture done carries a position", what));
      foreach (pictures[p].spans[s])
        if (pictures[p].spans[s].done_cycle < 0)
          error($sformatf("%s before span %0d (dir %0d at %0d) is done", what, s, pictures[p].spans[s].dir,
                          pictures[p].spans[s].pos));
      foreach (pictures[p].units[u])
        if (pictures[p].units[u].done_cycle < 0 || pictures[p].units[u].done_cycle >= cycle)
          error($sformatf("%s before its beats were accepted", what));
      if (pictures[p].region_count() == 1 && cycle - picture_takeable_cycle(p) > 32)
        error($sformatf("%s: one region, but done %0d cycles after it could be taken", what,
                        cycle - picture_takeable_cycle(p)));

      // Check that pictures of several regions finish in the order of taking
      if (!take_order.in_table(int'(done_pic))) begin
        error($sformatf("%s, which the order of taking has not reached (%s)", what, take_order.describe()));
        take_order.follow(int'(done_pic));
      end else if (pictures[p].region_count() > 1 && take_order.oldest() != int'(done_pic)) begin
        error($sformatf("%s, but picture %0d was taken before it", what, take_order.oldest()));
      end
      take_order.retire(int'(done_pic));
      take_stale_copies();
      picture_state[p] = PICTURE_DONE;
      picture_done_cycle[p] = cycle;
      picture_exit_cycle[p] = cycle;
      $display("cycle %0d: picture %0d done, %0d samples written, %0d of them changed by the filters", cycle,
               done_pic, pictures[p].written.size(), pictures[p].filtered_count());
      return;
    end
    found = -1;
    foreach (pictures[p].spans[s]) begin
      span_info span = pictures[p].spans[s];
      if (span.dir == done_kind[0]
          && ((span.dir == 0 && span.pos == 4 * done_x && span.start == 4 * done_y)
              || (span.dir == 1 && span.start == 4 * done_x && span.pos == 4 * done_y)))
        found = s;
    end
    if (found < 0) begin
      error($sformatf("%s: no such span", what));
      return;
    end
    if (pictures[p].spans[found].done_cycle >= 0) begin
      error($sformatf("%s: span reported twice", what));
      return;
    end
    foreach (pictures[p].spans[found].units[i]) begin
      int u = pictures[p].spans[found].units[i];
      if (pictures[p].units[u].done_cycle < 0 || pictures[p].units[u].done_cycle >= cycle) begin
        error($sformatf("%s before its write-back unit (kind %0d at %0d, %0d) was accepted (accepted in cycle %0d)",
                        what, pictures[p].units[u].kind, pictures[p].units[u].x, pictures[p].units[u].y,
                        pictures[p].units[u].done_cycle));
        break;
      end
    end
    pictures[p].spans[found].done_cycle = cycle;
    if (order_check) begin
      int made = -1;
      foreach (pictures[p].spans[found].units[i])
        if (pictures[p].units[pictures[p].spans[found].units[i]].done_cycle > made)
          made = pictures[p].units[pictures[p].spans[found].units[i]].done_cycle;
      check_order(made, what);
    end
  endfunction

  // Flow of a test
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit queues_empty();
    foreach (port_queue[n])
      if (port_queue[n].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int quiet);
    while (!queues_empty() || cycle - last_output < quiet)
      @(posedge clk);
  endtask

  function automatic bit all_finished();
    if (!queues_empty() || expected_errors.size() > 0)
      return 0;
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_ACTIVE || picture_state[p] == PICTURE_REFUSED)
        return 0;
    return 1;
  endfunction

  task automatic wait_finished(int limit);
    watchdog_cycle = cycle + limit;
    while (!all_finished())
      @(posedge clk);
    wait_cycles(60);
  endtask

  // With wb_ready always high, a luma beat that follows an idle cycle left the queue with no backlog, and any
  // later beat waited at least as long. The chroma beat leaves in the fourth cycle after its first slot was
  // filled, so the next segment of its span must join it when that segment's luma beat is taken at most two
  // cycles after the first slot's, and the first slot's came after an idle cycle.
  function automatic void check_chroma_merges();
    int p;
    int first;
    int last;
    int next;
    int merged = 0;
    int unmerged = 0;
    if (ready_dropped) begin
      $display("chroma merges: not checked, wb_ready fell in this run");
      return;
    end
    foreach (chroma_beat_picture[i]) begin
      p = chroma_beat_picture[i];
      first = chroma_beat_first[i];
      last = chroma_beat_last[i];
      if (picture_state[p] != PICTURE_DONE || first < 0 || last < 0)
        continue;
      if (chroma_beat_slots[i] > 1)
        merged++;
      if (chroma_beat_slots[i] == 3)
        continue;
      next = find_unit(p, UNIT_LUMA, pictures[p].units[last].x + 4, pictures[p].units[last].y);
      if (next < 0 || pictures[p].units[next].spans[0] != pictures[p].units[last].spans[0])
        continue;
      if (!luma_sequence.exists((p << 20) | next) || !luma_sequence.exists((p << 20) | first)
          || !luma_after_idle[(p << 20) | first])
        continue;
      unmerged++;
      if (luma_sequence[(p << 20) | next] == luma_sequence[(p << 20) | last] + 1
          && luma_ready_mark[(p << 20) | next] - luma_ready_mark[(p << 20) | first] <= 2)
        error($sformatf("chroma beat (%0d, %0d) of picture %0d left with %0d slots, but the luma beat of the next segment came %0d cycles after its first slot's",
                        pictures[p].units[first].x, pictures[p].units[first].y, pictures[p].cfg.pic,
                        chroma_beat_slots[i],
                        luma_ready_mark[(p << 20) | next] - luma_ready_mark[(p << 20) | first]));
    end
    $display("chroma merges: %0d beats of several slots, %0d beats closed before a later segment of their span",
             merged, unmerged);
    if (expect_merges && merged == 0)
      error("chroma merges: no chroma beat held more than one slot");
  endfunction

  function automatic void check_complete();
    check_picture_window();
    check_chroma_merges();
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_DONE && picture_done_cycle[p] >= 0) begin
        if (pictures[p].written.size() != pictures[p].expected.size())
          error($sformatf("picture %0d: %0d of %0d samples written", pictures[p].cfg.pic, pictures[p].written.size(),
                          pictures[p].expected.size()));
      end
  endfunction

  // Hold rst_n low for a number of cycles; every open picture is lost
  int reset_end_cycle = 0;

  task automatic reset_begin(int length);
    int from = cycle + 1;
    reset_windows.push_back('{from: from, to: from + length});
    reset_end_cycle = from + length + 4;
    $display("cycle %0d: reset for %0d cycles", cycle, length);
    generation++;

    // Beats and events may still leave until the ports close
    while (cycle < from + 4)
      @(posedge clk);
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_ACTIVE || picture_state[p] == PICTURE_REFUSED)
        picture_state[p] = PICTURE_DEAD;
    expected_errors.delete();
    open_unit = -1;
    take_order.clear();
    take_order.stale_pic.delete();
    take_order.stale_port.delete();
    take_order.discarded_pic.delete();
    take_order.discarded_port.delete();
    config_opened = '{-1, -1, -1, -1};
  endtask

  task automatic reset_end();
    while (cycle < reset_end_cycle)
      @(posedge clk);
    last_activity = cycle;
  endtask

  // Figures
  // The run whole_picture repeats the workload without giving its figures again, and holds the whole picture,
  // from the first side to the last segment, to 488 segments each 1,000 cycles, the figure of release 1.0.
  task automatic report_throughput(int p, bit whole);
    int finish [$];
    int count;
    int low;
    int high;
    int window;
    int cycles;
    picture_model m = pictures[p];
    foreach (m.segments[g])
      finish.push_back(m.segment_done_cycle(g));
    finish.sort();
    count = finish.size();
    cycles = finish[count - 1] - first_side_cycle;

    // Steady window: from the 10th to the 90th percentile of segment completion
    low = finish[count / 10];
    high = finish[count * 9 / 10];
    window = count * 9 / 10 - count / 10;
    $display("steady window: cycles %0d to %0d, %0d segments", low, high, window);
    if (!whole) begin
      $display("FIGURE segments_per_kcycle %0d", (window * 1000 + (high - low) / 2) / (high - low));
      $display("FIGURE picture_segments_per_kcycle %0d", (count * 1000 + cycles / 2) / cycles);
      $display("FIGURE cycles %0d", cycles);
    end
    $display("write-back: %0d beats in %0d cycles, %0d each 1,000 cycles: %0d region quadrants, %0d horizontal luma, %0d horizontal chroma (%0d of one segment, %0d of two, %0d of three)",
             beats_accepted, cycles, (beats_accepted * 1000 + cycles / 2) / cycles,
             beats_by_kind[0], beats_by_kind[1], beats_by_kind[2], chroma_beats_by_slots[1], chroma_beats_by_slots[2],
             chroma_beats_by_slots[3]);
    if (!whole) begin
      $display("FIGURE window_start_ns %0d", int'(low * period_ns));
      $display("FIGURE window_end_ns %0d", int'(high * period_ns));
    end

    // Hold the figures, in whole numbers rather than rounded
    if (window * 1000 < 500 * (high - low))
      error($sformatf("workload: steady window %0d segments in %0d cycles, below 500 each 1,000 cycles",
                      window, high - low));
    if (whole) begin
      $display("whole picture: %0d segments in %0d cycles", count, cycles);
      if (count * 1000 < 488 * cycles)
        error($sformatf("workload: whole picture %0d segments in %0d cycles, below 488 each 1,000 cycles",
                        count, cycles));
    end
  endtask

  // Worst latency by kind of write-back unit: 0 region inside a span, 1 region at a picture edge,
  // 2 crossing region, 3 horizontal segment
  function automatic int latency_kind(int p, int g);
    int u = pictures[p].segments[g].units[0];
    if (pictures[p].units[u].kind != UNIT_REGION)
      return 3;
    if (pictures[p].units[u].quadrants != 'b1111)
      return 1;
    foreach (pictures[p].units[u].depends[i])
      if (pictures[p].segments[pictures[p].units[u].depends[i]].dir == 1)
        return 2;
    if (pictures[p].segments[pictures[p].units[u].depends[0]].span
        != pictures[p].segments[pictures[p].units[u].depends[pictures[p].units[u].depends.size() - 1]].span)
      return 2;
    return 0;
  endfunction

  task automatic report_latency();
    int worst [4] = '{-1, -1, -1, -1};
    int worst_literal [4] = '{-1, -1, -1, -1};
    int overall = -1;
    int overall_literal = -1;
    int value;
    int kind;
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_DONE)
        foreach (pictures[p].segments[g]) begin
          kind = latency_kind(p, g);
          value = pictures[p].segment_latency(g, 0);
          if (value > worst[kind])
            worst[kind] = value;
          value = pictures[p].segment_latency(g, 1);
          if (value > worst_literal[kind])
            worst_literal[kind] = value;
        end
    foreach (worst[k]) begin
      if (worst[k] > overall)
        overall = worst[k];
      if (worst_literal[k] > overall_literal)
        overall_literal = worst_literal[k];
    end
    $display("latency by unit, cycles: region %0d, picture-edge region %0d, crossing region %0d, horizontal %0d",
             worst[0], worst[1], worst[2], worst[3]);

    // Check the chroma beats, which a packer may hold back, against the bound
    foreach (pictures[p])
      if (picture_state[p] == PICTURE_DONE)
        foreach (pictures[p].units[u])
          if (pictures[p].units[u].kind == UNIT_CHROMA) begin
            value = pictures[p].units[u].done_cycle - pictures[p].unit_dependency_cycle(u);
            if (value > LATENCY_BOUND)
              error($sformatf("chroma of horizontal segment (%0d, %0d) of picture %0d written %0d cycles after its last side",
                              pictures[p].units[u].x, pictures[p].units[u].y, pictures[p].cfg.pic, value));
          end
    $display("FIGURE latency_max_cycles %0d", overall);
    $display("latency from each segment's own second side: at most %0d cycles (region %0d, edge %0d, crossing %0d, horizontal %0d)",
             overall_literal, worst_literal[0], worst_literal[1], worst_literal[2], worst_literal[3]);
  endtask

  // Runs
  localparam int TIMING_SAME_CYCLE = 0;
  localparam int TIMING_BACK_TO_BACK = 1;
  localparam int TIMING_STAGGERED = 2;
  localparam int TIMING_Q_FIRST = 3;

  // Sustained workload on a 4K picture with all four streams busy
  task automatic test_workload(bit whole);
    int p = add_picture(grid_2x2(1, 3840, 2160, 1920, 1088), default_profile(seed), PICTURE_ACTIVE);
    $display("workload: 3840x2160 in a 2x2 grid, %0d segments, cores interleave their spans",
             pictures[p].segments.size());
    expect_merges = 1;
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(40000);
    report_throughput(p, whole);
  endtask

  function automatic int next_picture_number();
    if (pictures.size() == 0)
      return 1;
    return (pictures[pictures.size() - 1].cfg.pic + 1) % 16;
  endfunction

  // Regions whose samples depend on vertical segments alone
  function automatic bit vertical_region(int p, int u);
    if (pictures[p].units[u].kind != UNIT_REGION)
      return 0;
    foreach (pictures[p].units[u].depends[i])
      if (pictures[p].segments[pictures[p].units[u].depends[i]].dir != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit vertical_regions_written(int p);
    foreach (pictures[p].units[u])
      if (vertical_region(p, u) && pictures[p].units[u].done_cycle < 0)
        return 0;
    return 1;
  endfunction

  // Send every core's vertical sides, the Q sides some segments behind the P sides, and hold its horizontal sides
  // until every region of vertical segments alone is written, so that no horizontal pass or beat enters the window
  task automatic send_vertical_first(int p, int q_behind);
    int start = cycle;
    int held_segment [4][$];
    bit held_side [4][$];
    picture_model m = pictures[p];

    for (int core = 0; core < 4; core++) begin
      if (!m.owns_region(core))
        continue;
      queue_config(core, p, 0);
      plan_core(m, core, ORDER_VERTICAL_FIRST);
      foreach (planned_segments[i])
        if (m.segments[planned_segments[i]].dir == 0) begin
          queue_side(core, p, planned_segments[i], planned_sides[i], planned_sides[i] ? start + 3 * q_behind : 0);
        end else begin
          held_segment[core].push_back(planned_segments[i]);
          held_side[core].push_back(planned_sides[i]);
        end
    end

    // Release the horizontal sides after the vertical regions
    watchdog_cycle = cycle + 20000;
    while (!vertical_regions_written(p))
      @(posedge clk);
    $display("vertical window: regions written by cycle %0d, horizontal sides follow", cycle);
    for (int core = 0; core < 4; core++)
      foreach (held_segment[core][i])
        queue_side(core, p, held_segment[core][i], held_side[core][i], 0);
    wait_finished(20000);
  endtask

  // The window runs from the last beat of the first full region of vertical segments alone to the last beat of
  // the last such region, and counts the regions that end inside it, two beats for each vertical segment. The
  // vertical segments of a crossing region can take engine passes inside the window, but their region leaves
  // after it with the horizontal sides, so the window is shortened by one cycle for each of them. The window
  // fails below 500 segments each 1,000 cycles, that is, when more cycles than those pass without a region beat.
  function automatic int report_vertical_window(int p, string name);
    picture_model m = pictures[p];
    int first = -1;
    int last = -1;
    int segments = 0;
    int beats = 0;
    int allowance = 0;
    int length;
    int rate;

    // Find the first and the last full region
    foreach (m.units[u])
      if (vertical_region(p, u) && m.units[u].quadrants == 'b1111) begin
        if (first < 0 || m.units[u].done_cycle < first)
          first = m.units[u].done_cycle;
        if (m.units[u].done_cycle > last)
          last = m.units[u].done_cycle;
      end

    // Shorten the window by the vertical passes of the crossing regions
    foreach (m.units[u])
      if (m.units[u].kind == UNIT_REGION && !vertical_region(p, u))
        foreach (m.units[u].depends[i])
          if (m.segments[m.units[u].depends[i]].dir == 0)
            allowance++;
    length = last - first - allowance;
    if (first < 0 || length <= 0) begin
      error($sformatf("vertical window %s: too few full regions written to measure", name));
      return 0;
    end

    // Count the regions that end inside the window
    foreach (m.units[u])
      if (vertical_region(p, u) && m.units[u].done_cycle > first && m.units[u].done_cycle <= last) begin
        segments += m.units[u].depends.size();
        beats += $countones(m.units[u].quadrants);
      end
    rate = segments * 1000 / length;
    $display("vertical window %s: cycles %0d to %0d less %0d, %0d segments in %0d region beats: %0d segments and %0d beats each 1,000 cycles",
             name, first, last, allowance, segments, beats, rate, beats * 1000 / length);
    if (segments * 1000 < 500 * length)
      error($sformatf("vertical window %s: %0d segments each 1,000 cycles, below 500", name, rate));
    return rate;
  endfunction

  // Vertical-only windows: two spans with their sides in step, the same with the Q sides 20 segments behind, and
  // three spans in four columns, where cores 1 and 2 each carry two spans and the streams allow exactly 500
  task automatic test_vertical_windows();
    int p;
    int rate;
    int lowest = 1000;

    $display("vertical window a: 256x1024 in a 2x2 grid, vertical sides first, both sides in step");
    p = add_picture(grid_2x2(next_picture_number(), 256, 1024, 128, 512), default_profile(seed + 30), PICTURE_ACTIVE);
    send_vertical_first(p, 0);
    rate = report_vertical_window(p, "a");
    if (rate < lowest)
      lowest = rate;

    $display("vertical window b: the same with the Q sides 20 segments behind the P sides");
    p = add_picture(grid_2x2(next_picture_number(), 256, 1024, 128, 512), default_profile(seed + 31), PICTURE_ACTIVE);
    send_vertical_first(p, 20);
    rate = report_vertical_window(p, "b");
    if (rate < lowest)
      lowest = rate;

    $display("vertical window c: 64x1024 in four columns, cores 1 and 2 alternate between their two spans");
    p = add_picture(grid_4x1(next_picture_number(), 64, 1024), default_profile(seed + 32), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(20000);
    rate = report_vertical_window(p, "c");
    if (rate < lowest)
      lowest = rate;
    $display("vertical windows: at least %0d segments each 1,000 cycles", lowest);
  endtask

  // The horizontal window runs from the 10th to the 90th percentile of the completion of the picture's horizontal
  // segments and counts the segments that complete inside it. It fails below 500 segments each 1,000 cycles.
  function automatic int report_horizontal_window(int p, string name);
    picture_model m = pictures[p];
    int finish [$];
    int low;
    int high;
    int window;
    int rate;

    foreach (m.segments[g])
      if (m.segments[g].dir == 1)
        finish.push_back(m.segment_done_cycle(g));
    finish.sort();
    low = finish[finish.size() / 10];
    high = finish[finish.size() * 9 / 10];
    window = finish.size() * 9 / 10 - finish.size() / 10;
    if (high <= low) begin
      error($sformatf("horizontal window %s: too few horizontal segments to measure", name));
      return 0;
    end
    rate = window * 1000 / (high - low);
    $display("horizontal window %s: cycles %0d to %0d, %0d segments: %0d segments each 1,000 cycles", name, low, high,
             window, rate);
    if (rate < 500)
      error($sformatf("horizontal window %s: %0d segments each 1,000 cycles, below 500", name, rate));
    return rate;
  endfunction

  // Horizontal-only work: a 2x2 grid whose cores send their horizontal sides first, and four slices in which
  // cores 1 and 2 alternate between their two spans, so that the streams allow exactly 500
  task automatic test_horizontal_windows();
    int p;
    int rate;
    int lowest = 1000;

    $display("horizontal window a: 1024x256 in a 2x2 grid, horizontal sides first");
    p = add_picture(grid_2x2(next_picture_number(), 1024, 256, 512, 128), default_profile(seed + 35), PICTURE_ACTIVE);
    queue_picture(p, ORDER_HORIZONTAL_FIRST, 0);
    wait_finished(20000);
    rate = report_horizontal_window(p, "a");
    if (rate < lowest)
      lowest = rate;

    $display("horizontal window b: 1024x256 in four slices, cores 1 and 2 alternate between their two spans");
    p = add_picture(slices_1x4(next_picture_number(), 1024, 256), default_profile(seed + 36), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(20000);
    rate = report_horizontal_window(p, "b");
    if (rate < lowest)
      lowest = rate;
    $display("horizontal windows: at least %0d segments each 1,000 cycles", lowest);
  endtask

  // Format-error floods: after its configuration every core sends n pairs of a record and a kind 3 beat, a format
  // error every second cycle on each port, and then its sides. For odd n, ports 2 and 3 run a cycle behind, so
  // that two errors are made in every cycle rather than four in every second one.
  task automatic test_format_errors();
    int p;
    int start;
    int not_before;
    logic [127:0] record;
    int at_done [4];
    int missing [4];

    for (int n = 6; n <= 12; n++) begin
      p = add_picture(grid_2x2(next_picture_number(), 128, 64, 64, 32), default_profile(seed + 50 + n),
                      PICTURE_ACTIVE);
      $display("format errors: %0d record and kind 3 pairs on every port, ports 2 and 3 %0s", n,
               (n % 2 == 1) ? "a cycle behind" : "in step");
      start = cycle + 2;

      // Queue the configuration, the pairs and the sides of each core
      for (int core = 0; core < 4; core++) begin
        not_before = start + ((n % 2 == 1 && core >= 2) ? 1 : 0);
        plan_core(pictures[p], core, ORDER_INTERLEAVE);
        record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
        queue_config(core, p, not_before);
        queue_format_errors(core, record, n, not_before);
        foreach (planned_segments[i])
          queue_side(core, p, planned_segments[i], planned_sides[i], not_before);
      end

      // Wait for the picture; every error was made before its last side, so none may follow its done event
      watchdog_cycle = cycle + 20000;
      while (!queues_empty() || picture_state[p] == PICTURE_ACTIVE)
        @(posedge clk);
      at_done = '{0, 0, 0, 0};
      foreach (expected_errors[i])
        if (expected_errors[i].code == 1)
          at_done[expected_errors[i].port]++;
      wait_cycles(4 * n + 16);

      // Count the events that never came, then forget them
      missing = '{0, 0, 0, 0};
      for (int i = expected_errors.size() - 1; i >= 0; i--)
        if (expected_errors[i].code == 1) begin
          missing[expected_errors[i].port]++;
          expected_errors.delete(i);
        end
      $display("format errors: code 1 events on ports 0 to 3: %0d %0d %0d %0d of %0d", n - missing[0],
               n - missing[1], n - missing[2], n - missing[3], n);
      for (int port = 0; port < 4; port++) begin
        if (missing[port] > 0)
          error($sformatf("format errors: port %0d made %0d errors, but %0d code 1 events came", port, n,
                          n - missing[port]));
        if (at_done[port] > missing[port])
          error($sformatf("format errors: %0d code 1 events of port %0d came after the picture's done event",
                          at_done[port] - missing[port], port));
      end
    end
  endtask

  // Events of a quiet port among floods: cores 0 to 2 each send 20 to 30 record and kind 3 pairs back to back,
  // one and a half format errors a cycle between them, while core 3 sends four pairs 4 to 12 cycles apart. Core
  // 3's events leave in the order made, not after the floods.
  task automatic test_event_order();
    int p;
    int start;
    int at;
    logic [127:0] record;

    p = add_picture(grid_2x2(next_picture_number(), 128, 128, 64, 64), default_profile(seed + 65), PICTURE_ACTIVE);
    $display("event order: cores 0 to 2 send 20 to 30 format errors each back to back, core 3 four, spaced");
    order_begin();
    start = cycle + 2;
    for (int core = 0; core < 4; core++) begin
      plan_core(pictures[p], core, ORDER_INTERLEAVE);
      record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
      queue_config(core, p, start);
      if (core == 3) begin
        at = start + 8;
        for (int i = 0; i < 4; i++) begin
          at += random_range(4, 12);
          queue_format_errors(core, record, 1, at);
        end
      end else begin
        queue_format_errors(core, record, random_range(20, 30), start);
      end
      foreach (planned_segments[i])
        queue_side(core, p, planned_segments[i], planned_sides[i], start);
    end
    wait_finished(20000);
    order_end("event order");
  endtask

  // A span's event among floods: in a 64x256 picture of four columns, cores 0 and 1 each send 250 record and
  // kind 3 pairs, one format error a cycle between them, while cores 2 and 3 send the sides of the right-hand
  // span first. The span's done event leaves in the order made, not after the floods.
  task automatic test_span_order();
    int p;
    int start;
    int later [$];
    bit later_side [$];
    logic [127:0] record;

    p = add_picture(grid_4x1(next_picture_number(), 64, 256), default_profile(seed + 67), PICTURE_ACTIVE);
    $display("span order: cores 0 and 1 send 250 format errors each, cores 2 and 3 the right-hand span");
    order_begin();
    start = cycle + 2;
    for (int core = 0; core < 4; core++) begin
      plan_core(pictures[p], core, ORDER_INTERLEAVE);
      record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
      queue_config(core, p, start);
      if (core < 2)
        queue_format_errors(core, record, 250, start);
      later.delete();
      later_side.delete();
      foreach (planned_segments[i])
        if (pictures[p].segments[planned_segments[i]].dir == 0 && pictures[p].segments[planned_segments[i]].x == 48)
          queue_side(core, p, planned_segments[i], planned_sides[i], start);
        else begin
          later.push_back(planned_segments[i]);
          later_side.push_back(planned_sides[i]);
        end
      foreach (later[i])
        queue_side(core, p, later[i], later_side[i], start);
    end
    wait_finished(20000);
    order_end("span order");
  endtask

  // Stray sides of four pictures on one port: in a 128x128 picture split 2x2, cores 0, 2 and 3 each send 20 to
  // 30 record and kind 3 pairs, while core 1 sends four sides of pictures P+3 to P+6, none of them configured,
  // six cycles after its configuration. Each stray event names its own side's picture.
  task automatic test_stray_pictures();
    int p;
    int start;
    int stray_pic;
    logic [127:0] record;
    logic [127:0] stray_record;
    logic [255:0] strip;

    p = add_picture(grid_2x2(next_picture_number(), 128, 128, 64, 64), default_profile(seed + 66), PICTURE_ACTIVE);
    $display("stray pictures: core 1 sends sides of pictures %0d to %0d, none configured, among format errors",
             (pictures[p].cfg.pic + 3) % 16, (pictures[p].cfg.pic + 6) % 16);
    order_begin();
    start = cycle + 2;
    for (int core = 0; core < 4; core++) begin
      plan_core(pictures[p], core, ORDER_INTERLEAVE);
      record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
      queue_config(core, p, start);
      if (core == 1) begin
        for (int k = 0; k < 4; k++) begin
          stray_pic = (pictures[p].cfg.pic + 3 + k) % 16;
          strip = pictures[p].side_strip(planned_segments[k], planned_sides[k]);
          stray_record = pack_record(pictures[p].side_record(planned_segments[k], planned_sides[k]));
          stray_record[3:0] = 4'(stray_pic);
          push_beat(core, stray_record, 2'd1, start + 8, -1, -1, 0, 0);
          push_beat(core, strip[127:0], 2'd2, start + 8, -1, -1, 0, 0);
          push_beat(core, strip[255:128], 2'd2, start + 8, -1, -1, 0, 1);
          expect_error(5, stray_pic, 1);
        end
      end else begin
        queue_format_errors(core, record, random_range(20, 30), start);
      end
      foreach (planned_segments[i])
        queue_side(core, p, planned_segments[i], planned_sides[i], start);
    end
    wait_finished(20000);
    order_end("stray pictures");
  endtask

  // A stray side ahead of a flood: in a 128x128 picture split 2x2, cores 0, 2 and 3 each send 30 to 60 records
  // back to back and then their sides. Once they are into their runs, core 1 sends 8 records, a side of picture
  // P+3, which has no configuration, then 30 to 60 records and a kind 3 beat. Each record after the first of a
  // run is a format error, and so is the beat that ends the run. Core 1's stray event leaves after the format
  // events of its earlier beats and ahead of those of its later beats, however long the run.
  task automatic test_stray_before_flood();
    int p;
    int start;
    int count;
    int stray_pic;
    int first_side;
    int backlog [4];
    logic [127:0] record;
    logic [127:0] stray_record;
    logic [255:0] strip;

    p = add_picture(grid_2x2(next_picture_number(), 128, 128, 64, 64), default_profile(seed + 68), PICTURE_ACTIVE);
    stray_pic = (pictures[p].cfg.pic + 3) % 16;
    $display("stray before flood: core 1 sends a side of picture %0d, not configured, between runs of records",
             stray_pic);
    port_order_begin();
    start = cycle + 2;
    for (int core = 0; core < 4; core++) begin
      queue_config(core, p, start);
      if (core == 1)
        continue;

      // Queue the run and the sides, whose first record breaks the run's last side
      plan_core(pictures[p], core, ORDER_INTERLEAVE);
      record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
      count = random_range(30, 60);
      queue_record_run(core, record, count, start);
      first_side = port_queue[core].size();
      foreach (planned_segments[i])
        queue_side(core, p, planned_segments[i], planned_sides[i], start);
      port_queue[core][first_side].format_error = 1;
      expect_error(1, -1, core);
      backlog[core] = port_queue[core].size() - 10;
      $display("stray before flood: core %0d sends %0d records", core, count);
    end

    // Wait until the configuration and eight records of cores 0, 2 and 3 are in
    while (port_queue[0].size() > backlog[0] || port_queue[2].size() > backlog[2]
           || port_queue[3].size() > backlog[3])
      @(posedge clk);

    // Queue core 1's first run, the stray side, whose record breaks that run's last side, and the second run
    // The first run's events still wait when the stray side is taken. Without them the stray event can enter
    // in the cycles before the second run's first error, ahead of the events it must be checked against.
    plan_core(pictures[p], 1, ORDER_INTERLEAVE);
    record = pack_record(pictures[p].side_record(planned_segments[0], planned_sides[0]));
    strip = pictures[p].side_strip(planned_segments[0], planned_sides[0]);
    stray_record = record;
    stray_record[3:0] = 4'(stray_pic);
    count = random_range(30, 60);
    queue_record_run(1, record, 8, 0);
    push_beat(1, stray_record, 2'd1, 0, -1, -1, 0, 0, 1);
    push_beat(1, strip[127:0], 2'd2, 0, -1, -1, 0, 0);
    push_beat(1, strip[255:128], 2'd2, 0, -1, -1, 0, 1);
    expect_error(1, -1, 1);
    expect_error(5, stray_pic, 1);
    queue_record_run(1, record, count, 0);
    push_beat(1, 128'h0, 2'd3, 0, -1, -1, 0, 0, 1);
    expect_error(1, -1, 1);
    foreach (planned_segments[i])
      queue_side(1, p, planned_segments[i], planned_sides[i], 0);
    $display("stray before flood: core 1 sends 8 records, the stray side and %0d records from cycle %0d", count,
             cycle);

    wait_finished(20000);
    port_order_end("stray before flood");
  endtask

  // A skipped picture: after a reset, picture N of cores 0 and 1 has core 0's copy, and picture N+1 of core 2
  // alone is done ahead of it. Core 1 then offers picture N+8, seven above N+1 and so later than every picture
  // taken. Picture N is dropped with code 4 and port 1, and N+8 is taken once core 2 has sent N+2 to N+7.
  task automatic test_skipped_picture();
    int n = next_picture_number();
    int p;
    int q;
    picture_config_t c;

    $display("skipped picture: core 1 offers picture %0d while picture %0d waits for its copy", (n + 8) % 16, n);
    reset_begin(6);
    reset_end();
    c = empty_config(n, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    p = add_picture(c, default_profile(seed + 70), PICTURE_REFUSED);
    expect_error(4, n, 1);
    queue_core(p, 0, ORDER_INTERLEAVE, 0);
    c = empty_config((n + 1) % 16, 64, 64);
    set_region(c, 0, 2, 0, 0, 64, 64);
    q = add_picture(c, default_profile(seed + 71), PICTURE_ACTIVE);
    queue_core(q, 2, ORDER_INTERLEAVE, cycle + 20);
    watchdog_cycle = cycle + 20000;
    while (picture_state[q] != PICTURE_DONE)
      @(posedge clk);

    // Core 1 moves on to picture N+8; core 2 fills the numbers between
    c = empty_config((n + 8) % 16, 64, 64);
    set_region(c, 0, 1, 0, 0, 64, 64);
    q = add_picture(c, default_profile(seed + 72), PICTURE_ACTIVE);
    queue_core(q, 1, ORDER_INTERLEAVE, 0);
    for (int k = 2; k <= 7; k++) begin
      c = empty_config((n + k) % 16, 64, 64);
      set_region(c, 0, 2, 0, 0, 64, 64);
      q = add_picture(c, default_profile(seed + 71 + k), PICTURE_ACTIVE);
      queue_core(q, 2, ORDER_INTERLEAVE, 0);
    end
    wait_finished(20000);
  endtask

  // Crossing records in the wrong order for port 3: in 3x2 tiles, point A at (128, 64) has all four crossing
  // records and point B at (256, 64) has its two upper ones when core 3's side of the head segment of the lower
  // vertical span at x = 256 comes second. That pass must store its half in B's tile buffer and leave the
  // crossing passes to B's go, which follows core 2's lower left record, sent last.
  task automatic test_tile_record_order();
    int p;
    int held = -1;
    bit held_side;
    int wait_for [$];
    bit wait_side [$];
    bit all_in;
    int not_before;

    p = add_picture(tiles_3x2(next_picture_number(), 384, 128, 0), default_profile(seed + 80), PICTURE_ACTIVE);
    $display("tile record order: point A complete and point B without core 2's lower left record when core 3's head side comes");
    queue_core(p, 0, ORDER_HORIZONTAL_FIRST, 0);
    queue_core(p, 1, ORDER_HORIZONTAL_FIRST, 0);
    queue_config(3, p, 0);
    queue_config(2, p, 0);
    plan_core(pictures[p], 2, ORDER_VERTICAL_FIRST);
    foreach (planned_segments[i]) begin
      segment_info g = pictures[p].segments[planned_segments[i]];
      if (g.dir == 1 && g.y == 64 && g.x == 252) begin
        held = planned_segments[i];
        held_side = planned_sides[i];
      end
      else
        queue_side(2, p, planned_segments[i], planned_sides[i], 0);
      if ((g.dir == 1 && g.y == 64 && (g.x == 124 || g.x == 128)) || (g.dir == 0 && g.x == 256 && g.y == 64)) begin
        wait_for.push_back(planned_segments[i]);
        wait_side.push_back(planned_sides[i]);
      end
    end
    if (held < 0 || wait_for.size() != 3)
      stop_now("tile record order: the segments of points A and B were not found");

    // Core 3 starts once core 2's side of the head segment and its records of point A are in
    watchdog_cycle = cycle + 20000;
    do begin
      @(posedge clk);
      all_in = 1;
      foreach (wait_for[i])
        if (pictures[p].segments[wait_for[i]].side_cycle[wait_side[i]] < 0)
          all_in = 0;
    end while (!all_in);
    not_before = cycle + 8;
    plan_core(pictures[p], 3, ORDER_VERTICAL_FIRST);
    foreach (planned_segments[i])
      queue_side(3, p, planned_segments[i], planned_sides[i], not_before);
    queue_side(2, p, held, held_side, cycle + 60);
    wait_finished(20000);
  endtask

  // A picture 4,096 samples wide is filtered. One 4,096 rows high is refused, because the regions at its bottom
  // edge would need wb_y = 1024.
  task automatic test_wide_picture();
    int p;
    int u;

    $display("wide picture: 256x4096 in a 2x2 grid is refused");
    queue_refused(grid_2x2(next_picture_number(), 256, 4096, 128, 2048), 3);
    wait_finished(20000);

    p = add_picture(grid_2x2(next_picture_number(), 4096, 2160, 2048, 1088), default_profile(seed + 60),
                    PICTURE_ACTIVE);
    $display("wide picture: 4096x2160 in a 2x2 grid, %0d segments, cores interleave their spans",
             pictures[p].segments.size());
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(40000);
    u = find_unit(p, UNIT_LUMA, 4092, 1088);
    $display("wide picture: the luma beat of columns 4092 to 4095 was accepted in cycle %0d",
             pictures[p].units[u].done_cycle);
  endtask

  // Order one core's sides span after span, its spans shared with core `first` ahead of the rest; or, with first
  // below 0, always from the span least far along in proportion to its length, the upper of two equal first
  function automatic void plan_spans(picture_model m, int core, int first);
    int span_list [$];
    bit side_list [$];
    int next [$];
    int chosen;
    int remaining = 0;

    planned_segments.delete();
    planned_sides.delete();
    for (int pass = 0; pass < 2; pass++)
      for (int pos = 0; pos < 4096; pos += 8)
        foreach (m.spans[s])
          if (m.spans[s].pos == pos && (m.spans[s].p_owner == core || m.spans[s].q_owner == core)
              && ((first < 0 && pass == 0)
                  || (first >= 0 && ((m.spans[s].p_owner == first || m.spans[s].q_owner == first) == (pass == 0)))))
          begin
            span_list.push_back(s);
            side_list.push_back(m.spans[s].q_owner == core);
            next.push_back(0);
            remaining += m.spans[s].segment_count;
          end
    while (remaining > 0) begin
      chosen = -1;
      foreach (span_list[i])
        if (next[i] < m.spans[span_list[i]].segment_count) begin
          if (chosen < 0)
            chosen = i;
          else if (first < 0 && next[i] * m.spans[span_list[chosen]].segment_count
                                < next[chosen] * m.spans[span_list[i]].segment_count)
            chosen = i;
        end
      planned_segments.push_back(m.spans[span_list[chosen]].first_segment + next[chosen]);
      planned_sides.push_back(side_list[chosen]);
      next[chosen]++;
      remaining--;
    end
  endfunction

  // Three bands, the middle one split at column 80: core 2 sends its span with core 3 before its span with core 0,
  // core 1 its span with core 0 before its span with core 3, and cores 0 and 3 keep their three spans in step.
  // Sides of cores 0 and 3 run far ahead of their partners at the write registers, while core 1's first side
  // waits for row 80 to be read at its column. Every side is sent back to back and the picture must be done.
  task automatic test_split_band();
    picture_config_t c = empty_config(next_picture_number(), 272, 216);
    int p;
    int first [4] = '{-1, 0, 3, -1};

    set_region(c, 0, 2, 0, 0, 272, 80);
    set_region(c, 1, 0, 0, 80, 80, 144);
    set_region(c, 2, 3, 80, 80, 272, 144);
    set_region(c, 3, 1, 0, 144, 272, 216);
    p = add_picture(c, default_profile(seed + 69), PICTURE_ACTIVE);
    $display("split band: 272x216 in three bands, the middle one split at column 80, %0d segments",
             pictures[p].segments.size());
    for (int core = 0; core < 4; core++) begin
      queue_config(core, p, 0);
      plan_spans(pictures[p], core, first[core]);
      foreach (planned_segments[i])
        queue_side(core, p, planned_segments[i], planned_sides[i], 0);
    end
    wait_finished(20000);
  endtask

  // Send the sides of some segments uncontended, with the second sides timed as asked
  task automatic send_group(int p, int group [$], int timing);
    int start = cycle + 4;
    int count [4] = '{0, 0, 0, 0};
    int longest = 0;
    int offset;
    bit first_side = (timing == TIMING_Q_FIRST);
    span_info span;

    foreach (group[i]) begin
      span = pictures[p].spans[pictures[p].segments[group[i]].span];
      count[first_side ? span.q_owner : span.p_owner]++;
    end
    foreach (count[n])
      if (count[n] > longest)
        longest = count[n];
    case (timing)
      TIMING_SAME_CYCLE: offset = 0;
      TIMING_STAGGERED: offset = 1;
      default: offset = 3 * longest;
    endcase
    foreach (group[i]) begin
      span = pictures[p].spans[pictures[p].segments[group[i]].span];
      queue_side(first_side ? span.q_owner : span.p_owner, p, group[i], first_side, start);
    end
    foreach (group[i]) begin
      span = pictures[p].spans[pictures[p].segments[group[i]].span];
      queue_side(first_side ? span.p_owner : span.q_owner, p, group[i], !first_side, start + offset);
    end
    wait_quiet(40);
  endtask

  // Walk the write-back units of a picture, sending the sides that each still needs
  task automatic send_by_unit(int p);
    bit sent [$];
    int next_of_span [$];
    int group [$];
    int groups = 0;
    bit feasible;
    bit progress;
    picture_model m = pictures[p];

    foreach (m.segments[g])
      sent.push_back(0);
    foreach (m.spans[s])
      next_of_span.push_back(m.spans[s].first_segment);
    for (int core = 0; core < 4; core++)
      if (m.owns_region(core))
        queue_config(core, p, 0);
    wait_quiet(20);

    do begin
      progress = 0;
      foreach (m.units[u]) begin
        group.delete();
        foreach (m.units[u].depends[i])
          if (!sent[m.units[u].depends[i]])
            group.push_back(m.units[u].depends[i]);
        if (group.size() == 0)
          continue;

        // Keep every span in order on its cores
        group.sort();
        feasible = 1;
        foreach (m.spans[s]) begin
          int expected_next = next_of_span[s];
          foreach (group[i])
            if (m.segments[group[i]].span == s) begin
              if (group[i] != expected_next)
                feasible = 0;
              expected_next++;
            end
        end
        if (!feasible)
          continue;
        foreach (group[i]) begin
          sent[group[i]] = 1;
          next_of_span[m.segments[group[i]].span]++;
        end
        send_group(p, group, groups % 4);
        groups++;
        progress = 1;
        break;
      end
    end while (progress);
    foreach (sent[g])
      if (!sent[g])
        stop_now("latency run could not order the sides of its picture");
    $display("latency: picture %0d sent in %0d uncontended groups", m.cfg.pic, groups);
  endtask

  task automatic test_latency();
    int p;
    $display("latency: single segments, same-cycle, back-to-back, staggered and reversed sides");
    p = add_picture(grid_2x2(1, 128, 64, 64, 32), default_profile(seed), PICTURE_ACTIVE);
    send_by_unit(p);
    p = add_picture(slices_1x4(2, 64, 128), default_profile(seed + 1), PICTURE_ACTIVE);
    send_by_unit(p);
    wait_finished(20000);
    report_latency();
  endtask

  // Random drops of wb_ready, single cycles and bursts
  task automatic test_ready_drops();
    int p;
    int start;
    int number = 1;
    int early;
    picture_config_t c;
    ready_mode = READY_RANDOM;
    drop_per_100 = 25;

    // Half of the cores run ahead on every vertical span while the others start late and wb_ready is held low:
    // cores 0 and 2 in one picture, cores 1 and 3 in the next, so that every span meets the window on its P
    // side in one picture and on its Q side in the other. An early core sends its spans one after the other,
    // so that each side meets the window alone rather than behind its other span's side. Each pattern runs
    // twice. A short picture of the late cores goes ahead of the second and the fourth, so that they are taken
    // as the next picture while it is open and each pattern runs in both picture entries.
    for (int turn = 0; turn < 4; turn++) begin
      early = turn % 2;
      start = cycle;

      // Send a two-region picture of the late cores first
      if (early == 1) begin
        c = empty_config(number, 128, 64);
        set_region(c, 0, 1 - early, 0, 0, 64, 64);
        set_region(c, 1, 3 - early, 64, 0, 128, 64);
        $display("vertical window: a 128x64 picture of cores %0d and %0d goes ahead", 1 - early, 3 - early);
        p = add_picture(c, default_profile(seed + 20 + turn), PICTURE_ACTIVE);
        queue_core(p, 1 - early, ORDER_INTERLEAVE, 0);
        queue_core(p, 3 - early, ORDER_INTERLEAVE, 0);
        number++;
      end
      $display("vertical window: 512x512 in a 4x1 grid, cores %0d and %0d start late, wb_ready low for 600 cycles",
               1 - early, 3 - early);
      p = add_picture(grid_4x1(number, 512, 512), default_profile(seed + 2 + turn), PICTURE_ACTIVE);
      number++;

      // Offer every copy at once: the early cores' copies of the 4x1 grid wait for the short picture's
      for (int core = 0; core < 4; core++) begin
        queue_config(core, p, 0);
        plan_core(pictures[p], core, (core % 2 == early) ? ORDER_VERTICAL_FIRST : ORDER_INTERLEAVE);
        foreach (planned_segments[i])
          queue_side(core, p, planned_segments[i], planned_sides[i], (core % 2 == early) ? 0 : start + 700);
      end
      hold_from = start + 650;
      hold_to = start + 1250;
      wait_finished(30000);
    end
    $display("vertical window: first sides led the oldest unpaired segment by up to %0d (P) and %0d (Q) segments",
             window_lead_worst[0], window_lead_worst[1]);
    for (int side = 0; side < 2; side++)
      if (window_lead_worst[side] < VERTICAL_WINDOW - 1)
        error($sformatf("vertical window: the early %s sides reached only %0d segments ahead", side ? "Q" : "P",
                        window_lead_worst[side]));

    $display("wb_ready drops: 25%% single cycles and bursts of 4 to 40 cycles");
    p = add_picture(grid_2x2(number, 640, 368, 320, 176), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);
    p = add_picture(grid_4x1(number + 1, 512, 128), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(60000);
  endtask

  // Two pictures in flight, cores at different speeds
  task automatic test_two_pictures();
    int p;
    int first;
    int second;
    int held;
    int taken;
    int start;
    picture_config_t c;
    span_info span;
    int order [3] = '{192, 64, 128};
    idle_per_100 = '{0, 30, 60, 15};
    $display("two pictures: 4x1 and 2x2 at 1920x1080, cores idle 0, 30, 60 and 15%% of cycles");
    p = add_picture(grid_4x1(1, 1920, 1080), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    p = add_picture(grid_2x2(2, 1920, 1080, 960, 544), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);
    wait_finished(60000);

    // Start two vertical spans at once: the first span of a 4x1 grid, whose sides come in step on cores 3
    // and 0, and the last, on cores 1 and 2. Their regions are filtered side by side, so a pass that takes the
    // other span's upper half writes wrong samples. A picture with one span goes first, so that the stitcher
    // has served a span before the two start.
    $display("two pictures: a 128x64 picture, then a 4x1 grid whose first span comes in step on cores 3 and 0");
    idle_per_100 = '{0, 0, 0, 0};
    c = empty_config(3, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 3, 64, 0, 128, 64);
    p = add_picture(c, default_profile(seed + 2), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(20000);
    c = grid_4x1(4, 256, 256);
    for (int r = 0; r < 4; r++)
      c.region[r].owner = (r + 3) % 4;
    p = add_picture(c, default_profile(seed + 3), PICTURE_ACTIVE);
    for (int core = 0; core < 4; core++)
      queue_config(core, p, 0);
    foreach (order[i]) begin
      span = pictures[p].spans[pictures[p].vertical_span_at(order[i], 0)];
      for (int g = span.first_segment; g < span.first_segment + span.segment_count; g++) begin
        queue_side(span.p_owner, p, g, 0, 0);
        queue_side(span.q_owner, p, g, 1, 0);
      end
    end
    wait_finished(20000);

    // Offer picture 6 of cores 1 and 3 to the empty table ahead of picture 5 of cores 0 and 2. Its copies
    // must wait at their ports, since picture 7 of all four cores comes behind picture 5 on cores 0 and 2.
    $display("two pictures: picture 6 of cores 1 and 3 offered before picture 5 of cores 0 and 2, then picture 7 of all four");
    c = empty_config(5, 256, 128);
    set_region(c, 0, 0, 0, 0, 128, 128);
    set_region(c, 1, 2, 128, 0, 256, 128);
    first = add_picture(c, default_profile(seed + 4), PICTURE_ACTIVE);
    c = empty_config(6, 256, 128);
    set_region(c, 0, 1, 0, 0, 256, 64);
    set_region(c, 1, 3, 0, 64, 256, 128);
    c.tiles = 0;
    second = add_picture(c, default_profile(seed + 5), PICTURE_ACTIVE);
    held = take_order.held_copies;
    taken = take_order.taken.size();
    start = cycle;
    queue_core(second, 1, ORDER_INTERLEAVE, 0);
    queue_core(second, 3, ORDER_INTERLEAVE, 0);
    queue_core(first, 0, ORDER_INTERLEAVE, start + 30);
    queue_core(first, 2, ORDER_INTERLEAVE, start + 30);
    p = add_picture(grid_2x2(7, 256, 128, 128, 64), default_profile(seed + 6), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);
    wait_cycles(28);
    $display("two pictures: %0d copies of picture 6 wait at their ports in cycle %0d", take_order.held_copies - held, cycle);
    if (take_order.held_copies - held != 2)
      error($sformatf("two pictures: %0d copies of picture 6 wait before picture 5 is offered, expected 2",
                      take_order.held_copies - held));
    wait_finished(20000);
    if (take_order.taken.size() != taken + 3 || take_order.taken[taken] != 5 || take_order.taken[taken + 1] != 6
        || take_order.taken[taken + 2] != 7)
      error("two pictures: pictures 5, 6 and 7 were not taken in order");
  endtask

  // Picture 3 of cores 0 and 1 waits for core 1's copy while cores 2 and 3 send pictures of one region, 4 to 20.
  // Picture 4 is the next one and is done at once, but picture 5 must wait at core 3's port until picture 3 is
  // done. A stitcher that takes it runs on until the copy of picture 19 meets the entry of picture 3.
  task automatic test_third_picture();
    localparam int FIRST = 3;
    localparam int AHEAD = 17;
    picture_config_t c;
    int first;
    int third = -1;
    int p;
    int core;
    int previous;
    int start;

    $display("third picture: picture %0d of cores 0 and 1 waits for core 1, cores 2 and 3 run pictures of one region",
             FIRST);
    c = empty_config(FIRST, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    first = add_picture(c, default_profile(seed + 30), PICTURE_ACTIVE);
    queue_core(first, 0, ORDER_INTERLEAVE, 0);
    while (picture_copies[first] == 0)
      @(posedge clk);
    start = cycle + 8;
    $display("third picture: core 0's copy in cycle %0d, cores 2 and 3 start in cycle %0d, core 1 in cycle %0d", cycle,
             start, cycle + 300);
    queue_core(first, 1, ORDER_INTERLEAVE, cycle + 300);

    // Give each core its next picture once its port has taken the last one
    for (int ahead = 1; ahead <= AHEAD; ahead++) begin
      core = (ahead % 2 == 1) ? 2 : 3;
      while (port_queue[core].size() > 0)
        @(posedge clk);
      c = empty_config((FIRST + ahead) % 16, 128, 64);
      set_region(c, 0, core, 0, 0, 128, 64);
      previous = pic_lookup[c.pic];
      if (previous >= 0 && picture_state[previous] == PICTURE_ACTIVE) begin
        error($sformatf("third picture: core %0d reached picture %0d while picture %0d was still open, so pictures beyond the next one were taken",
                        core, FIRST + ahead, FIRST));

        // Offer the copy all the same, unregistered, to show what the stitcher makes of it
        for (int beat = 0; beat < 2; beat++)
          push_beat(core, config_beat(c, beat), 2'd0, start, -1, -1, 0, 0);
        continue;
      end
      p = add_picture(c, default_profile(seed + 30 + ahead), PICTURE_ACTIVE);
      if (ahead == 2)
        third = p;
      queue_config(core, p, start);
    end
    wait_finished(3000);

    $display("third picture: picture %0d done in cycle %0d, picture %0d in cycle %0d", FIRST, picture_done_cycle[first],
             FIRST + 2, picture_done_cycle[third]);
    if (picture_done_cycle[first] < 0 || picture_done_cycle[third] < picture_done_cycle[first])
      error($sformatf("third picture: picture %0d was done before picture %0d", FIRST + 2, FIRST));

    // Repeat with a third picture of cores 3 and 2 that carries data, whose sides must wait as well
    $display("third picture: picture 5 of cores 0 and 1, picture 6 of core 2, picture 7 of cores 3 and 2 with data");
    c = empty_config(5, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    first = add_picture(c, default_profile(seed + 50), PICTURE_ACTIVE);
    queue_core(first, 0, ORDER_INTERLEAVE, 0);
    while (picture_copies[first] == 0)
      @(posedge clk);
    start = cycle + 8;
    queue_core(first, 1, ORDER_INTERLEAVE, cycle + 300);
    c = empty_config(6, 128, 64);
    set_region(c, 0, 2, 0, 0, 128, 64);
    p = add_picture(c, default_profile(seed + 51), PICTURE_ACTIVE);
    queue_config(2, p, start);
    third = add_picture(pair_picture(7, 3, 2), default_profile(seed + 52), PICTURE_ACTIVE);
    queue_core(third, 3, ORDER_INTERLEAVE, start);
    queue_core(third, 2, ORDER_INTERLEAVE, start);
    wait_finished(3000);
    $display("third picture: picture 5 done in cycle %0d, picture 7 in cycle %0d", picture_done_cycle[first],
             picture_done_cycle[third]);
    if (picture_done_cycle[first] < 0 || picture_done_cycle[third] < picture_done_cycle[first])
      error("third picture: picture 7 was done before picture 5");
  endtask

  // Two cores of a picture side by side
  function automatic picture_config_t pair_picture(int pic, int left, int right);
    picture_config_t c = empty_config(pic, 64, 32);
    set_region(c, 0, left, 0, 0, 32, 32);
    set_region(c, 1, right, 32, 0, 64, 32);
    return c;
  endfunction

  task automatic wait_picture(int p, int limit);
    int deadline = cycle + limit;
    while (picture_state[p] == PICTURE_ACTIVE && cycle < deadline)
      @(posedge clk);
    if (picture_state[p] == PICTURE_ACTIVE)
      error($sformatf("picture %0d is not done %0d cycles after it was sent", pictures[p].cfg.pic, limit));
  endtask

  // A core owns no region of k pictures in a row, k = 8 to 14, and then owns one with a partner whose copy is
  // taken first. Each picture goes out once the one before it is done. The returning copy is later than the last
  // picture taken, so it must be taken however far the numbers have come round since that core's last picture.
  task automatic test_returning_owner();
    int p;
    int number = 0;
    int returning;
    int partner;
    int others [3];
    int failed [$];
    string gaps = "";
    bit lead_in = 1;

    $display("returning owner: a core sits out 8 to 14 pictures, then owns one with a partner that sends first");
    for (int k = 8; k <= 14; k++) begin
      returning = k % 4;
      partner = (k + 1) % 4;
      for (int i = 0; i < 3; i++)
        others[i] = (returning + 1 + i) % 4;

      // Start with a picture of the returning core when the last round left none
      if (lead_in) begin
        p = add_picture(pair_picture(number % 16, returning, partner), default_profile(seed + number),
                        PICTURE_ACTIVE);
        queue_picture(p, ORDER_INTERLEAVE, 0);
        wait_picture(p, 600);
        number++;
      end

      // Leave the returning core out of k pictures
      for (int i = 0; i < k; i++) begin
        p = add_picture(pair_picture(number % 16, others[i % 3], others[(i + 1) % 3]),
                        default_profile(seed + number), PICTURE_ACTIVE);
        queue_picture(p, ORDER_INTERLEAVE, 0);
        wait_picture(p, 600);
        number++;
      end

      // Send the partner's copy, then the returning core's four cycles after the partner's port took it
      p = add_picture(pair_picture(number % 16, returning, partner), default_profile(seed + number), PICTURE_ACTIVE);
      queue_core(p, partner, ORDER_INTERLEAVE, 0);
      while (picture_copies[p] == 0)
        @(posedge clk);
      queue_core(p, returning, ORDER_INTERLEAVE, cycle + 4);
      wait_picture(p, 600);
      number++;
      if (picture_state[p] == PICTURE_DONE) begin
        $display("returning owner: core %0d sat out %0d pictures and picture %0d with core %0d was done in cycle %0d",
                 returning, k, pictures[p].cfg.pic, partner, picture_done_cycle[p]);
        lead_in = 0;
      end else begin
        $display("returning owner: core %0d sat out %0d pictures, and picture %0d with core %0d was not done",
                 returning, k, pictures[p].cfg.pic, partner);
        failed.push_back(k);

        // Clear the stopped block for the next round
        reset_begin(6);
        reset_end();
        lead_in = 1;
      end
    end
    wait_finished(3000);
    foreach (failed[i])
      gaps = {gaps, $sformatf(" %0d", failed[i])};
    $display("returning owner: %0d of 7 gaps failed:%s", failed.size(), (failed.size() > 0) ? gaps : " none");
  endtask

  // Sides of a picture that the stitcher discards
  function automatic void queue_discarded(int port, picture_model m, int count);
    logic [255:0] strip;
    for (int i = 0; i < count && i < m.segments.size(); i++) begin
      strip = m.side_strip(i, 0);
      push_beat(port, pack_record(m.side_record(i, 0)), 2'd1, 0, -1, -1, 0, 0);
      push_beat(port, strip[127:0], 2'd2, 0, -1, -1, 0, 0);
      push_beat(port, strip[255:128], 2'd2, 0, -1, -1, 0, 0);
    end
  endfunction

  function automatic void queue_refused(picture_config_t c, int code);
    picture_config_t stand_in_config = grid_2x2(c.pic, 128, 64, 64, 32);
    picture_model stand_in = new(stand_in_config, default_profile(seed));
    int p = add_picture(c, default_profile(seed), PICTURE_REFUSED);
    for (int core = 0; core < 4; core++)
      if (pictures[p].owns_region(core)) begin
        expect_error(code, c.pic, core);
        queue_config(core, p, 0);
        queue_discarded(core, stand_in, 3);
      end
  endfunction

  task automatic test_refused();
    picture_config_t c;
    picture_model stand_in;
    int p;
    beat_t b;
    logic [127:0] record;
    int base [4];
    int refused;
    int late_before;

    $display("refused configurations, each followed by a good picture");

    // Overlapping regions
    c = empty_config(1, 128, 64);
    set_region(c, 0, 0, 0, 0, 128, 48);
    set_region(c, 1, 1, 0, 32, 128, 64);
    queue_refused(c, 3);
    p = add_picture(grid_2x2(2, 128, 64, 64, 32), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, FIRST_PICTURE_DELAY);

    // A core with two regions
    c = empty_config(3, 128, 64);
    set_region(c, 0, 0, 0, 0, 32, 64);
    set_region(c, 1, 1, 32, 0, 96, 64);
    set_region(c, 2, 0, 96, 0, 128, 64);
    queue_refused(c, 3);
    p = add_picture(grid_4x1(4, 256, 64), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // A full-height column beside stacked regions, then a good 3x2 tile picture
    queue_refused(column_beside_stack(5, 384, 128), 3);
    p = add_picture(tiles_3x2(6, 384, 128, 0), default_profile(seed + 5), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // A boundary off the 16-sample grid
    c = empty_config(7, 128, 64);
    set_region(c, 0, 0, 0, 0, 40, 64);
    set_region(c, 1, 1, 40, 0, 128, 64);
    queue_refused(c, 3);

    // One region: done as soon as its configuration is in
    c = empty_config(8, 128, 64);
    set_region(c, 0, 2, 0, 0, 128, 64);
    p = add_picture(c, default_profile(seed + 2), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // Regions that leave a gap
    c = empty_config(9, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 80, 0, 128, 64);
    queue_refused(c, 3);
    p = add_picture(grid_2x2(10, 128, 64, 64, 32), default_profile(seed + 3), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);

    // Copies that differ in the Cb offset
    c = empty_config(11, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    p = add_picture(c, default_profile(seed), PICTURE_REFUSED);
    expect_error(2, 11, -1);
    stand_in = new(c, default_profile(seed));
    queue_config(0, p, 0);
    queue_discarded(0, stand_in, 4);
    c.cb_qp_offset = 2;
    for (int beat = 0; beat < 2; beat++)
      push_beat(1, config_beat(c, beat), 2'd0, 0, -1, -1, 0, 0);
    queue_discarded(1, stand_in, 4);

    // A good picture with a stray side and format faults on every port
    foreach (base[n])
      base[n] = port_queue[n].size() + 2;
    p = add_picture(grid_2x2(12, 128, 64, 64, 32), default_profile(seed + 4), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    c = grid_2x2(12, 128, 64, 32, 32);
    stand_in = new(c, default_profile(seed));

    // Port 0: a vertical side at a column where no boundary lies
    expect_error(5, -1, 0);
    insert_side_of(0, base[0] + 3 * 5, stand_in, stand_in.find_segment(0, 32, 8), 0);

    // Port 1: configuration beat 1 on its own between two sides
    expect_error(1, -1, 1);
    b.data = config_beat(pictures[p].cfg, 1);
    b.kind = 2'd0;
    b.not_before = 0;
    b.picture = -1;
    b.segment = -1;
    b.side = 0;
    b.last = 0;
    port_queue[1].insert(base[1] + 3 * 4, b);

    // Port 2: a side cut short by a beat of kind 3, then sent whole
    expect_error(1, -1, 2);
    record = port_queue[2][base[2] + 3 * 7].data;
    b.data = 128'h0;
    b.kind = 2'd3;
    port_queue[2].insert(base[2] + 3 * 7, b);
    b.data = port_queue[2][base[2] + 3 * 7 + 2].data;
    b.kind = 2'd2;
    port_queue[2].insert(base[2] + 3 * 7, b);
    b.data = record;
    b.kind = 2'd1;
    port_queue[2].insert(base[2] + 3 * 7, b);

    // Port 3: a strip beat after a whole side
    expect_error(1, -1, 3);
    b.data = port_queue[3][base[3] + 3 * 4 + 2].data;
    b.kind = 2'd2;
    port_queue[3].insert(base[3] + 3 * 5, b);

    // A region that reaches past the right edge of the picture
    c = empty_config(13, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 144, 64);
    queue_refused(c, 3);
    p = add_picture(grid_2x2(14, 128, 64, 64, 32), default_profile(seed + 6), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);

    // A horizontal boundary off the 16-sample grid
    c = empty_config(15, 128, 64);
    set_region(c, 0, 0, 0, 0, 128, 24);
    set_region(c, 1, 1, 0, 24, 128, 64);
    queue_refused(c, 3);
    p = add_picture(slices_1x4(0, 128, 64), default_profile(seed + 7), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // Let the first pictures finish before their numbers come round again
    wait_finished(30000);

    // A region of no width or height in the corner
    c = empty_config(1, 128, 64);
    set_region(c, 0, 0, 0, 0, 128, 32);
    set_region(c, 1, 1, 0, 32, 128, 64);
    set_region(c, 2, 2, 0, 0, 0, 0);
    queue_refused(c, 3);

    // A left edge off the grid that overlaps its neighbour
    c = empty_config(2, 128, 64);
    set_region(c, 0, 3, 0, 0, 64, 64);
    set_region(c, 1, 0, 56, 0, 128, 64);
    queue_refused(c, 3);

    p = add_picture(grid_4x1(3, 256, 64), default_profile(seed + 8), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    wait_finished(30000);

    // Send core 1's copy of refused picture 4 after picture 5 is done: it gets its own code 3
    late_before = late_copies;
    c = empty_config(4, 128, 64);
    set_region(c, 0, 0, 0, 0, 40, 64);
    set_region(c, 1, 1, 40, 0, 128, 64);
    refused = add_picture(c, default_profile(seed), PICTURE_REFUSED);
    expect_error(3, 4, 0);
    expect_error(3, 4, 1);
    stand_in = new(grid_2x2(4, 128, 64, 64, 32), default_profile(seed));
    queue_config(0, refused, 0);
    queue_discarded(0, stand_in, 3);
    p = add_picture(pair_picture(5, 0, 2), default_profile(seed + 9), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_picture(p, 2000);
    queue_config(1, refused, 0);
    queue_discarded(1, stand_in, 3);
    wait_finished(3000);

    // Send core 2's copy of picture 6 after the copies of cores 0 and 1 differed and picture 7 is done: no event
    c = empty_config(6, 192, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    set_region(c, 2, 2, 128, 0, 192, 64);
    refused = add_picture(c, default_profile(seed), PICTURE_REFUSED);
    expect_error(2, 6, -1);
    stand_in = new(c, default_profile(seed));
    queue_config(0, refused, 0);
    queue_discarded(0, stand_in, 3);
    c.cr_qp_offset = -3;
    for (int beat = 0; beat < 2; beat++)
      push_beat(1, config_beat(c, beat), 2'd0, 0, -1, -1, 0, 0);
    queue_discarded(1, stand_in, 3);
    p = add_picture(pair_picture(7, 0, 1), default_profile(seed + 10), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_picture(p, 2000);
    queue_config(2, refused, 0);
    queue_discarded(2, stand_in, 3);
    wait_finished(3000);
    $display("refused: %0d copies came after their picture was refused or dropped", late_copies);
    if (late_copies - late_before != 2)
      error($sformatf("refused: %0d late copies of pictures 4 and 6 were discarded, expected 2", late_copies - late_before));
  endtask

  function automatic void insert_side_of(int port, int position, picture_model m, int segment, bit side);
    beat_t b;
    logic [255:0] strip = m.side_strip(segment, side);
    b.not_before = 0;
    b.picture = -1;
    b.segment = -1;
    b.side = 0;
    b.last = 0;
    b.kind = 2'd2;
    b.data = strip[255:128];
    port_queue[port].insert(position, b);
    b.data = strip[127:0];
    port_queue[port].insert(position, b);
    b.kind = 2'd1;
    b.data = pack_record(m.side_record(segment, side));
    port_queue[port].insert(position, b);
  endfunction

  // Tile-corner segments before and after the vertical sides next to them
  task automatic test_corner_order();
    int p;
    $display("tile corner: crossing sides first, vertical sides first, and mixed, on every core");
    p = add_picture(grid_2x2(1, 256, 128, 128, 64), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_HORIZONTAL_FIRST, 0);
    p = add_picture(grid_2x2(2, 256, 128, 128, 64), motion_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_VERTICAL_FIRST, 0);
    p = add_picture(grid_2x2(3, 256, 128, 128, 64), motion_profile(seed + 2), PICTURE_ACTIVE);
    queue_core(p, 0, ORDER_HORIZONTAL_FIRST, 0);
    queue_core(p, 1, ORDER_VERTICAL_FIRST, 0);
    queue_core(p, 2, ORDER_VERTICAL_FIRST, 0);
    queue_core(p, 3, ORDER_HORIZONTAL_FIRST, 0);
    wait_finished(30000);
  endtask

  // Chroma QP offsets, slice offsets and the slice rule
  task automatic test_qp_offsets();
    picture_config_t c;
    source_profile_t profile;
    int p;
    $display("chroma QP offsets, slice offsets and cross_ok");

    // Cr offset +5 at QpY 37, intra on both sides
    c = grid_2x2(1, 256, 128, 128, 64);
    c.cr_qp_offset = 5;
    profile = default_profile(seed);
    profile.qp_low = 37;
    profile.qp_high = 37;
    profile.intra_per_16 = 16;
    profile.offset_range = 0;
    profile.disabled_per_64 = 0;
    profile.cross_off_per_64 = 0;
    p = add_picture(c, profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // Offsets of both signs, the widest slice offsets, slices that refuse filtering across
    c = grid_2x2(2, 256, 128, 128, 64);
    c.cb_qp_offset = 7;
    c.cr_qp_offset = -4;
    c.tiles = 0;
    profile = default_profile(seed + 1);
    profile.qp_low = 24;
    profile.qp_high = 51;
    profile.intra_per_16 = 10;
    profile.offset_range = 6;
    profile.cross_off_per_64 = 24;
    profile.disabled_per_64 = 6;
    p = add_picture(c, profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);

    c = grid_4x1(3, 256, 128);
    c.cb_qp_offset = -12;
    c.cr_qp_offset = 12;
    c.tiles = 0;
    profile.seed = seed + 2;
    profile.qp_low = -12;
    profile.qp_high = 51;
    p = add_picture(c, profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);

    // Negative QpY on stored sides of both directions
    c = grid_2x2(4, 256, 128, 128, 64);
    profile.seed = seed + 4;
    profile.qp_low = -12;
    profile.qp_high = 12;
    profile.intra_per_16 = 12;
    profile.cross_off_per_64 = 0;
    profile.disabled_per_64 = 0;
    profile.offset_range = 6;
    p = add_picture(c, profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);
    profile.seed = seed + 5;
    profile.qp_low = -12;
    profile.qp_high = 51;
    p = add_picture(grid_2x2(5, 256, 128, 128, 64), profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_HORIZONTAL_FIRST, 0);

    // Noisy blocks at high QP
    p = add_picture(grid_2x2(6, 256, 128, 128, 64), texture_profile(seed + 6), PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);

    // Tile boundaries not filtered across; edges inside a region still are
    c = grid_2x2(7, 256, 128, 128, 64);
    c.across_tiles = 0;
    p = add_picture(c, default_profile(seed + 3), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(30000);
  endtask

  // Lossless and PCM sides: the whole edge stays unfiltered
  task automatic test_bypass();
    source_profile_t profile = default_profile(seed);
    int p;
    $display("bypass sides on a quarter of the blocks");
    profile.bypass_per_64 = 16;
    profile.intra_per_16 = 8;
    p = add_picture(grid_2x2(1, 256, 128, 128, 64), profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    profile.seed = seed + 1;
    p = add_picture(grid_4x1(2, 256, 128), profile, PICTURE_ACTIVE);
    queue_picture(p, ORDER_RANDOM, 0);
    wait_finished(30000);
  endtask

  // Resets alone, in mid-traffic, and with the cores out of step
  task automatic test_reset();
    int p;
    int start;
    int stale;
    int stale_before;
    picture_config_t c;

    $display("reset: alone");
    wait_cycles(20);
    reset_begin(6);
    reset_end();
    wait_cycles(10);

    // Beats offered through the reset are taken in the first cycle the ports open
    $display("reset: configuration offered on every port while in reset");
    reset_begin(8);
    p = add_picture(grid_2x2(1, 128, 64, 64, 32), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    first_accept = '{-1, -1, -1, -1};
    reset_end();
    wait_cycles(16);
    for (int n = 0; n < 4; n++) begin
      $display("reset: port %0d took its first beat in cycle %0d, %0d cycles after rst_n rose", n, first_accept[n],
               first_accept[n] - reset_windows[reset_windows.size() - 1].to);
      if (first_accept[n] < 0)
        error($sformatf("port %0d took no beat within 16 cycles of the end of reset", n));
    end
    wait_finished(20000);

    // Reset while every port, the write-back stream and the events are busy
    $display("reset: in mid-traffic");
    ready_mode = READY_RANDOM;
    drop_per_100 = 10;
    p = add_picture(grid_2x2(2, 512, 256, 256, 128), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    start = beats_accepted;
    while (beats_accepted < start + 60)
      @(posedge clk);
    for (int n = 0; n < 4; n++)
      if (port_queue[n].size() == 0)
        stop_now("reset run: a port is idle when the reset should hit it");
    reset_begin(5);
    p = add_picture(grid_2x2(3, 256, 128, 128, 64), default_profile(seed + 2), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    reset_end();
    wait_finished(30000);

    // Reset while a configuration packet is half sent on port 0
    $display("reset: between the beats of a configuration packet");
    ready_mode = READY_ALWAYS;
    p = add_picture(grid_2x2(4, 128, 64, 64, 32), default_profile(seed + 3), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, cycle + 2);
    for (int i = 1; i < port_queue[0].size(); i++)
      port_queue[0][i].not_before = cycle + 40;
    wait_cycles(20);
    reset_begin(4);
    p = add_picture(grid_2x2(5, 128, 64, 64, 32), default_profile(seed + 4), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    reset_end();
    wait_finished(20000);

    // Cores out of step: core 0 is a picture behind when the reset comes
    $display("reset: cores a picture apart");
    p = add_picture(grid_2x2(6, 128, 64, 64, 32), default_profile(seed + 5), PICTURE_ACTIVE);
    for (int core = 1; core < 4; core++)
      queue_core(p, core, ORDER_INTERLEAVE, 0);
    wait_cycles(60);
    reset_begin(6);
    p = add_picture(grid_2x2(6, 128, 64, 64, 32), default_profile(seed + 5), PICTURE_REFUSED);
    expect_error(4, 6, -1);
    queue_core(p, 0, ORDER_INTERLEAVE, 0);
    p = add_picture(grid_2x2(7, 128, 64, 64, 32), default_profile(seed + 6), PICTURE_ACTIVE);
    queue_core(p, 0, ORDER_INTERLEAVE, 0);
    for (int core = 1; core < 4; core++)
      queue_core(p, core, ORDER_INTERLEAVE, cycle + 150);
    reset_end();
    wait_finished(30000);

    // Core 0 is behind again: after the reset picture 9 of cores 0 and 1 is taken from core 1, and then core 0
    // offers picture 8. That copy must be dropped with code 4 and its data discarded, and picture 9 must finish
    // from core 0's own copy behind it.
    $display("reset: core 0 offers picture 8 after picture 9 was taken from core 1");
    c = empty_config(8, 128, 64);
    set_region(c, 0, 0, 0, 0, 64, 64);
    set_region(c, 1, 1, 64, 0, 128, 64);
    p = add_picture(c, default_profile(seed + 7), PICTURE_ACTIVE);
    queue_core(p, 1, ORDER_INTERLEAVE, 0);
    wait_cycles(60);
    reset_begin(6);
    stale = add_picture(c, default_profile(seed + 7), PICTURE_ACTIVE);
    c.pic = 9;
    p = add_picture(c, default_profile(seed + 8), PICTURE_ACTIVE);
    queue_core(p, 1, ORDER_INTERLEAVE, 0);
    queue_core(stale, 0, ORDER_INTERLEAVE, cycle + 150);
    queue_core(p, 0, ORDER_INTERLEAVE, 0);
    stale_before = stale_copies;
    reset_end();
    wait_finished(30000);
    if (stale_copies != stale_before + 1 || !picture_refused[stale])
      error($sformatf("reset: %0d stale copies seen, expected the one of picture 8 from core 0",
                      stale_copies - stale_before));
  endtask

  // Several horizontal boundaries over one column, and T junctions pointing up and down
  task automatic test_slices_tiles();
    int p;
    $display("four full-width slices, then two bands of 3x2 tiles and their mirror, crossing sides first and last");
    expect_merges = 1;
    p = add_picture(slices_1x4(1, 256, 256), motion_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    p = add_picture(tiles_3x2(2, 384, 128, 0), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_HORIZONTAL_FIRST, 0);
    p = add_picture(tiles_3x2(3, 384, 128, 0), default_profile(seed + 2), PICTURE_ACTIVE);
    queue_picture(p, ORDER_VERTICAL_FIRST, 0);
    p = add_picture(tiles_3x2(4, 384, 128, 1), motion_profile(seed + 3), PICTURE_ACTIVE);
    queue_picture(p, ORDER_HORIZONTAL_FIRST, 0);
    p = add_picture(tiles_3x2(5, 384, 128, 1), texture_profile(seed + 4), PICTURE_ACTIVE);
    queue_picture(p, ORDER_VERTICAL_FIRST, 0);
    wait_finished(40000);
  endtask

  // The last beat of every span waits 150 cycles for wb_ready
  task automatic test_last_beat_hold();
    int p;
    ready_mode = READY_HOLD_LAST;
    $display("long wb_ready hold on the last beat of every span");
    p = add_picture(grid_2x2(1, 128, 64, 64, 32), default_profile(seed), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    p = add_picture(slices_1x4(2, 64, 128), default_profile(seed + 1), PICTURE_ACTIVE);
    queue_picture(p, ORDER_INTERLEAVE, 0);
    wait_finished(30000);
  endtask

  // Random grids, owners, orders, core speeds and wb_ready
  task automatic test_random();
    picture_config_t c;
    int p;
    int width;
    int height;
    int owner [4];
    int swap;
    int other;
    int shape;
    string shapes [6] = '{"2x2", "4x1", "1x4", "3x2", "2x1", "1x2"};
    ready_mode = READY_RANDOM;
    drop_per_100 = random_range(0, 30);
    for (int n = 0; n < 4; n++)
      idle_per_100[n] = random_range(0, 40);
    $display("random: drops %0d%%, idle %0d %0d %0d %0d%%", drop_per_100, idle_per_100[0], idle_per_100[1],
             idle_per_100[2], idle_per_100[3]);
    for (int i = 1; i <= 4; i++) begin
      width = 16 * random_range(8, 24);
      height = 16 * random_range(4, 12);
      shape = random_range(0, 5);
      case (shape)
        0: c = grid_2x2(i, width, height, 16 * random_range(1, width / 16 - 1), 16 * random_range(1, height / 16 - 1));
        1: c = grid_4x1(i, width + 128, height);
        2: c = slices_1x4(i, width, height + 64);
        3: c = tiles_3x2(i, width + 64, height, random_range(0, 1) == 1);
        4: begin
          c = empty_config(i, width, height);
          set_region(c, 0, 0, 0, 0, width / 32 * 16, height);
          set_region(c, 1, 1, width / 32 * 16, 0, width, height);
        end
        default: begin
          c = empty_config(i, width, height);
          set_region(c, 0, 0, 0, 0, width, height / 32 * 16);
          set_region(c, 1, 1, 0, height / 32 * 16, width, height);
        end
      endcase

      // Give the regions to the cores in a random order
      owner = '{0, 1, 2, 3};
      for (int n = 3; n > 0; n--) begin
        other = random_range(0, n);
        swap = owner[n];
        owner[n] = owner[other];
        owner[other] = swap;
      end
      for (int r = 0; r < 4; r++)
        c.region[r].owner = owner[r];
      c.cb_qp_offset = random_range(-12, 12);
      c.cr_qp_offset = random_range(-12, 12);
      c.tiles = random_range(0, 1) == 1;
      c.across_tiles = random_range(0, 3) != 0;
      $display("random: picture %0d is %0dx%0d in a %s grid, regions owned by cores %0d %0d %0d %0d", i, c.width,
               c.height, shapes[shape], owner[0], owner[1], owner[2], owner[3]);
      p = add_picture(c, default_profile(seed + i), PICTURE_ACTIVE);
      queue_picture(p, ORDER_RANDOM, (i == 1) ? 0 : FIRST_PICTURE_DELAY);
    end
    wait_finished(60000);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload(0);
      "whole_picture": test_workload(1);
      "vertical_windows": test_vertical_windows();
      "horizontal_windows": test_horizontal_windows();
      "format_errors": test_format_errors();
      "event_order": test_event_order();
      "span_order": test_span_order();
      "stray_pictures": test_stray_pictures();
      "stray_before_flood": test_stray_before_flood();
      "skipped_picture": test_skipped_picture();
      "tile_record_order": test_tile_record_order();
      "wide_picture": test_wide_picture();
      "split_band": test_split_band();
      "latency": test_latency();
      "ready_drops": test_ready_drops();
      "two_pictures": test_two_pictures();
      "third_picture": test_third_picture();
      "returning_owner": test_returning_owner();
      "refused": test_refused();
      "corner_order": test_corner_order();
      "qp_offsets": test_qp_offsets();
      "bypass": test_bypass();
      "reset": test_reset();
      "slices_tiles": test_slices_tiles();
      "last_beat_hold": test_last_beat_hold();
      "random": test_random();
      default: stop_now($sformatf("no run named %s", name));
    endcase
  endtask

  // Run the tests that +test names, joined by "+", with a reset between them
  task automatic run_tests(string names);
    string name = "";
    int count = 0;
    int errors_before;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names.getc(i) != "+") begin
        name = {name, names.substr(i, i)};
        continue;
      end
      if (count > 0) begin
        ready_mode = READY_ALWAYS;
        drop_per_100 = 0;
        idle_per_100 = '{0, 0, 0, 0};
        hold_from = -1;
        hold_to = -1;
        watchdog_cycle = cycle + 200000;
        reset_begin(6);
        reset_end();
      end
      errors_before = errors;
      run_test(name);
      $display("test %s: %0d errors", name, errors - errors_before);
      name = "";
      count++;
    end
  endtask

  initial begin
    for (int i = 0; i < 16; i++)
      pic_lookup[i] = -1;
    for (int n = 0; n < 4; n++) begin
      in_valid[n] = 1'b0;
      in_data[n] = '0;
      in_kind[n] = 2'd0;
    end
    wb_ready = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9e3779b9 ^ seed;
    reset_windows.push_back('{from: 0, to: 8});
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
  end

  initial begin
    #0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1;
    while (cycle < 14)
      @(posedge clk);
    last_activity = cycle;
    run_tests(test_name);
    check_complete();
    $display("chroma beats: held at most %0d cycles of wb_ready after their first slot's luma beat, %0d between region quadrants",
             chroma_hold_worst, chroma_between_quadrants);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
