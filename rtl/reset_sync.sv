// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_open,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assert and release synchronously, one stage apart
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Close the ports from stage two, a cycle before the logic enters reset and until a cycle after it leaves
  assign port_open = stage2 & stage3;
  assign rst = ~stage3;

endmodule
