// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // The logic enters reset on the third edge with rst_n low, after the three synchronizer stages.
  localparam int SYNC_STAGES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n;
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [127:0] in_data [4];
  logic [1:0] in_kind [4];
  logic wb_valid;
  logic wb_ready;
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
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dbf_stitcher u_dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int miss_count [string];
  int first_miss [string];

  // Count each output's misses, and keep the cycle of its first
  task automatic note_miss(string what);
    errors++;
    if (!miss_count.exists(what)) begin
      miss_count[what] = 0;
      first_miss[what] = cycle;
    end
    miss_count[what]++;
  endtask

  task automatic expect_known(string name, logic unknown, string when);
    if (unknown) begin
      note_miss($sformatf("%s is unknown %s", name, when));
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      note_miss($sformatf("%s is not low while the reset holds", name));
    end
  endtask

  // Drive the ports with known values, busy during the reset and idle after it
  task automatic drive_inputs(bit busy);
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = busy ? 1'($urandom) : 1'b0;
      in_kind[port] = 2'($urandom);
      for (int word = 0; word < 4; word++) begin
        in_data[port][32 * word +: 32] = $urandom;
      end
    end
    wb_ready = busy ? 1'($urandom) : 1'b1;
    scan_en = 1'b0;
    scan_in = 8'($urandom);
  endtask

  initial begin
    rst_n = 1'b0;
    drive_inputs(1'b1);
    $display("reset_xcheck: rst_n low for %0d cycles from the start, then %0d idle cycles", RESET_CYCLES,
             RUN_CYCLES);

    // Check the control outputs from the cycle in which the reset acts
    for (cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      drive_inputs(cycle < RESET_CYCLES);
      @(negedge clk);
      if (cycle >= SYNC_STAGES) begin
        expect_known("in0_ready", $isunknown(in_ready[0]), "after reset acts");
        expect_known("in1_ready", $isunknown(in_ready[1]), "after reset acts");
        expect_known("in2_ready", $isunknown(in_ready[2]), "after reset acts");
        expect_known("in3_ready", $isunknown(in_ready[3]), "after reset acts");
        expect_known("wb_valid", $isunknown(wb_valid), "after reset acts");
        expect_known("done_valid", $isunknown(done_valid), "after reset acts");
      end
      if (cycle >= SYNC_STAGES && cycle <= RESET_CYCLES) begin
        for (int port = 0; port < 4; port++) begin
          expect_low($sformatf("in%0d_ready", port), in_ready[port]);
        end
        expect_low("wb_valid", wb_valid);
        expect_low("done_valid", done_valid);
      end

      // Check the fields behind a valid bit only while it is high
      // Data registers behind a valid bit have no reset, so an idle field may stay unknown.
      if (cycle > RESET_CYCLES && wb_valid === 1'b1) begin
        expect_known("wb_data", $isunknown(wb_data), "while wb_valid");
        expect_known("wb_kind", $isunknown(wb_kind), "while wb_valid");
        expect_known("wb_x", $isunknown(wb_x), "while wb_valid");
        expect_known("wb_y", $isunknown(wb_y), "while wb_valid");
        expect_known("wb_beat", $isunknown(wb_beat), "while wb_valid");
        expect_known("wb_mask", $isunknown(wb_mask), "while wb_valid");
        expect_known("wb_pic", $isunknown(wb_pic), "while wb_valid");
      end
      if (cycle > RESET_CYCLES && done_valid === 1'b1) begin
        expect_known("done_kind", $isunknown(done_kind), "while done_valid");
        expect_known("done_code", $isunknown(done_code), "while done_valid");
        expect_known("done_pic", $isunknown(done_pic), "while done_valid");
        expect_known("done_x", $isunknown(done_x), "while done_valid");
        expect_known("done_y", $isunknown(done_y), "while done_valid");
      end
    end

    foreach (miss_count[what]) begin
      $display("reset_xcheck: %s in %0d cycles, first in cycle %0d", what, miss_count[what], first_miss[what]);
    end
    if (errors > 0) begin
      $error("reset_xcheck: FAIL, %0d unknown or unexpected output values", errors);
    end else begin
      $display("reset_xcheck: PASS, control outputs known from cycle %0d, no valid output with unknown fields",
               SYNC_STAGES);
    end
    $finish;
  end

endmodule
