// Strip store

module strip_store
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  strip_t [3:0] side_strip,
  input  logic [4:0] load,
  input  logic [4:0][1:0] load_port,
  input  logic [4:0] mem_enable,
  input  logic [4:0] mem_write,
  input  logic [4:0][7:0] mem_address,
  input  logic [2:0] read_group,
  output strip_t read_strip,
  input  logic [2:0] held_group,
  output strip_t held_strip
);

  strip_t [4:0] held;
  logic [3:0][255:0] lane_read;
  logic [3:0][63:0] bank_read;

  // Sample i of a strip
  function automatic logic [9:0] sample(input strip_t strip, input int i);
    return strip[10*i +: 10];
  endfunction

  // Lane word w: luma lines 2w and 2w+1, then Cb and Cr of chroma line w
  function automatic logic [127:0] lane_word(input strip_t strip, input int w);
    logic [127:0] word;
    word = '0;
    for (int k = 0; k < 8; k++) begin
      word[10*k +: 10] = sample(strip, 8*w + k);
    end
    word[80 +: 10] = sample(strip, 16 + 2*w);
    word[90 +: 10] = sample(strip, 17 + 2*w);
    word[100 +: 10] = sample(strip, 20 + 2*w);
    word[110 +: 10] = sample(strip, 21 + 2*w);
    return word;
  endfunction

  function automatic strip_t lane_strip(input logic [255:0] words);
    strip_t strip;
    strip = '0;
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 8; k++) begin
        strip[10*(8*w + k) +: 10] = words[128*w + 10*k +: 10];
      end
      strip[10*(16 + 2*w) +: 10] = words[128*w + 80 +: 10];
      strip[10*(17 + 2*w) +: 10] = words[128*w + 90 +: 10];
      strip[10*(20 + 2*w) +: 10] = words[128*w + 100 +: 10];
      strip[10*(21 + 2*w) +: 10] = words[128*w + 110 +: 10];
    end
    return strip;
  endfunction

  // First chroma sample of bank j: Cb line 0, Cr line 0, Cb line 1, Cr line 1
  function automatic int chroma_index(input int j);
    return 16 + 4*(j % 2) + 2*(j / 2);
  endfunction

  // Bank word j: luma line j, then its chroma pair
  function automatic logic [63:0] bank_word(input strip_t strip, input int j);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word[10*k +: 10] = sample(strip, 4*j + k);
    end
    word[40 +: 10] = sample(strip, chroma_index(j));
    word[50 +: 10] = sample(strip, chroma_index(j) + 1);
    return word;
  endfunction

  function automatic strip_t bank_strip(input logic [3:0][63:0] words);
    strip_t strip;
    strip = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        strip[10*(4*j + k) +: 10] = words[j][10*k +: 10];
      end
      strip[10*chroma_index(j) +: 10] = words[j][40 +: 10];
      strip[10*(chroma_index(j) + 1) +: 10] = words[j][50 +: 10];
    end
    return strip;
  endfunction

  // Write registers, one for each group
  for (genvar g = 0; g < 5; g++) begin : g_held
    logic held_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(load[g]),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    strip_t word;

    always_ff @(posedge held_clk) begin
      word <= side_strip[load_port[g]];
    end

    assign held[g] = word;
  end

  // Horizontal lanes
  for (genvar k = 0; k < 4; k++) begin : g_hlane
    sram_256x128 u_hbank0 (
      .clk(clk),
      .enable(mem_enable[k]),
      .write(mem_write[k]),
      .address(mem_address[k]),
      .write_data(lane_word(held[k], 0)),
      .read_data(lane_read[k][127:0])
    );

    sram_256x128 u_hbank1 (
      .clk(clk),
      .enable(mem_enable[k]),
      .write(mem_write[k]),
      .address(mem_address[k]),
      .write_data(lane_word(held[k], 1)),
      .read_data(lane_read[k][255:128])
    );
  end

  // Vertical banks
  for (genvar j = 0; j < 4; j++) begin : g_vbank
    sram_256x64 u_vbank (
      .clk(clk),
      .enable(mem_enable[4]),
      .write(mem_write[4]),
      .address(mem_address[4]),
      .write_data(bank_word(held[4], j)),
      .read_data(bank_read[j])
    );
  end

  // Select the bank group that was read
  always_comb begin
    if (read_group == 3'd4) begin
      read_strip = bank_strip(bank_read);
    end else begin
      read_strip = lane_strip(lane_read[read_group[1:0]]);
    end
  end

  always_comb begin
    if (held_group == 3'd4) begin
      held_strip = held[4];
    end else begin
      held_strip = held[held_group[1:0]];
    end
  end

endmodule
