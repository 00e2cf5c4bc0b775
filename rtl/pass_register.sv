// Pass register and engine input register

module pass_register
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic issue,
  input  pass_kind_e issue_kind,
  input  logic issue_tile_block,
  input  logic issue_from_memory,
  input  logic issue_arrived_q,
  input  logic [2:0] issue_group,
  input  record_t issue_arrived_record,
  input  strip_t issue_arrived_strip,
  input  record_t issue_other_record,
  input  strip_t issue_other_strip,
  input  tag_t issue_tag,
  output logic [2:0] read_group,
  input  strip_t read_strip,
  input  record_t read_record,
  output engine_in_t e0
);

  logic pass_valid;
  logic engine_valid;
  pass_kind_e engine_kind;
  logic engine_tile_block;
  record_t engine_p_record;
  record_t engine_q_record;
  strip_t engine_p_strip;
  strip_t engine_q_strip;
  tag_t engine_tag;
  pass_kind_e pass_kind;
  logic pass_tile_block;
  logic pass_from_memory;
  logic pass_arrived_q;
  record_t arrived_record;
  strip_t arrived_strip;
  record_t other_record;
  strip_t other_strip;
  tag_t pass_tag;
  logic pass_clk;
  logic engine_clk;
  record_t stored_record;
  strip_t stored_strip;
  record_t p_record;
  record_t q_record;

  // Capture the pass in the issue cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue;
    end
  end

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_kind <= issue_kind;
    pass_tile_block <= issue_tile_block;
    pass_from_memory <= issue_from_memory;
    pass_arrived_q <= issue_arrived_q;
    read_group <= issue_group;
    arrived_record <= issue_arrived_record;
    arrived_strip <= issue_arrived_strip;
    other_record <= issue_other_record;
    other_strip <= issue_other_strip;
    pass_tag <= issue_tag;
  end

  // Take the stored side from the bank that was read, or from the bypass
  assign stored_record = pass_from_memory ? read_record : other_record;
  assign stored_strip = pass_from_memory ? read_strip : other_strip;
  assign p_record = pass_arrived_q ? stored_record : arrived_record;
  assign q_record = pass_arrived_q ? arrived_record : stored_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= pass_valid;
    end
  end

  clock_gate u_engine_gate (
    .clk(clk),
    .enable(pass_valid),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_kind <= pass_kind;
    engine_tile_block <= pass_tile_block;
    engine_p_record <= p_record;
    engine_q_record <= q_record;
    engine_p_strip <= pass_arrived_q ? stored_strip : arrived_strip;
    engine_q_strip <= pass_arrived_q ? arrived_strip : stored_strip;
    engine_tag <= pass_tag;
    engine_tag.xrec_p <= '{xcross_ok: p_record.xcross_ok, xbs: p_record.xbs,
                           deblock_disabled: p_record.deblock_disabled,
                           tc_offset_div2: p_record.tc_offset_div2,
                           beta_offset_div2: p_record.beta_offset_div2,
                           qp_y: p_record.qp_y, bypass: p_record.bypass};
    engine_tag.xrec_q <= '{xcross_ok: q_record.xcross_ok, xbs: q_record.xbs,
                           deblock_disabled: q_record.deblock_disabled,
                           tc_offset_div2: q_record.tc_offset_div2,
                           beta_offset_div2: q_record.beta_offset_div2,
                           qp_y: q_record.qp_y, bypass: q_record.bypass};
  end

  // Span edges always carry chroma; crossing passes come from the write-back path
  assign e0 = '{valid: engine_valid, kind: engine_kind, xing_interior: 1'b0, tile_block: engine_tile_block,
                chroma_en: 1'b1, p_rec: engine_p_record, q_rec: engine_q_record, p_strip: engine_p_strip,
                q_strip: engine_q_strip, tag: engine_tag};

endmodule
