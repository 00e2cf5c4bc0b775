// Boundary tracker

module boundary_tracker
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_open,
  input  logic scan_en,
  input  logic [3:0] record_valid,
  input  logic [3:0] lookup_fresh,
  input  record_t [3:0] lookup_record,
  input  logic [3:0] side_valid,
  input  record_t [3:0] side_record,
  input  strip_t [3:0] side_strip,
  output logic [3:0] side_take,
  input  logic [3:0] config_valid,
  input  config_t [3:0] config_data,
  output logic [3:0] config_take,
  input  logic [3:0] format_error,
  output logic [3:0] port_hold,
  output logic [4:0] mem_enable,
  output logic [4:0] mem_write,
  output logic [4:0][7:0] mem_address,
  output logic [4:0] held_load,
  output logic [4:0][1:0] held_port,
  output logic [2:0] held_group,
  input  strip_t held_strip,
  input  record_t held_record,
  output logic [2:0] read_group,
  input  strip_t read_strip,
  input  record_t read_record,
  output engine_in_t e0,
  output logic tile_load_valid,
  output logic tile_load_buffer,
  output logic [1:0] tile_load_slot,
  output record_t tile_load_record,
  output logic tile_load_strip_valid,
  output strip_t tile_load_strip,
  output logic tile_go_valid,
  output logic tile_go_buffer,
  output tag_t tile_go_tag,
  input  logic [1:0] credit_return,
  input  logic [1:0] ack_valid,
  input  done_tag_t [1:0] ack_tag,
  output logic done_valid,
  output logic [1:0] done_kind,
  output logic [3:0] done_code,
  output logic [3:0] done_pic,
  output logic [9:0] done_x,
  output logic [9:0] done_y
);

  typedef enum logic [2:0] {
    ACTION_HOLD = 3'd0,
    ACTION_DROP = 3'd1,
    ACTION_STRAY = 3'd2,
    ACTION_TILE = 3'd3,
    ACTION_SIDE = 3'd4
  } action_e;

  // Decision for one port's side, prepared a cycle ahead from its record
  typedef struct packed {
    logic valid;
    action_e action;
    logic entry;
    logic [2:0] span;
    logic dir;
    logic side;
    logic [1:0] partner;
    logic [9:0] index;
    logic head;
    logic needs_slot;
    logic [2:0] group;
    logic [7:0] address;
    logic second;
    logic ahead;
    logic first_ok;
    vdest_e vdest;
    logic half_buffer;
    logic point;
    logic [1:0] tile_slot;
    logic tile_strip;
    logic [2:0] credits;
    logic lower;
    logic piece;
    logic done_span;
    logic done_point;
  } plan_t;

  localparam logic [4:0] CREDITS_FULL = 5'(WB_CREDITS);

  // A first side this many segments ahead of its partner's pointer gives way at its write register
  // Sides sent in step stay within a segment or two of each other, and a vertical side may lead by 63.
  localparam int LEAD_AHEAD = 8;

  // Picture tables
  picture_t [1:0] pictures;
  logic current;
  logic [3:0] discard_valid;
  logic [3:0][3:0] discard_pic;
  logic [1:0] retire;
  logic [1:0] entry_busy;
  logic config_error_made;
  logic config_error_valid;
  logic [3:0] config_error_code;
  logic [3:0] config_error_pic;
  logic [1:0] config_error_port;
  logic config_error_take;

  config_table u_config_table (
    .clk(clk),
    .rst(rst),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_take(config_take),
    .retire(retire),
    .entry_busy(entry_busy),
    .pictures(pictures),
    .current(current),
    .discard_valid(discard_valid),
    .discard_pic(discard_pic),
    .error_made(config_error_made),
    .error_valid(config_error_valid),
    .error_code(config_error_code),
    .error_pic(config_error_pic),
    .error_port(config_error_port),
    .error_take(config_error_take)
  );

  // Span and crossing state of both pictures
  logic [1:0][MAX_SPANS-1:0][10:0] pointer_p;
  logic [1:0][MAX_SPANS-1:0][10:0] pointer_q;
  logic [1:0][MAX_SPANS-1:0] slot_valid;
  logic [1:0][MAX_SPANS-1:0][1:0] slot;
  logic [1:0][MAX_SPANS-1:0][1:0] span_acked;
  logic [1:0][MAX_SPANS-1:0] span_reported;
  logic [1:0] picture_reported;
  logic [1:0][MAX_POINTS-1:0][3:0] point_records;
  logic [1:0][MAX_POINTS-1:0] upper_stored;
  logic [1:0][MAX_POINTS-1:0] lower_stored;
  logic [1:0][MAX_POINTS-1:0] point_issued;
  logic [1:0][MAX_POINTS-1:0] point_acked;
  logic [1:0][MAX_POINTS-1:0][2:0] point_settle;
  logic [1:0][MAX_POINTS-1:0] upper_ready;
  logic [1:0][MAX_POINTS-1:0] lower_ready;
  logic [1:0][MAX_POINTS-1:0] point_complete;
  logic [1:0] active;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      active[e] = pictures[e].state == PICTURE_ACTIVE;
      for (int c = 0; c < MAX_POINTS; c++) begin
        upper_ready[e][c] = pictures[e].points[c].upper_valid ? upper_stored[e][c]
                                                               : (point_records[e][c][0] & point_records[e][c][2]);
        lower_ready[e][c] = pictures[e].points[c].lower_valid ? lower_stored[e][c]
                                                               : (point_records[e][c][1] & point_records[e][c][3]);
        point_complete[e][c] = (point_records[e][c] == 4'b1111) & upper_ready[e][c] & lower_ready[e][c];
      end
    end
  end

  // Vertical slots: busy while their span is not done
  logic [3:0] slot_busy;
  logic [2:0] free_slots;
  logic [2:0] waiting_spans;
  logic allocate_any_next;
  logic [1:0] allocate_slot_next;
  logic [1:0] allocate_ok_next;
  logic [1:0] allocate_ok;
  logic [1:0] allocate_slot;
  logic allocated;

  always_comb begin
    slot_busy = 4'b0000;
    waiting_spans = 3'd0;
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < MAX_SPANS; k++) begin
        if (active[e] & slot_valid[e][k] & ~span_reported[e][k]) begin
          slot_busy[slot[e][k]] = 1'b1;
        end
        if ((e == 32'(current)) & active[e] & pictures[e].spans[k].valid & ~pictures[e].spans[k].dir
            & ~slot_valid[e][k]) begin
          waiting_spans = waiting_spans + 3'd1;
        end
      end
    end
    free_slots = 3'd0;
    allocate_any_next = 1'b0;
    allocate_slot_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (~slot_busy[s]) begin
        free_slots = free_slots + 3'd1;
        allocate_any_next = 1'b1;
        allocate_slot_next = 2'(s);
      end
    end
    // Keep enough slots for the current picture's spans, so that the next picture cannot starve it
    if (~active[current]) begin
      waiting_spans = 3'd3;
    end
    allocate_ok_next[0] = current ? free_slots > waiting_spans : allocate_any_next;
    allocate_ok_next[1] = current ? allocate_any_next : free_slots > waiting_spans;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_ok <= 2'b00;
    end else begin
      allocate_ok <= allocated ? 2'b00 : allocate_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    allocate_slot <= allocate_slot_next;
  end

  // Tile buffer c serves crossing point c; the next picture waits while the current one needs it
  logic [1:0][MAX_POINTS-1:0] tile_ok;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < MAX_POINTS; c++) begin
        if (e == 32'(current)) begin
          tile_ok[e][c] = 1'b1;
        end else begin
          tile_ok[e][c] = ~(active[current] & pictures[current].points[c].valid & ~point_acked[current][c])
                          & ~(pictures[current].state == PICTURE_WAIT) & ~(pictures[current].state == PICTURE_BUILD);
        end
      end
    end
  end

  // Prepare each port's decision from its record
  plan_t [3:0] plan_next;
  plan_t [3:0] plan;

  // Limits of the vertical windows and the columns, used by every port
  logic [1:0][MAX_SPANS-1:0][10:0] window_p;
  logic [1:0][MAX_SPANS-1:0][10:0] window_q;
  logic [1:0][MAX_SPANS-1:0][10:0] frontier;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < MAX_SPANS; k++) begin
        window_p[e][k] = pointer_p[e][k] + 11'd64;
        window_q[e][k] = pointer_q[e][k] + 11'd64;
        frontier[e][k] = (pointer_p[e][k] < pointer_q[e][k]) ? pointer_p[e][k] : pointer_q[e][k];
      end
    end
  end

  // Table lookup of each port's record, made in the cycle the record is loaded into its assembler
  typedef struct packed {
    logic [1:0] hit;
    logic [1:0][MAX_SPANS-1:0] span_hit;
    logic entry;
    logic [2:0] span;
    span_t span_value;
    logic column_free;
    logic head;
    logic last;
    logic last_normal;
  } match_t;

  match_t [3:0] match_next;
  match_t [3:0] match;
  logic [3:0] match_fresh;

  // Look up the port's head beat while a vertical side waits with a SIDE plan made from the record in its
  // assembler. That side's match no longer changes, so it is kept, and the next record's match is ready in
  // the cycle the side is taken.
  logic [3:0] loaded;
  logic [3:0] look_ahead;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      look_ahead[q] = record_valid[q] & plan[q].valid & (plan[q].action == ACTION_SIDE) & ~plan[q].dir
                      & ~loaded[q];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_match
    /* verilator lint_off UNUSEDSIGNAL */
    record_t record;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0] index;
    logic [9:0] position;
    match_t m;

    assign record = (record_valid[q] & ~look_ahead[q]) ? side_record[q] : lookup_record[q];
    assign index = record.dir ? record.pos_x : record.pos_y;
    assign position = record.dir ? record.pos_y : record.pos_x;

    // Match the record against every span of both pictures at once
    always_comb begin
      m = '0;
      for (int e = 0; e < 2; e++) begin
        m.hit[e] = (pictures[e].state != PICTURE_FREE) & (pictures[e].pic == record.pic);
        for (int k = 0; k < MAX_SPANS; k++) begin
          m.span_hit[e][k] = m.hit[e] & pictures[e].spans[k].valid & (pictures[e].spans[k].dir == record.dir)
                             & (pictures[e].spans[k].pos == position)
                             & (index >= pictures[e].spans[k].start) & ({1'b0, index} < pictures[e].spans[k].stop)
                             & ((record.side ? pictures[e].spans[k].q_port : pictures[e].spans[k].p_port) == 2'(q));
        end
      end
      m.entry = m.hit[1];
      for (int e = 0; e < 2; e++) begin
        for (int k = 0; k < MAX_SPANS; k++) begin
          if (m.span_hit[e][k]) begin
            m.span = m.span | 3'(k);
            m.span_value = m.span_value | pictures[e].spans[k];
          end
        end
      end
      m.head = index == m.span_value.start;
      m.last = ({1'b0, index} + 11'd1) == m.span_value.stop;
      // Passes whose write-back closes a span: the last horizontal segment outside a crossing, and the last
      // interior region of a vertical span. A bottom-edge region leaves without crossing passes and can
      // overtake the region above it, so a span ending at the picture's bottom waits for both.
      if (m.span_value.dir) begin
        m.last_normal = ({1'b0, index} + (m.span_value.tail_cross ? 11'd2 : 11'd1)) == m.span_value.stop;
      end else begin
        m.last_normal = ((({1'b0, index} + 11'd2) == m.span_value.stop) & ~(m.head & ~m.span_value.head_edge))
                        | (m.last & m.span_value.tail_edge);
      end

      // Columns serve their horizontal spans in picture order, top to bottom. Once the picture is active the
      // check only ever turns true, so a lookup a cycle old is safe.
      m.column_free = (active[current] | (m.entry == current)) & active[m.entry];
      for (int e = 0; e < 2; e++) begin
        for (int k = 0; k < MAX_SPANS; k++) begin
          logic earlier;
          if (e == 32'(m.entry)) begin
            earlier = pictures[e].spans[k].pos < position;
          end else begin
            earlier = e == 32'(current);
          end
          if (active[e] & pictures[e].spans[k].valid & pictures[e].spans[k].dir & earlier
              & ({1'b0, index} < pictures[e].spans[k].stop) & ({1'b0, index} >= frontier[e][k])) begin
            m.column_free = 1'b0;
          end
        end
      end
      match_next[q] = m;
    end
  end

  // Keep a waiting side's match while looking ahead
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (~look_ahead[q] | lookup_fresh[q]) begin
        match[q] <= match_next[q];
      end
    end
  end

  // A match is fresh when it describes the record in the assembler in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      match_fresh <= 4'b0000;
      loaded <= 4'b0000;
    end else begin
      for (int q = 0; q < 4; q++) begin
        match_fresh[q] <= look_ahead[q] | (record_valid[q] ? ~lookup_fresh[q] : lookup_fresh[q]);
      end
      loaded <= lookup_fresh;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_plan
    /* verilator lint_off UNUSEDSIGNAL */
    record_t record;
    span_t span_value;
    match_t m;
    /* verilator lint_on UNUSEDSIGNAL */
    logic entry;
    logic [9:0] index;
    logic [10:0] own_pointer;
    logic [10:0] other_pointer;
    logic [10:0] window;
    logic own_slot_valid;
    logic [1:0] own_slot;
    logic window_ok;
    logic head_tile;
    logic tail_tile;
    logic point;
    logic upper_valid;
    logic lower_valid;
    vdest_e vdest;
    logic piece_done;

    assign record = side_record[q];
    assign m = match[q];
    assign entry = m.entry;
    assign span_value = m.span_value;
    assign index = record.dir ? record.pos_x : record.pos_y;

    // Take the span's pointers and slot
    always_comb begin
      own_pointer = 11'd0;
      other_pointer = 11'd0;
      window = 11'd0;
      own_slot_valid = 1'b0;
      own_slot = 2'd0;
      for (int e = 0; e < 2; e++) begin
        for (int k = 0; k < MAX_SPANS; k++) begin
          if (m.span_hit[e][k]) begin
            own_pointer = own_pointer | (record.side ? pointer_q[e][k] : pointer_p[e][k]);
            other_pointer = other_pointer | (record.side ? pointer_p[e][k] : pointer_q[e][k]);
            window = window | (record.side ? window_p[e][k] : window_q[e][k]);
            own_slot_valid = own_slot_valid | slot_valid[e][k];
            own_slot = own_slot | slot[e][k];
          end
        end
      end
      window_ok = {1'b0, index} < window;
    end

    // Vertical pass destination and crossing pieces
    always_comb begin
      head_tile = span_value.dir ? span_value.head_cross : ~span_value.head_edge;
      tail_tile = span_value.dir ? span_value.tail_cross : ~span_value.tail_edge;
      point = m.head ? span_value.head_point : span_value.tail_point;
      upper_valid = pictures[entry].points[point].upper_valid;
      lower_valid = pictures[entry].points[point].lower_valid;
      if (m.head) begin
        vdest = span_value.head_edge ? VDEST_TOP_EDGE : VDEST_TILE_STORE;
      end else if (m.last) begin
        vdest = span_value.tail_edge ? VDEST_BOTTOM_EDGE : VDEST_TILE_STORE;
      end else if (index[0]) begin
        vdest = VDEST_UPPER;
      end else begin
        vdest = VDEST_LOWER;
      end
      piece_done = (point_records[entry][point] == 4'b1111)
                   & (m.head ? upper_ready[entry][point] : lower_ready[entry][point]);
      if ((vdest == VDEST_TILE_STORE) & piece_done) begin
        vdest = VDEST_TILE_DONE;
      end
    end

    // Span starts are multiples of four segments, so the low index bits count within the span
    always_comb begin
      plan_t p;
      p = '0;
      p.valid = record_valid[q] & match_fresh[q];
      p.entry = entry;
      p.span = m.span;
      p.dir = record.dir;
      p.side = record.side;
      p.partner = record.side ? span_value.p_port : span_value.q_port;
      p.index = index;
      p.head = m.head;
      p.second = other_pointer > {1'b0, index};
      p.ahead = {1'b0, index} >= other_pointer + 11'(LEAD_AHEAD);
      p.point = point;
      p.needs_slot = ~record.dir & ~own_slot_valid;
      if (discard_valid[q] & (discard_pic[q] == record.pic)) begin
        p.action = ACTION_DROP;
      end else if ((m.hit == 2'b00) | (active[entry] & ((m.span_hit == '0) | (own_pointer != {1'b0, index})))) begin
        p.action = ACTION_STRAY;
      end else if (~active[entry]) begin
        p.action = ACTION_HOLD;
      end else if (record.dir & ((m.head & head_tile) | (m.last & tail_tile))) begin
        p.action = tile_ok[entry][point] ? ACTION_TILE : ACTION_HOLD;
      end else begin
        p.action = ACTION_SIDE;
      end
      p.tile_slot = {m.head, record.side};
      p.tile_strip = record.side ? ~lower_valid : ~upper_valid;
      if (record.dir) begin
        p.group = {1'b0, record.pos_x[1:0]};
        p.address = record.pos_x[9:2];
        p.first_ok = m.column_free;
        p.credits = 3'd2;
        p.done_span = m.last_normal;
      end else begin
        p.group = 3'd4;
        p.address = {own_slot, index[5:0]};
        p.first_ok = window_ok & (own_slot_valid | allocate_ok[entry]);
        p.vdest = vdest;
        p.half_buffer = (vdest == VDEST_UPPER) | (vdest == VDEST_LOWER) ? index[1] ^ index[0] : m.head;
        case (vdest)
          VDEST_LOWER, VDEST_TILE_DONE: p.credits = 3'd4;
          VDEST_TOP_EDGE, VDEST_BOTTOM_EDGE: p.credits = 3'd2;
          default: p.credits = 3'd0;
        endcase
        p.lower = (vdest == VDEST_LOWER) | (vdest == VDEST_TILE_DONE);
        p.piece = (vdest == VDEST_TILE_STORE) | (vdest == VDEST_TILE_DONE);
        p.done_span = m.last_normal;
        p.done_point = vdest == VDEST_TILE_DONE;
        if (p.piece & ~tile_ok[entry][point]) begin
          p.first_ok = 1'b0;
          p.second = 1'b0;
          p.action = (p.action == ACTION_SIDE) ? ACTION_HOLD : p.action;
        end
      end
      plan_next[q] = p;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        plan[q].valid <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        plan[q] <= plan_next[q];
      end
    end
  end

  // Write registers in front of the bank groups
  logic [4:0] held_valid;
  logic [4:0] held_entry;
  logic [4:0][2:0] held_span;
  logic [4:0][9:0] held_segment;
  logic [4:0][7:0] held_address;

  // Crossing input reservations, bit k for the E0 register k cycles ahead
  // A region's right crossing pass may give its slot to an issued pass and go one cycle later when that slot
  // is free. Only passes that send no beat of their own may take it, since a region's quadrants leave together.
  logic [7:0] reserved;
  logic [7:0] flexible;
  logic slot_yield;
  logic [4:0] credits;

  // Classify the complete sides
  logic [3:0] ready;
  logic [3:0] hit_held;
  logic [3:0] want_pair;
  logic [3:0] want_write;
  logic [3:0] want_tile;
  logic [3:0] want_engine;
  logic [3:0] can_engine;
  logic [3:0] needs_slot;
  logic [3:0][4:0] port_group;
  logic [4:0] read_request;
  logic credit_ok2;
  logic credit_ok4;
  logic [1:0] rotate;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      plan_t p;
      plan_t partner;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [4:0] held_match;
      p = plan[q];
      partner = plan[p.partner];
      ready[q] = side_valid[q] & p.valid;
      needs_slot[q] = p.needs_slot;
      port_group[q] = 5'b00001 << p.group;
      for (int g = 0; g < 5; g++) begin
        held_match[g] = (held_entry[g] == p.entry) & (held_span[g] == p.span) & (held_segment[g] == p.index);
      end
      hit_held[q] = |(port_group[q] & held_valid & held_match);
      want_pair[q] = ready[q] & (p.action == ACTION_SIDE) & ~p.side & ~p.second & ~hit_held[q] & ~needs_slot[q]
                     & side_valid[p.partner] & partner.valid & (partner.action == ACTION_SIDE)
                     & (partner.entry == p.entry) & (partner.span == p.span) & (partner.index == p.index)
                     & partner.side;
      want_tile[q] = ready[q] & (p.action == ACTION_TILE);
    end
    read_request = 5'b00000;
    for (int q = 0; q < 4; q++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      plan_t p;
      /* verilator lint_on UNUSEDSIGNAL */
      p = plan[q];
      want_write[q] = ready[q] & (p.action == ACTION_SIDE) & ~p.second & ~hit_held[q] & p.first_ok
                      & ~(needs_slot[q] & ~allocate_ok[p.entry]) & ~want_pair[q] & ~(p.side & want_pair[p.partner]);
      want_engine[q] = ready[q] & (p.action == ACTION_SIDE) & (hit_held[q] | p.second) | want_pair[q];
      can_engine[q] = want_engine[q] & (~reserved[2] | (slot_yield & (p.lower | (p.credits == 3'd0))))
                      & ~(p.lower & (reserved[6] | reserved[7]))
                      & ((p.credits == 3'd4) ? credit_ok4 : ((p.credits == 3'd2) ? credit_ok2 : 1'b1));
      if (ready[q] & (p.action == ACTION_SIDE) & p.second & ~hit_held[q]) begin
        read_request = read_request | port_group[q];
      end
    end
  end

  // Crossing point that is ready for its tile crossing passes
  logic go_any;
  logic go_entry;
  logic go_point;
  logic can_go;

  always_comb begin
    go_any = 1'b0;
    go_entry = current;
    go_point = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      logic e;
      logic c;
      e = current ^ i[1];
      c = i[0];
      if (active[e] & pictures[e].points[c].valid & point_complete[e][c] & ~point_issued[e][c]
          & (point_settle[e][c] == 3'd0)) begin
        go_any = 1'b1;
        go_entry = e;
        go_point = c;
      end
    end
    can_go = go_any & ~reserved[2] & ~reserved[3] & credit_ok4;
  end

  // Grant the engine to one pass a cycle: a waiting tile crossing first, then ports in turn
  // Sides that were complete and not taken in the previous cycle go first. A port takes its next side two cycles
  // after the last at best, so a side taken one cycle late costs its stream nothing, while each further cycle
  // costs one.
  logic engine_grant;
  logic [1:0] engine_port;
  logic go_grant;
  logic [3:0] side_waited;
  logic [3:0] engine_candidates;

  always_comb begin
    engine_candidates = ((can_engine & side_waited) != 4'b0000) ? (can_engine & side_waited) : can_engine;
    engine_grant = 1'b0;
    engine_port = 2'd0;
    go_grant = can_go;
    for (int i = 3; i >= 0; i--) begin
      if (~can_go & engine_candidates[rotate + 2'(i)]) begin
        engine_grant = 1'b1;
        engine_port = rotate + 2'(i);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  plan_t winner;
  /* verilator lint_on UNUSEDSIGNAL */
  logic winner_read;
  logic winner_held;
  logic winner_pair;
  logic [4:0] read_now;
  logic [4:0] bypass_now;

  assign winner = plan[engine_port];
  assign winner_held = engine_grant & hit_held[engine_port];
  assign winner_read = engine_grant & ~hit_held[engine_port] & winner.second;
  assign winner_pair = engine_grant & want_pair[engine_port];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      read_now[g] = winner_read & port_group[engine_port][g];
      bypass_now[g] = winner_held & port_group[engine_port][g];
    end
  end

  // Macro pins: a read goes first, otherwise the write register drains
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      mem_enable[g] = read_now[g] | (held_valid[g] & ~bypass_now[g]);
      mem_write[g] = ~read_now[g] & held_valid[g] & ~bypass_now[g];
      mem_address[g] = read_now[g] ? winner.address : held_address[g];
    end
  end

  // Let a first side well ahead of its partner give way to another port's first side for the same group
  // A side far ahead gains nothing from its write, while a close pair's ports may carry other spans' second sides
  // and set the rate. Way is given only to a side that can go on now: one whose column is free, or whose
  // vertical slot is held or can be given, so that it is written, paired or taken from the write register.
  // Way given to a side that waits for another port would stop both for good.
  logic [3:0] first_ready;
  logic [3:0] give_way;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      first_ready[q] = side_valid[q] & plan[q].valid & (plan[q].action == ACTION_SIDE) & ~plan[q].second
                       & ~plan[q].ahead & plan[q].first_ok & ~(needs_slot[q] & ~allocate_ok[plan[q].entry]);
    end
    for (int q = 0; q < 4; q++) begin
      give_way[q] = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if ((r != q) & first_ready[r] & (plan[r].group == plan[q].group)) begin
          give_way[q] = plan[q].ahead;
        end
      end
    end
  end

  // Grant each group's write register to one first side, independently of the engine grant
  // A pending read request on the group counts as a read, so that the write register is free only when it drains.
  logic [3:0] write_grant;
  logic [4:0] held_free;

  always_comb begin
    logic group_grant;
    logic [1:0] group_port;
    write_grant = 4'b0000;
    for (int g = 0; g < 5; g++) begin
      held_free[g] = ~held_valid[g] | ~read_request[g];
      group_grant = 1'b0;
      group_port = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (want_write[rotate + 2'(i)] & ~give_way[rotate + 2'(i)] & port_group[rotate + 2'(i)][g]) begin
          group_grant = held_free[g];
          group_port = rotate + 2'(i);
        end
      end
      if (group_grant) begin
        write_grant[group_port] = 1'b1;
      end
    end
    allocated = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (write_grant[q] & needs_slot[q]) begin
        allocated = 1'b1;
      end
    end
  end

  // Load the tile crossing buffer with one crossing side a cycle
  logic tile_grant;
  logic [1:0] tile_port;

  always_comb begin
    tile_grant = 1'b0;
    tile_port = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (want_tile[rotate + 2'(i)]) begin
        tile_grant = 1'b1;
        tile_port = rotate + 2'(i);
      end
    end
  end

  // Take the sides that were served or dropped
  // A stray side waits in its assembler while its port's last stray event waits to enter the event queue,
  // because events cannot be refused.
  logic [3:0] stray;
  logic [3:0] stray_waiting;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      stray[q] = ready[q] & (plan[q].action == ACTION_STRAY) & ~stray_waiting[q];
      side_take[q] = (ready[q] & (plan[q].action == ACTION_DROP)) | stray[q]
                     | write_grant[q] | (tile_grant & (tile_port == 2'(q)))
                     | (engine_grant & (engine_port == 2'(q)));
    end
    if (winner_pair) begin
      side_take[winner.partner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= 2'd0;
    end else if (side_take != 4'b0000) begin
      rotate <= rotate + 2'd1;
    end
  end

  // Note the sides that were not taken
  always_ff @(posedge clk) begin
    if (rst) begin
      side_waited <= 4'b0000;
    end else begin
      side_waited <= side_valid & ~side_take;
    end
  end

  // Write registers
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      held_load[g] = 1'b0;
      held_port[g] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        if (write_grant[q] & (plan[q].group == 3'(g))) begin
          held_load[g] = 1'b1;
          held_port[g] = 2'(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 5'b00000;
    end else begin
      for (int g = 0; g < 5; g++) begin
        if (held_load[g]) begin
          held_valid[g] <= 1'b1;
        end else if (mem_write[g] | bypass_now[g]) begin
          held_valid[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) begin
      if (held_load[g]) begin
        held_entry[g] <= plan[held_port[g]].entry;
        held_span[g] <= plan[held_port[g]].span;
        held_segment[g] <= plan[held_port[g]].index;
        if (g == 4) begin
          held_address[g] <= {needs_slot[held_port[g]] ? allocate_slot : plan[held_port[g]].address[7:6],
                              plan[held_port[g]].address[5:0]};
        end else begin
          held_address[g] <= plan[held_port[g]].address;
        end
      end
    end
  end

  assign held_group = winner.group;

  // Issue the pass
  tag_t issue_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  picture_t winner_picture;
  /* verilator lint_on UNUSEDSIGNAL */

  assign winner_picture = pictures[winner.entry];

  always_comb begin
    issue_tag = '0;
    issue_tag.pic = side_record[engine_port].pic;
    issue_tag.x = side_record[engine_port].pos_x;
    issue_tag.y = side_record[engine_port].pos_y;
    issue_tag.cb_qp_offset = winner_picture.cb_qp_offset;
    issue_tag.cr_qp_offset = winner_picture.cr_qp_offset;
    issue_tag.vdest = winner.vdest;
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < MAX_SPANS; k++) begin
        if ((winner.entry == 1'(e)) & (winner.span == 3'(k))) begin
          issue_tag.slot = slot[e][k];
        end
      end
    end
    issue_tag.half_buffer = winner.half_buffer;
    issue_tag.tile_buffer = winner.point;
    issue_tag.xing_block = winner.piece & winner_picture.tile_block;
    issue_tag.xing_tile = winner.piece;
    issue_tag.done0 = '{valid: winner.done_span, kind: {1'b0, winner.dir}, pic: side_record[engine_port].pic,
                        x: {7'd0, winner.span}, y: 10'd0};
    issue_tag.done1 = '{valid: winner.done_point, kind: EVENT_PICTURE, pic: side_record[engine_port].pic,
                        x: {9'd0, winner.point}, y: 10'd0};
  end

  pass_register u_pass_register (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(engine_grant),
    .issue_kind(winner.dir ? PASS_H : PASS_V),
    .issue_tile_block(winner_picture.tile_block),
    .issue_from_memory(winner_read),
    .issue_arrived_q(winner.side),
    .issue_group(winner.group),
    .issue_arrived_record(side_record[engine_port]),
    .issue_arrived_strip(side_strip[engine_port]),
    .issue_other_record(winner_pair ? side_record[winner.partner] : held_record),
    .issue_other_strip(winner_pair ? side_strip[winner.partner] : held_strip),
    .issue_tag(issue_tag),
    .read_group(read_group),
    .read_strip(read_strip),
    .read_record(read_record),
    .e0(e0)
  );

  // Reservations and credits
  logic [7:0] reserve_new;
  logic [7:0] flexible_new;
  logic [7:0] reserve_moved;
  logic slip;
  logic [2:0] credit_use;

  always_comb begin
    reserve_new = 8'd0;
    flexible_new = 8'd0;
    credit_use = 3'd0;
    if (engine_grant) begin
      credit_use = winner.credits;
      if (winner.lower) begin
        reserve_new[6] = 1'b1;
        reserve_new[7] = 1'b1;
        flexible_new[7] = 1'b1;
      end
    end
    if (go_grant) begin
      credit_use = 3'd4;
      reserve_new[2] = 1'b1;
      reserve_new[3] = 1'b1;
    end
  end

  // Move a right crossing pass one slot later when an issued pass takes its slot
  assign slip = engine_grant & flexible[2];

  always_comb begin
    reserve_moved = reserved;
    if (slip) begin
      reserve_moved[2] = 1'b0;
      reserve_moved[3] = 1'b1;
    end
  end

  // Keep the credit checks of the next cycle in flags, one for each possible use and each count returned then
  // The packer returns a beat's credit a cycle after the port takes it, and the flags use that count in the cycle
  // it arrives rather than a cycle later. A lower pass takes four credits at once, and in the vertical-only
  // windows it waited for the fourth in about 25 cycles of each window when the flags saw returns a cycle late.
  logic [2:0][4:0] credits_after;
  logic [2:0][2:0] after_ok2;
  logic [2:0][2:0] after_ok4;
  logic [2:0] ok2_by_return;
  logic [2:0] ok4_by_return;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      credits_after[u] = credits + {3'b0, credit_return} - 5'(2 * u);
      for (int r = 0; r < 3; r++) begin
        after_ok2[u][r] = (credits + {3'b0, credit_return} + 5'(r)) >= 5'(2 * u + 2);
        after_ok4[u][r] = (credits + {3'b0, credit_return} + 5'(r)) >= 5'(2 * u + 4);
      end
    end
  end

  assign credit_ok2 = ok2_by_return[credit_return];
  assign credit_ok4 = ok4_by_return[credit_return];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 8'd0;
      flexible <= 8'd0;
      slot_yield <= 1'b0;
      credits <= CREDITS_FULL;
      ok2_by_return <= 3'b111;
      ok4_by_return <= 3'b111;
    end else begin
      reserved <= (reserve_moved | reserve_new) >> 1;
      flexible <= ((flexible & ~{5'd0, slip, 2'd0}) | flexible_new) >> 1;
      slot_yield <= flexible[3] & ~reserved[4];
      case (credit_use)
        3'd4: begin
          credits <= credits_after[2];
          ok2_by_return <= after_ok2[2];
          ok4_by_return <= after_ok4[2];
        end
        3'd2: begin
          credits <= credits_after[1];
          ok2_by_return <= after_ok2[1];
          ok4_by_return <= after_ok4[1];
        end
        default: begin
          credits <= credits_after[0];
          ok2_by_return <= after_ok2[0];
          ok4_by_return <= after_ok4[0];
        end
      endcase
    end
  end


  // Tile crossing interface
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t tile_plan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tile_plan = plan[tile_port];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_load_valid <= 1'b0;
      tile_go_valid <= 1'b0;
    end else begin
      tile_load_valid <= tile_grant;
      tile_go_valid <= go_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_grant) begin
      tile_load_buffer <= tile_plan.point;
      tile_load_slot <= tile_plan.tile_slot;
      tile_load_record <= side_record[tile_port];
      tile_load_strip_valid <= tile_plan.tile_strip;
      tile_load_strip <= side_strip[tile_port];
    end
  end

  always_ff @(posedge clk) begin
    if (go_grant) begin
      tile_go_buffer <= go_point;
      tile_go_tag <= '0;
      tile_go_tag.pic <= pictures[go_entry].pic;
      tile_go_tag.x <= pictures[go_entry].points[go_point].x;
      tile_go_tag.y <= pictures[go_entry].points[go_point].y;
      tile_go_tag.cb_qp_offset <= pictures[go_entry].cb_qp_offset;
      tile_go_tag.cr_qp_offset <= pictures[go_entry].cr_qp_offset;
      tile_go_tag.tile_buffer <= go_point;
      tile_go_tag.xing_block <= pictures[go_entry].tile_block;
      tile_go_tag.xing_tile <= 1'b1;
      tile_go_tag.done1 <= '{valid: 1'b1, kind: EVENT_PICTURE, pic: pictures[go_entry].pic,
                             x: {9'd0, go_point}, y: 10'd0};
    end
  end

  // Span pointers, slots and crossing pieces
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (~active[e]) begin
        for (int k = 0; k < MAX_SPANS; k++) begin
          pointer_p[e][k] <= {1'b0, pictures[e].spans[k].start};
          pointer_q[e][k] <= {1'b0, pictures[e].spans[k].start};
          slot_valid[e][k] <= 1'b0;
        end
        for (int c = 0; c < MAX_POINTS; c++) begin
          point_records[e][c] <= 4'b0000;
          upper_stored[e][c] <= 1'b0;
          lower_stored[e][c] <= 1'b0;
          point_issued[e][c] <= 1'b0;
          point_settle[e][c] <= 3'd0;
        end
      end else begin
        for (int c = 0; c < MAX_POINTS; c++) begin
          if (point_settle[e][c] != 3'd0) begin
            point_settle[e][c] <= point_settle[e][c] - 3'd1;
          end
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      plan_t p;
      /* verilator lint_on UNUSEDSIGNAL */
      p = plan[q];
      if (side_take[q] & ((p.action == ACTION_SIDE) | (p.action == ACTION_TILE))) begin
        if (p.side) begin
          pointer_q[p.entry][p.span] <= {1'b0, p.index} + 11'd1;
        end else begin
          pointer_p[p.entry][p.span] <= {1'b0, p.index} + 11'd1;
        end
      end
      if (write_grant[q] & needs_slot[q]) begin
        slot_valid[p.entry][p.span] <= 1'b1;
        slot[p.entry][p.span] <= allocate_slot;
      end
    end
    if (tile_grant) begin
      point_records[tile_plan.entry][tile_plan.point][tile_plan.tile_slot] <= 1'b1;
    end
    if (engine_grant & winner.piece) begin
      if (winner.head) begin
        lower_stored[winner.entry][winner.point] <= 1'b1;
      end else begin
        upper_stored[winner.entry][winner.point] <= 1'b1;
      end
      // Let the tile go follow six cycles after a stored half issues, when its result is in the tile buffer
      if (winner.vdest == VDEST_TILE_DONE) begin
        point_issued[winner.entry][winner.point] <= 1'b1;
      end else begin
        point_settle[winner.entry][winner.point] <= 3'd5;
      end
    end
    if (go_grant) begin
      point_issued[go_entry][go_point] <= 1'b1;
    end
  end

  // Write-back acknowledgements
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (~active[e]) begin
        span_acked[e] <= '0;
        point_acked[e] <= '0;
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < 2; e++) begin
        if (ack_valid[i] & ack_tag[i].valid & active[e] & (ack_tag[i].pic == pictures[e].pic)) begin
          if (ack_tag[i].kind == EVENT_PICTURE) begin
            point_acked[e][ack_tag[i].x[0]] <= 1'b1;
          end else begin
            span_acked[e][ack_tag[i].x[2:0]] <= span_acked[e][ack_tag[i].x[2:0]] + 2'd1;
          end
        end
      end
    end
  end

  // Spans done once their own write-back and that of their crossing regions is accepted
  logic [1:0][MAX_SPANS-1:0] span_done;
  logic [1:0] picture_done;
  logic [1:0] single_region;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      picture_done[e] = active[e] & ~picture_reported[e];
      single_region[e] = 1'b1;
      for (int k = 0; k < MAX_SPANS; k++) begin
        /* verilator lint_off UNUSEDSIGNAL */
        span_t sp;
        /* verilator lint_on UNUSEDSIGNAL */
        logic head_point_needed;
        logic [1:0] units;
        logic tail_point_needed;
        sp = pictures[e].spans[k];
        head_point_needed = sp.dir ? sp.head_cross : ~sp.head_edge;
        units = (~sp.dir & sp.tail_edge & ~(({1'b0, sp.start} + 11'd2 == sp.stop) & ~sp.head_edge)) ? 2'd2 : 2'd1;
        tail_point_needed = sp.dir ? sp.tail_cross : ~sp.tail_edge;
        span_done[e][k] = active[e] & sp.valid & ~span_reported[e][k] & (span_acked[e][k] == units)
                          & (~head_point_needed | point_acked[e][sp.head_point])
                          & (~tail_point_needed | point_acked[e][sp.tail_point]);
        if (sp.valid & ~span_reported[e][k]) begin
          picture_done[e] = 1'b0;
        end
        if (sp.valid) begin
          single_region[e] = 1'b0;
        end
      end
    end
  end

  // Pick one finished span, the current picture's first
  logic span_event;
  logic span_event_entry;
  logic [2:0] span_event_span;

  always_comb begin
    span_event = 1'b0;
    span_event_entry = current;
    span_event_span = 3'd0;
    for (int i = 2 * MAX_SPANS - 1; i >= 0; i--) begin
      if (span_done[current ^ 1'(i / MAX_SPANS)][i % MAX_SPANS]) begin
        span_event = 1'b1;
        span_event_entry = current ^ 1'(i / MAX_SPANS);
        span_event_span = 3'(i % MAX_SPANS);
      end
    end
  end

  // Event queue
  // The queue takes a token from each of four lanes a cycle (the configuration table's errors, the ports'
  // format and stray events, one span, one picture) while four places are free, so every lane has a turn at
  // least every fourth cycle, and the head token's event leaves, one a cycle. An event that cannot enter waits
  // at its source. The ports take turns for their lane and send their own events in the order made, and at
  // most eight wait at a port (seven format events and a stray), so a port's event enters within 31 turns and
  // 129 cycles of its beat reaching the assembler (two register stages, three cycles for the queue to drain to
  // its threshold, 31 turns of up to four cycles). No other source waits as long. An event can therefore leave
  // after events made up to 129 cycles later. A picture's done event is made only once its span events have
  // left, and retires the entry then, so no entry is freed under a waiting span token; a dropped entry is not
  // taken again while its span tokens wait.
  localparam int EVENT_DEPTH = 16;
  localparam logic [1:0] TOKEN_PORT = 2'd0;
  localparam logic [1:0] TOKEN_CONFIG = 2'd1;
  localparam logic [1:0] TOKEN_SPAN = 2'd2;
  localparam logic [1:0] TOKEN_PICTURE = 2'd3;

  typedef struct packed {
    logic [1:0] source;
    logic [6:0] value;
  } event_token_t;

  event_token_t [EVENT_DEPTH-1:0] event_tokens;
  logic [3:0] event_head;
  logic [3:0] event_tail;
  logic [4:0] event_count;
  logic event_room;
  event_token_t [3:0] lane_token;
  logic [3:0] lane_push;
  logic [3:0][1:0] lane_rank;
  logic [2:0] push_count;
  logic [3:0][2:0] format_count;
  logic [3:0][3:0] stray_pic;
  logic [3:0][2:0] stray_ahead;
  logic [2:0] config_count;
  logic [1:0] port_turn;
  logic [1:0] event_port;
  logic port_event;
  logic [1:0][2:0] span_tokens;
  logic picture_event;
  logic picture_event_entry;
  logic [1:0][MAX_SPANS-1:0] span_sent;
  logic [3:0] format_sent;
  logic [3:0] stray_sent;

  // Gather the events that enter this cycle
  always_comb begin
    event_room = event_count <= 5'(EVENT_DEPTH - 4);

    picture_event = 1'b0;
    picture_event_entry = current;
    if (picture_done[current] & (span_tokens[current] == 3'd0)) begin
      picture_event = event_room;
    end else if (picture_done[~current] & single_region[~current]) begin
      picture_event = event_room;
      picture_event_entry = ~current;
    end

    // Take the ports in turn, from the one after the last served
    port_event = 1'b0;
    event_port = port_turn;
    for (int i = 3; i >= 0; i--) begin
      if ((format_count[port_turn + 2'(i)] != 3'd0) | stray_waiting[port_turn + 2'(i)]) begin
        port_event = event_room;
        event_port = port_turn + 2'(i);
      end
    end
    // Send a port's stray event after the format events made before it
    format_sent = 4'b0000;
    stray_sent = 4'b0000;
    if (stray_waiting[event_port] & (stray_ahead[event_port] == 3'd0)) begin
      stray_sent[event_port] = port_event;
    end else begin
      format_sent[event_port] = port_event;
    end

    lane_push[0] = event_room & (config_count != 3'd0);
    lane_token[0] = '{source: TOKEN_CONFIG, value: 7'd0};
    lane_push[1] = port_event;
    lane_token[1] = '{source: TOKEN_PORT,
                      value: {stray_sent[event_port], event_port, stray_pic[event_port]}};
    lane_push[2] = event_room & span_event;
    lane_token[2] = '{source: TOKEN_SPAN, value: {3'd0, span_event_entry, span_event_span}};
    lane_push[3] = picture_event;
    lane_token[3] = '{source: TOKEN_PICTURE, value: {3'd0, pictures[picture_event_entry].pic}};

    push_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      lane_rank[l] = push_count[1:0];
      push_count = push_count + {2'b0, lane_push[l]};
    end

    span_sent = '0;
    span_sent[span_event_entry][span_event_span] = lane_push[2];
    retire = 2'b00;
    retire[picture_event_entry] = picture_event;
  end

  // Read the head token's event
  event_token_t head;
  logic event_valid;
  logic [1:0] event_kind;
  logic [3:0] event_code;
  logic [3:0] event_pic;
  logic [9:0] event_x;
  logic [9:0] event_y;
  logic [1:0] span_left;
  /* verilator lint_off UNUSEDSIGNAL */
  span_t head_span;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    head = event_tokens[event_head];
    event_valid = event_count != 5'd0;
    event_kind = EVENT_ERROR;
    event_code = 4'd0;
    event_pic = 4'd0;
    event_x = 10'd0;
    event_y = 10'd0;
    config_error_take = 1'b0;
    span_left = 2'b00;
    head_span = pictures[head.value[3]].spans[head.value[2:0]];
    case (head.source)
      TOKEN_PORT: begin
        event_x = {8'd0, head.value[5:4]};
        if (head.value[6]) begin
          event_code = ERROR_STRAY;
          event_pic = head.value[3:0];
        end else begin
          event_code = ERROR_FORMAT;
        end
      end
      TOKEN_CONFIG: begin
        event_code = config_error_code;
        event_pic = config_error_pic;
        event_x = {8'd0, config_error_port};
        config_error_take = event_valid;
      end
      TOKEN_SPAN: begin
        event_kind = head_span.dir ? EVENT_HSPAN : EVENT_VSPAN;
        event_pic = pictures[head.value[3]].pic;
        event_x = head_span.dir ? head_span.start : head_span.pos;
        event_y = head_span.dir ? head_span.pos : head_span.start;
        span_left[head.value[3]] = event_valid;
      end
      default: begin
        event_kind = EVENT_PICTURE;
        event_pic = head.value[3:0];
      end
    endcase
  end

  // Queue the tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      event_head <= 4'd0;
      event_tail <= 4'd0;
      event_count <= 5'd0;
      port_turn <= 2'd0;
    end else begin
      event_head <= event_head + {3'd0, event_valid};
      event_tail <= event_tail + {1'd0, push_count};
      event_count <= event_count + {2'd0, push_count} - {4'd0, event_valid};
      if (port_event) begin
        port_turn <= event_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_push[l]) begin
        event_tokens[event_tail + {2'd0, lane_rank[l]}] <= lane_token[l];
      end
    end
  end

  // Count the events that wait at their sources
  always_ff @(posedge clk) begin
    if (rst) begin
      format_count <= '0;
      stray_waiting <= 4'b0000;
      stray_ahead <= '0;
      config_count <= 3'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        format_count[q] <= format_count[q] + {2'd0, format_error[q]} - {2'd0, format_sent[q]};
        stray_waiting[q] <= (stray_waiting[q] & ~stray_sent[q]) | stray[q];
        if (stray[q]) begin
          stray_ahead[q] <= format_count[q] + {2'd0, format_error[q]} - {2'd0, format_sent[q]};
        end else if (format_sent[q] & stray_waiting[q]) begin
          stray_ahead[q] <= stray_ahead[q] - 3'd1;
        end
      end
      config_count <= config_count + {2'd0, config_error_made} - {2'd0, lane_push[0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (stray[q]) begin
        stray_pic[q] <= side_record[q].pic;
      end
    end
  end

  // Count the span tokens of each entry
  always_ff @(posedge clk) begin
    if (rst) begin
      span_tokens <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        span_tokens[e] <= span_tokens[e] + {2'd0, lane_push[2] & (span_event_entry == 1'(e))} - {2'd0, span_left[e]};
      end
    end
  end

  assign entry_busy[0] = span_tokens[0] != 3'd0;
  assign entry_busy[1] = span_tokens[1] != 3'd0;

  // Hold a port from four queued format events
  // Events have no back-pressure, so a port's ready closes once four of its format events wait. Ready is registered,
  // so its pin register and skid buffer can still bring two bad beats and its error register one more, and the
  // count reaches at most seven.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      port_hold[q] = format_count[q][2];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (~active[e]) begin
        span_reported[e] <= '0;
        picture_reported[e] <= 1'b0;
      end else begin
        span_reported[e] <= span_reported[e] | span_sent[e];
        picture_reported[e] <= picture_reported[e] | retire[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= port_open & event_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_kind <= event_kind;
    done_code <= (event_kind == EVENT_ERROR) ? event_code : 4'd0;
    done_pic <= event_pic;
    done_x <= event_x;
    done_y <= event_y;
  end

  // Check the pipeline rules
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(e0.valid & reserved[0]))
        else $error("engine input register valid in a cycle reserved for a crossing pass");
      assert (slot_yield == (flexible[2] & ~reserved[3]))
        else $error("slot yield flag disagrees with the reservations");
      assert (~(slip & ~winner.lower & (winner.credits != 3'd0)))
        else $error("a pass with write-back beats took a right crossing pass's slot");
      assert ((flexible & ~reserved) == 8'd0)
        else $error("flexible crossing pass without a reservation");
      assert ({2'b0, credit_use} <= credits + {3'b0, credit_return})
        else $error("write-back credits overdrawn");
      assert (credits - {2'b0, credit_use} + {3'b0, credit_return} <= CREDITS_FULL)
        else $error("more write-back credits returned than issued");
      for (int g = 0; g < 5; g++) begin
        assert (~(read_now[g] & held_valid[g] & (held_address[g] == winner.address)))
          else $error("read of group %0d before its write landed", g);
      end
      for (int q = 0; q < 4; q++) begin
        assert (~(format_error[q] & ~format_sent[q] & (format_count[q] == 3'd7)))
          else $error("format event count of port %0d overflows", q);
      end
      assert ({1'b0, event_count} + {3'd0, push_count} <= 6'(EVENT_DEPTH) + {5'd0, event_valid})
        else $error("event queue overflows");
      assert (~(event_valid & (head.source == TOKEN_CONFIG) & ~config_error_valid))
        else $error("configuration error token without its error");
      assert (~(config_error_made & (config_count == 3'd7)))
        else $error("configuration error count overflows");
      for (int e = 0; e < 2; e++) begin
        assert (~(retire[e] & (span_tokens[e] != 3'd0)))
          else $error("picture %0d retired while its span events wait", e);
      end
    end
  end

  // Shadow occupancy of every memory word: a stored side is written once and read once
  // synthesis translate_off
  logic [4:0][255:0] occupied;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      for (int g = 0; g < 5; g++) begin
        if (mem_enable[g] & mem_write[g]) begin
          assert (~occupied[g][mem_address[g]])
            else $error("write over an unread side, group %0d address %0d", g, mem_address[g]);
          occupied[g][mem_address[g]] <= 1'b1;
        end
        if (mem_enable[g] & ~mem_write[g]) begin
          assert (occupied[g][mem_address[g]])
            else $error("read of an empty word, group %0d address %0d", g, mem_address[g]);
          occupied[g][mem_address[g]] <= 1'b0;
        end
      end
    end
  end
  // synthesis translate_on

endmodule
