// Half-region buffer

module transpose_buffer
  import dbf_pkg::*;
#(
  parameter bit LOWER = 1'b0
) (
  input  logic   clk,
  input  logic   scan_en,
  input  logic   rows_write,
  input  strip_t rows_p,
  input  strip_t rows_q,
  input  logic   left_write,
  input  logic   right_write,
  input  strip_t strip,
  output strip_t left,
  output strip_t right
);

  strip_t rows_left;
  strip_t rows_right;
  logic left_enable;
  logic right_enable;
  logic left_clk;
  logic right_clk;

  // Turn the vertical result into crossing columns
  transpose_half #(
    .LOWER(LOWER)
  ) u_transpose (
    .rows_p(rows_p),
    .rows_q(rows_q),
    .left(rows_left),
    .right(rows_right)
  );

  // Gate each column group on its write
  assign left_enable = rows_write | left_write;
  assign right_enable = rows_write | right_write;

  clock_gate u_gate_left (
    .clk(clk),
    .enable(left_enable),
    .scan_en(scan_en),
    .gated_clk(left_clk)
  );

  clock_gate u_gate_right (
    .clk(clk),
    .enable(right_enable),
    .scan_en(scan_en),
    .gated_clk(right_clk)
  );

  // Store rows or a horizontal strip, rows first
  always_ff @(posedge left_clk) begin
    left <= rows_write ? rows_left : strip;
  end

  always_ff @(posedge right_clk) begin
    right <= rows_write ? rows_right : strip;
  end

endmodule
