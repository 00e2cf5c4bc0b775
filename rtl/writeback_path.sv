// Write-back path

module writeback_path
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,
  input  logic        scan_en,

  // Engine
  input  engine_out_t result,
  input  logic        e0_valid,
  output engine_in_t  xing_in,

  // Tile crossings
  input  logic        tile_load_valid,
  input  logic        tile_load_buffer,
  input  logic [1:0]  tile_load_slot,
  input  record_t     tile_load_record,
  input  logic        tile_load_strip_valid,
  input  strip_t      tile_load_strip,
  input  logic        tile_go_valid,
  input  logic        tile_go_buffer,
  input  tag_t        tile_go_tag,

  // Credits and acks
  output logic [1:0]  credit_return,
  output logic [1:0]  ack_valid,
  output done_tag_t [1:0] ack_tag,

  // Write-back port
  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [255:0] wb_data,
  output logic [1:0]  wb_kind,
  output logic [9:0]  wb_x,
  output logic [9:0]  wb_y,
  output logic [1:0]  wb_beat,
  output logic [2:0]  wb_mask,
  output logic [3:0]  wb_pic
);

  crossing_control u_crossing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result(result),
    .tile_load_valid(tile_load_valid),
    .tile_load_buffer(tile_load_buffer),
    .tile_load_slot(tile_load_slot),
    .tile_load_record(tile_load_record),
    .tile_load_strip_valid(tile_load_strip_valid),
    .tile_load_strip(tile_load_strip),
    .tile_go_valid(tile_go_valid),
    .tile_go_buffer(tile_go_buffer),
    .tile_go_tag(tile_go_tag),
    .e0_valid(e0_valid),
    .xing_in(xing_in)
  );

  packer u_packer (
    .clk(clk),
    .rst(rst),
    .port_open(port_open),
    .scan_en(scan_en),
    .result(result),
    .wb_ready(wb_ready),
    .wb_valid(wb_valid),
    .wb_data(wb_data),
    .wb_kind(wb_kind),
    .wb_x(wb_x),
    .wb_y(wb_y),
    .wb_beat(wb_beat),
    .wb_mask(wb_mask),
    .wb_pic(wb_pic),
    .credit_return(credit_return),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag)
  );

endmodule
