// Half-region transpose

module transpose_half
  import dbf_pkg::*;
#(
  parameter bit LOWER = 1'b0
) (
  input  strip_t rows_p,
  input  strip_t rows_q,
  output strip_t left,
  output strip_t right
);

  // Map rows of a vertical result to the crossing layout
  // An upper half counts its crossing positions up from its bottom row, a lower half down from its top row.
  for (genvar line = 0; line < 4; line++) begin : g_luma_line
    for (genvar position = 0; position < 4; position++) begin : g_luma_position
      localparam int ROW = LOWER ? position : 3 - position;
      assign left[SAMPLE_BITS*(4*line+position) +: SAMPLE_BITS] = rows_p[SAMPLE_BITS*(4*ROW+3-line) +: SAMPLE_BITS];
      assign right[SAMPLE_BITS*(4*line+position) +: SAMPLE_BITS] = rows_q[SAMPLE_BITS*(4*ROW+line) +: SAMPLE_BITS];
    end
  end

  for (genvar component = 0; component < 2; component++) begin : g_chroma
    for (genvar line = 0; line < 2; line++) begin : g_chroma_line
      for (genvar position = 0; position < 2; position++) begin : g_chroma_position
        localparam int ROW = LOWER ? position : 1 - position;
        localparam int TARGET = 16 + 4*component + 2*line + position;
        assign left[SAMPLE_BITS*TARGET +: SAMPLE_BITS] = rows_p[SAMPLE_BITS*(16+4*component+2*ROW+1-line) +: SAMPLE_BITS];
        assign right[SAMPLE_BITS*TARGET +: SAMPLE_BITS] = rows_q[SAMPLE_BITS*(16+4*component+2*ROW+line) +: SAMPLE_BITS];
      end
    end
  end

endmodule
