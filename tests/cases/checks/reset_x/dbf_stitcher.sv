// Stitcher ports with one ready register left out of reset

module dbf_stitcher (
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
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic port_open;
  logic [3:0] ready_q;

  // Synchronize the reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end
  assign port_open = stage2 & stage3;

  // Ready registers, the third one without a reset
  always_ff @(posedge clk) begin
    ready_q[0] <= port_open;
    ready_q[1] <= port_open;
    ready_q[2] <= ready_q[2] | port_open;
    ready_q[3] <= port_open;
  end
  assign {in3_ready, in2_ready, in1_ready, in0_ready} = ready_q;

  // Idle outputs
  assign wb_valid = 1'b0;
  assign wb_data = '0;
  assign wb_kind = '0;
  assign wb_x = '0;
  assign wb_y = '0;
  assign wb_beat = '0;
  assign wb_mask = '0;
  assign wb_pic = '0;
  assign done_valid = 1'b0;
  assign done_kind = '0;
  assign done_code = '0;
  assign done_pic = '0;
  assign done_x = '0;
  assign done_y = '0;
  assign scan_out = '0;

endmodule
