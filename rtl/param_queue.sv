// Parameter queue

module param_queue
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  record_t [3:0] side_record,
  input  logic [4:0] load,
  input  logic [4:0][1:0] load_port,
  input  logic [4:0] mem_enable,
  input  logic [4:0] mem_write,
  input  logic [4:0][7:0] mem_address,
  input  logic [2:0] read_group,
  output record_t read_record,
  input  logic [2:0] held_group,
  output record_t held_record
);

  record_t [4:0] held;
  logic [4:0][127:0] group_read;

  // Write registers, one for each group
  for (genvar g = 0; g < 5; g++) begin : g_held
    logic held_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(load[g]),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    record_t word;

    always_ff @(posedge held_clk) begin
      word <= side_record[load_port[g]];
    end

    assign held[g] = word;
  end

  // Records of the horizontal lanes
  for (genvar k = 0; k < 4; k++) begin : g_hrec
    sram_256x128 u_rec (
      .clk(clk),
      .enable(mem_enable[k]),
      .write(mem_write[k]),
      .address(mem_address[k]),
      .write_data(held[k]),
      .read_data(group_read[k])
    );
  end

  // Records of the vertical slots
  sram_256x128 u_vrec (
    .clk(clk),
    .enable(mem_enable[4]),
    .write(mem_write[4]),
    .address(mem_address[4]),
    .write_data(held[4]),
    .read_data(group_read[4])
  );

  // Select the group that was read
  always_comb begin
    if (read_group == 3'd4) begin
      read_record = group_read[4];
    end else begin
      read_record = group_read[read_group[1:0]];
    end
  end

  always_comb begin
    if (held_group == 3'd4) begin
      held_record = held[4];
    end else begin
      held_record = held[held_group[1:0]];
    end
  end

endmodule
