// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Ports of the scanned netlist
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in0_valid = 1'b0;
  logic in1_valid = 1'b0;
  logic in2_valid = 1'b0;
  logic in3_valid = 1'b0;
  logic [127:0] in0_data = '0;
  logic [127:0] in1_data = '0;
  logic [127:0] in2_data = '0;
  logic [127:0] in3_data = '0;
  logic [1:0] in0_kind = '0;
  logic [1:0] in1_kind = '0;
  logic [1:0] in2_kind = '0;
  logic [1:0] in3_kind = '0;
  logic in0_ready;
  logic in1_ready;
  logic in2_ready;
  logic in3_ready;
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
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dbf_stitcher dut (.*);

  // Shift at 100 MHz
  always #5 clk = ~clk;

  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int failed;
    $display("scan_shift: shifting %0d cycles with scan_en high", CYCLES);

    // Drive a random bit into every chain before each rising edge
    // After edge e the last flop of a chain holds the bit sent before edge e - LENGTH + 1.
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          automatic bit expected = sent[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = edge_count;
            end
            wrong[chain]++;
          end
        end
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("scan_shift: chain %0d length %0d %s: %0d bits compared, 0 wrong", chain, LENGTH[chain],
          INVERTS[chain] ? "inverted" : "true", compared[chain]);
      end else begin
        $display("scan_shift: chain %0d length %0d %s: %0d bits compared, %0d wrong, first after edge %0d", chain,
          LENGTH[chain], INVERTS[chain] ? "inverted" : "true", compared[chain], wrong[chain], first_wrong[chain]);
        $display("scan_shift: chain %0d does not shift", chain);
      end
      if (wrong[chain] != 0 || compared[chain] < COMPARED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d chains did not shift the pattern", failed);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
