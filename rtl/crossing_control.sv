// Crossing pass control

module crossing_control
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  engine_out_t result,
  input  logic        tile_load_valid,
  input  logic        tile_load_buffer,
  input  logic [1:0]  tile_load_slot,
  // The record's zero bits are rebuilt, not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t     tile_load_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tile_load_strip_valid,
  input  strip_t      tile_load_strip,
  input  logic        tile_go_valid,
  input  logic        tile_go_buffer,
  input  tag_t        tile_go_tag,
  input  logic        e0_valid,
  output engine_in_t  xing_in
);

  localparam int RECORD_BITS = $bits(record_t) - 5;

  // Record of a crossing segment inside a vertical span
  function automatic record_t interior_record(xrec_t source, logic side, logic [3:0] pic, logic [9:0] pos_x, logic [9:0] pos_y);
    record_t value;
    value = '0;
    value.pic = pic;
    value.dir = 1'b1;
    value.side = side;
    value.pos_x = pos_x;
    value.pos_y = pos_y;
    value.bypass = source.bypass;
    value.qp_y = source.qp_y;
    value.beta_offset_div2 = source.beta_offset_div2;
    value.tc_offset_div2 = source.tc_offset_div2;
    value.deblock_disabled = source.deblock_disabled;
    value.cross_ok = source.xcross_ok;
    value.xbs = source.xbs;
    value.xcross_ok = source.xcross_ok;
    return value;
  endfunction

  // Tag of a crossing pass; the region's done tags ride on its right pass, whose beats leave last
  function automatic tag_t crossing_tag(tag_t base, logic right, logic tile, logic [9:0] y);
    tag_t value;
    value = base;
    value.xing_right = right;
    value.xing_tile = tile;
    value.y = y;
    if (!right) begin
      value.done0 = '0;
      value.done1 = '0;
    end
    return value;
  endfunction

  // Decode the vertical result
  logic vertical;
  logic upper_write;
  logic lower_pass;
  logic tile_store;
  logic tile_done;
  logic forward_lower;

  assign vertical = result.valid && result.kind == PASS_V;
  assign upper_write = vertical && result.tag.vdest == VDEST_UPPER;
  assign lower_pass = vertical && result.tag.vdest == VDEST_LOWER;
  assign tile_store = vertical && result.tag.vdest == VDEST_TILE_STORE;
  assign tile_done = vertical && result.tag.vdest == VDEST_TILE_DONE;
  assign forward_lower = result.tag.half_buffer;

  // Transpose the forwarded half both ways
  strip_t forward_upper_left;
  strip_t forward_upper_right;
  strip_t forward_lower_left;
  strip_t forward_lower_right;

  transpose_half #(
    .LOWER(1'b0)
  ) u_forward_upper (
    .rows_p(result.p_strip),
    .rows_q(result.q_strip),
    .left(forward_upper_left),
    .right(forward_upper_right)
  );

  transpose_half #(
    .LOWER(1'b1)
  ) u_forward_lower (
    .rows_p(result.p_strip),
    .rows_q(result.q_strip),
    .left(forward_lower_left),
    .right(forward_lower_right)
  );

  // Slot half-buffers, upper halves of interior regions
  strip_t slot_left [4][2];
  strip_t slot_right [4][2];
  xrec_t slot_xrec_p [4][2];
  xrec_t slot_xrec_q [4][2];
  logic [1:0] slot_pending [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic write;
      logic read;

      assign write = upper_write && result.tag.slot == 2'(slot) && result.tag.half_buffer == 1'(half);
      assign read = lower_pass && result.tag.slot == 2'(slot) && result.tag.half_buffer == 1'(half);

      transpose_buffer #(
        .LOWER(1'b0)
      ) u_buffer (
        .clk(clk),
        .scan_en(scan_en),
        .rows_write(write),
        .rows_p(result.p_strip),
        .rows_q(result.q_strip),
        .left_write(1'b0),
        .right_write(1'b0),
        .strip('0),
        .left(slot_left[slot][half]),
        .right(slot_right[slot][half])
      );

      // Keep the upper segment's crossing fields
      always_ff @(posedge clk) begin
        if (write) begin
          slot_xrec_p[slot][half] <= result.tag.xrec_p;
          slot_xrec_q[slot][half] <= result.tag.xrec_q;
        end
      end

      // Hold the half until its lower pass has read it
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_pending[slot][half] <= 1'b0;
        end else if (write) begin
          slot_pending[slot][half] <= 1'b1;
        end else if (read) begin
          slot_pending[slot][half] <= 1'b0;
        end
      end

      // Check that no write lands on a half with crossing passes pending
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(write && slot_pending[slot][half]))
            else $error("slot %0d half %0d written while its crossing passes are pending", slot, half);
          assert (!(read && !slot_pending[slot][half]))
            else $error("slot %0d half %0d read by a lower pass before its upper pass", slot, half);
        end
      end
    end
  end

  // Tile crossing buffers, both halves and four records each
  strip_t tile_left [2][2];
  strip_t tile_right [2][2];
  record_t tile_record [2][4];
  logic [1:0] tile_filled [2][2];
  logic [3:0] record_loaded [2];
  logic tile_read [2];

  // Delay a tile go by a cycle for its right pass
  logic go_pending;
  logic go_buffer;
  tag_t go_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_pending <= 1'b0;
    end else begin
      go_pending <= tile_go_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_go_valid) begin
      go_buffer <= tile_go_buffer;
      go_tag <= tile_go_tag;
    end
  end

  for (genvar tile = 0; tile < 2; tile++) begin : g_tile
    logic load;
    logic strip_load;
    logic [1:0] rows_write;
    logic [1:0] left_write;
    logic [1:0] right_write;

    assign load = tile_load_valid && tile_load_buffer == 1'(tile);
    assign strip_load = load && tile_load_strip_valid;
    assign tile_read[tile] = (tile_done && result.tag.tile_buffer == 1'(tile)) || (go_pending && go_buffer == 1'(tile));

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign rows_write[half] = tile_store && result.tag.tile_buffer == 1'(tile) && result.tag.half_buffer == 1'(half);
      assign left_write[half] = strip_load && tile_load_slot == {1'b0, 1'(half)};
      assign right_write[half] = strip_load && tile_load_slot == {1'b1, 1'(half)};

      transpose_buffer #(
        .LOWER(1'(half))
      ) u_buffer (
        .clk(clk),
        .scan_en(scan_en),
        .rows_write(rows_write[half]),
        .rows_p(result.p_strip),
        .rows_q(result.q_strip),
        .left_write(left_write[half]),
        .right_write(right_write[half]),
        .strip(tile_load_strip),
        .left(tile_left[tile][half]),
        .right(tile_right[tile][half])
      );

      // Track filled columns until the crossing has read them
      always_ff @(posedge clk) begin
        if (rst || tile_read[tile]) begin
          tile_filled[tile][half] <= 2'b00;
        end else begin
          tile_filled[tile][half] <= tile_filled[tile][half] | {right_write[half] | rows_write[half], left_write[half] | rows_write[half]};
        end
      end

      // Check that no write lands on columns with a crossing pending
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!((rows_write[half] || left_write[half]) && tile_filled[tile][half][0]))
            else $error("tile buffer %0d half %0d left columns written twice", tile, half);
          assert (!((rows_write[half] || right_write[half]) && tile_filled[tile][half][1]))
            else $error("tile buffer %0d half %0d right columns written twice", tile, half);
        end
      end
    end

    // Records: 0 left P, 1 left Q, 2 right P, 3 right Q
    for (genvar slot = 0; slot < 4; slot++) begin : g_record
      logic write;
      logic record_clk;
      logic [RECORD_BITS-1:0] stored;

      assign write = load && tile_load_slot == 2'(slot);

      clock_gate u_gate_record (
        .clk(clk),
        .enable(write),
        .scan_en(scan_en),
        .gated_clk(record_clk)
      );

      always_ff @(posedge record_clk) begin
        stored <= tile_load_record[RECORD_BITS-1:0];
      end

      assign tile_record[tile][slot] = {5'd0, stored};

      always_ff @(posedge clk) begin
        if (rst || tile_read[tile]) begin
          record_loaded[tile][slot] <= 1'b0;
        end else if (write) begin
          record_loaded[tile][slot] <= 1'b1;
        end
      end
    end

    // Check that a tile crossing finds its other half and its records
    always_ff @(posedge clk) begin
      if (!rst) begin
        if (tile_done && result.tag.tile_buffer == 1'(tile)) begin
          assert (tile_filled[tile][!forward_lower] == 2'b11 && tile_filled[tile][forward_lower] == 2'b00)
            else $error("tile buffer %0d completed by a vertical pass without exactly its other half", tile);
          assert (record_loaded[tile] == 4'hf)
            else $error("tile buffer %0d completed before its four records", tile);
        end
        if (tile_go_valid && tile_go_buffer == 1'(tile)) begin
          assert (tile_filled[tile][0] == 2'b11 && tile_filled[tile][1] == 2'b11 && record_loaded[tile] == 4'hf)
            else $error("tile buffer %0d started before it was complete", tile);
        end
      end
    end
  end

  // Select the stored half of the completing region
  strip_t slot_left_selected;
  strip_t slot_right_selected;
  xrec_t xrec_p_selected;
  xrec_t xrec_q_selected;
  logic done_buffer;

  assign slot_left_selected = slot_left[result.tag.slot][result.tag.half_buffer];
  assign slot_right_selected = slot_right[result.tag.slot][result.tag.half_buffer];
  assign xrec_p_selected = slot_xrec_p[result.tag.slot][result.tag.half_buffer];
  assign xrec_q_selected = slot_xrec_q[result.tag.slot][result.tag.half_buffer];
  assign done_buffer = result.tag.tile_buffer;

  // Build the left pass straight from the result register
  engine_in_t left_pass;
  engine_in_t right_pass;
  logic [9:0] region_y;

  assign region_y = (tile_done && !forward_lower) ? result.tag.y + 10'd1 : result.tag.y;

  always_comb begin
    left_pass = '0;
    left_pass.valid = lower_pass || tile_done;
    left_pass.kind = PASS_XING;
    left_pass.xing_interior = lower_pass;
    left_pass.tile_block = tile_done && result.tag.xing_block;
    left_pass.chroma_en = tile_done || region_y[1:0] == 2'd0;
    left_pass.tag = crossing_tag(result.tag, 1'b0, tile_done, region_y);
    if (lower_pass) begin
      left_pass.p_strip = slot_left_selected;
      left_pass.q_strip = forward_lower_left;
      left_pass.p_rec = interior_record(xrec_p_selected, 1'b0, result.tag.pic, result.tag.x - 10'd1, region_y);
      left_pass.q_rec = interior_record(result.tag.xrec_p, 1'b1, result.tag.pic, result.tag.x - 10'd1, region_y);
    end else begin
      left_pass.p_strip = forward_lower ? tile_left[done_buffer][0] : forward_upper_left;
      left_pass.q_strip = forward_lower ? forward_lower_left : tile_left[done_buffer][1];
      left_pass.p_rec = tile_record[done_buffer][0];
      left_pass.q_rec = tile_record[done_buffer][1];
    end
  end

  // Build the right pass for the crossing register
  always_comb begin
    right_pass = left_pass;
    right_pass.tag = crossing_tag(result.tag, 1'b1, tile_done, region_y);
    if (lower_pass) begin
      right_pass.p_strip = slot_right_selected;
      right_pass.q_strip = forward_lower_right;
      right_pass.p_rec = interior_record(xrec_q_selected, 1'b0, result.tag.pic, result.tag.x, region_y);
      right_pass.q_rec = interior_record(result.tag.xrec_q, 1'b1, result.tag.pic, result.tag.x, region_y);
    end else begin
      right_pass.p_strip = forward_lower ? tile_right[done_buffer][0] : forward_upper_right;
      right_pass.q_strip = forward_lower ? forward_lower_right : tile_right[done_buffer][1];
      right_pass.p_rec = tile_record[done_buffer][2];
      right_pass.q_rec = tile_record[done_buffer][3];
    end
  end

  // Build the passes of a tile go from the stored halves
  engine_in_t go_left_pass;
  engine_in_t go_right_pass;

  always_comb begin
    go_left_pass = '0;
    go_left_pass.valid = 1'b1;
    go_left_pass.kind = PASS_XING;
    go_left_pass.tile_block = tile_go_tag.xing_block;
    go_left_pass.chroma_en = 1'b1;
    go_left_pass.tag = crossing_tag(tile_go_tag, 1'b0, 1'b1, tile_go_tag.y);
    go_left_pass.p_strip = tile_left[tile_go_buffer][0];
    go_left_pass.q_strip = tile_left[tile_go_buffer][1];
    go_left_pass.p_rec = tile_record[tile_go_buffer][0];
    go_left_pass.q_rec = tile_record[tile_go_buffer][1];
  end

  always_comb begin
    go_right_pass = '0;
    go_right_pass.valid = 1'b1;
    go_right_pass.kind = PASS_XING;
    go_right_pass.tile_block = go_tag.xing_block;
    go_right_pass.chroma_en = 1'b1;
    go_right_pass.tag = crossing_tag(go_tag, 1'b1, 1'b1, go_tag.y);
    go_right_pass.p_strip = tile_right[go_buffer][0];
    go_right_pass.q_strip = tile_right[go_buffer][1];
    go_right_pass.p_rec = tile_record[go_buffer][2];
    go_right_pass.q_rec = tile_record[go_buffer][3];
  end

  // Crossing register: the right pass of a region, or either pass of a tile go
  logic load_right;
  logic crossing_enable;
  logic crossing_clk;
  logic crossing_valid;
  engine_in_t crossing_next;
  engine_in_t crossing;

  assign load_right = lower_pass || tile_done;
  assign crossing_enable = load_right || tile_go_valid || go_pending;

  always_comb begin
    if (load_right) begin
      crossing_next = right_pass;
    end else if (tile_go_valid) begin
      crossing_next = go_left_pass;
    end else begin
      crossing_next = go_right_pass;
    end
  end

  clock_gate u_gate_crossing (
    .clk(clk),
    .enable(crossing_enable),
    .scan_en(scan_en),
    .gated_clk(crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    crossing <= crossing_next;
  end

  // Hold a region's right pass for one cycle when the tracker has given its slot to the E0 register
  logic crossing_wait;

  assign crossing_wait = crossing_valid & e0_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= crossing_enable | crossing_wait;
    end
  end

  // Drive the crossing input, the left pass of a completing region first
  always_comb begin
    if (left_pass.valid) begin
      xing_in = left_pass;
    end else begin
      xing_in = crossing;
      xing_in.valid = crossing_valid & ~e0_valid;
    end
  end

  // Count the cycles a crossing pass has waited
  logic waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      waited <= 1'b0;
    end else begin
      waited <= crossing_wait;
    end
  end

  // Check that crossing passes never meet
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones({load_right, tile_go_valid, go_pending}) <= 1)
        else $error("two crossing passes compete for the crossing register");
      assert (!(left_pass.valid && crossing_valid))
        else $error("a completing region meets a pending crossing pass");
      assert (!(crossing_wait && crossing_enable))
        else $error("a waiting crossing pass would be overwritten");
      assert (!(crossing_wait && (!crossing.tag.xing_right || go_pending)))
        else $error("a crossing pass other than a region's right pass waits");
      assert (!(crossing_wait && waited))
        else $error("a crossing pass waits a second cycle");
      assert (!((upper_write || tile_store) && (result.tag.done0.valid || result.tag.done1.valid)))
        else $error("done tags on a stored vertical result would be lost");
    end
  end

endmodule
