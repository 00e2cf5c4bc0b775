// Four-state reset check of the stitcher

`timescale 1ns / 1ps

module dbf_stitcher_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid [4];
  logic in_ready [4];
  logic [127:0] in_data [4];
  logic [1:0] in_kind [4];
  logic wb_valid;
  logic wb_ready = 1'b1;
  logic [255:0] wb_data;
  logic [1:0] wb_kind;
  logic [9:0] wb_x;
  logic [9:0] wb_y;
  logic [1:0] wb_beat;
  logic [2:0] wb_mask;
  logic [3:0] wb_pic;
  logic done_valid;
  logic [1:0] done_kind;
  logic [3:0] done_code;
  logic [3:0] done_pic;
  logic [9:0] done_x;
  logic [9:0] done_y;
  logic [7:0] scan_out;
  int cycle = 0;
  int failures = 0;
  int events = 0;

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

  initial
    forever #0.5 clk = ~clk;

  // Check the handshake outputs from the fourth edge of reset on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 4) begin
      for (int n = 0; n < 4; n++)
        if ($isunknown(in_ready[n])) begin
          $display("cycle %0d: in%0d_ready is unknown", cycle, n);
          failures++;
        end
      if ($isunknown(wb_valid)) begin
        $display("cycle %0d: wb_valid is unknown", cycle);
        failures++;
      end
      if ($isunknown(done_valid)) begin
        $display("cycle %0d: done_valid is unknown", cycle);
        failures++;
      end
      if (done_valid === 1'b1) begin
        events++;
        if ($isunknown({done_kind, done_code, done_pic, done_x, done_y})) begin
          $display("cycle %0d: event fields unknown", cycle);
          failures++;
        end
      end
      if (wb_valid === 1'b1) begin
        $display("cycle %0d: write-back beat with no traffic", cycle);
        failures++;
      end
    end
  end

  // Send a configuration of a picture with one region on port 0
  task automatic send_beat(logic [127:0] data);
    in_data[0] <= data;
    in_kind[0] <= 2'd0;
    in_valid[0] <= 1'b1;
    @(posedge clk);
    while (in_ready[0] !== 1'b1)
      @(posedge clk);
    in_valid[0] <= 1'b0;
  endtask

  initial begin
    logic [127:0] beat0;
    logic [127:0] beat1;

    for (int n = 0; n < 4; n++) begin
      in_valid[n] = 1'b0;
      in_data[n] = '0;
      in_kind[n] = 2'd0;
    end

    // Hold reset, then idle
    $display("xcheck: reset for 12 cycles");
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);

    // Picture 1: 64x32, one region owned by core 0
    $display("xcheck: one configuration after reset");
    beat0 = '0;
    beat0[4:1] = 4'd1;
    beat0[14:5] = 10'd8;
    beat0[24:15] = 10'd4;
    beat0[35] = 1'b1;
    beat0[36] = 1'b1;
    beat0[37] = 1'b1;
    beat0[69:60] = 10'd8;
    beat0[79:70] = 10'd4;
    beat1 = '0;
    beat1[0] = 1'b1;
    beat1[4:1] = 4'd1;
    send_beat(beat0);
    send_beat(beat1);
    repeat (60) @(posedge clk);

    if (events != 1) begin
      $display("xcheck: %0d events, expected one picture done", events);
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown or unexpected outputs", failures);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
