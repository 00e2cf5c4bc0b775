// Tile-boundary deblocking stitcher

module dbf_stitcher
  import dbf_pkg::*;
#(
  // Luma lines filtered in one pass; the engine refuses every value but 4
  parameter int LINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in0_valid,
  output logic in0_ready,
  input  logic [127:0] in0_data,
  input  logic [1:0] in0_kind,
  input  logic in1_valid,
  output logic in1_ready,
  input  logic [127:0] in1_data,
  input  logic [1:0] in1_kind,
  input  logic in2_valid,
  output logic in2_ready,
  input  logic [127:0] in2_data,
  input  logic [1:0] in2_kind,
  input  logic in3_valid,
  output logic in3_ready,
  input  logic [127:0] in3_data,
  input  logic [1:0] in3_kind,
  output logic wb_valid,
  input  logic wb_ready,
  output logic [255:0] wb_data,
  output logic [1:0] wb_kind,
  output logic [9:0] wb_x,
  output logic [9:0] wb_y,
  output logic [1:0] wb_beat,
  output logic [2:0] wb_mask,
  output logic [3:0] wb_pic,
  output logic done_valid,
  output logic [1:0] done_kind,
  output logic [3:0] done_code,
  output logic [3:0] done_pic,
  output logic [9:0] done_x,
  output logic [9:0] done_y,
  input  logic scan_en,
  // Scan inputs connect to chains that the layout flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic rst;
  logic port_open;
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [3:0][127:0] in_data;
  logic [3:0][1:0] in_kind;
  logic [3:0] record_valid;
  logic [3:0] lookup_fresh;
  record_t [3:0] lookup_record;
  logic [3:0] side_valid;
  record_t [3:0] side_record;
  strip_t [3:0] side_strip;
  logic [3:0] side_take;
  logic [3:0] config_valid;
  config_t [3:0] config_data;
  logic [3:0] config_take;
  logic [3:0] format_error;
  logic [3:0] port_hold;
  logic [4:0] mem_enable;
  logic [4:0] mem_write;
  logic [4:0][7:0] mem_address;
  logic [4:0] held_load;
  logic [4:0][1:0] held_port;
  logic [2:0] held_group;
  strip_t held_strip;
  record_t held_record;
  logic [2:0] read_group;
  strip_t read_strip;
  record_t read_record;
  engine_in_t e0;
  engine_in_t xing;
  engine_out_t result;
  logic tile_load_valid;
  logic tile_load_buffer;
  logic [1:0] tile_load_slot;
  record_t tile_load_record;
  logic tile_load_strip_valid;
  strip_t tile_load_strip;
  logic tile_go_valid;
  logic tile_go_buffer;
  tag_t tile_go_tag;
  logic [1:0] credit_return;
  logic [1:0] ack_valid;
  done_tag_t [1:0] ack_tag;

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .rst(rst)
  );

  // Ingress ports
  assign in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_data = {in3_data, in2_data, in1_data, in0_data};
  assign in_kind = {in3_kind, in2_kind, in1_kind, in0_kind};
  assign {in3_ready, in2_ready, in1_ready, in0_ready} = in_ready;

  for (genvar n = 0; n < 4; n++) begin : g_ingress
    ingress #(
      .PORT(n)
    ) u_ingress (
      .clk(clk),
      .rst(rst),
      .port_open(port_open & ~port_hold[n]),
      .scan_en(scan_en),
      .in_valid(in_valid[n]),
      .in_ready(in_ready[n]),
      .in_data(in_data[n]),
      .in_kind(in_kind[n]),
      .record_valid(record_valid[n]),
      .lookup_fresh(lookup_fresh[n]),
      .lookup_record(lookup_record[n]),
      .side_valid(side_valid[n]),
      .side_record(side_record[n]),
      .side_strip(side_strip[n]),
      .side_take(side_take[n]),
      .config_valid(config_valid[n]),
      .config_data(config_data[n]),
      .config_take(config_take[n]),
      .format_error(format_error[n])
    );
  end

  boundary_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .lookup_fresh(lookup_fresh),
    .lookup_record(lookup_record),
    .side_valid(side_valid),
    .side_record(side_record),
    .side_strip(side_strip),
    .side_take(side_take),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_take(config_take),
    .format_error(format_error),
    .port_hold(port_hold),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .held_load(held_load),
    .held_port(held_port),
    .held_group(held_group),
    .held_strip(held_strip),
    .held_record(held_record),
    .read_group(read_group),
    .read_strip(read_strip),
    .read_record(read_record),
    .e0(e0),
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
    .done_valid(done_valid),
    .done_kind(done_kind),
    .done_code(done_code),
    .done_pic(done_pic),
    .done_x(done_x),
    .done_y(done_y)
  );

  strip_store u_strip_store (
    .clk(clk),
    .scan_en(scan_en),
    .side_strip(side_strip),
    .load(held_load),
    .load_port(held_port),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .read_group(read_group),
    .read_strip(read_strip),
    .held_group(held_group),
    .held_strip(held_strip)
  );

  param_queue u_param_queue (
    .clk(clk),
    .scan_en(scan_en),
    .side_record(side_record),
    .load(held_load),
    .load_port(held_port),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .read_group(read_group),
    .read_record(read_record),
    .held_group(held_group),
    .held_record(held_record)
  );

  filter_engine #(
    .LINES(LINES)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .e0_in(e0),
    .xing_in(xing),
    .result(result)
  );

  writeback_path u_writeback (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .scan_en(scan_en),
    .result(result),
    .e0_valid(e0.valid),
    .xing_in(xing),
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

endmodule
