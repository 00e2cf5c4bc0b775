// Write-back queue and output register

module writeback_queue
  import dbf_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      port_open,
  input  logic      scan_en,
  input  logic [1:0] push_count,
  input  wb_entry_t push_entry [3],
  input  logic      wb_ready,
  output logic      out_valid,
  output wb_entry_t out_entry,
  output logic      accepted
);

  // Three banks of five, so that the three beats of one cycle land in different banks.
  // The output register counts as the sixteenth entry of WB_CREDITS.
  localparam int BANKS = 3;
  localparam int ROWS = (WB_CREDITS - 1) / BANKS;

  logic [1:0] write_bank;
  logic [2:0] write_row;
  logic [1:0] read_bank;
  logic [2:0] read_row;
  logic [4:0] count;

  // Advance a bank and row pointer
  function automatic logic [4:0] advance(logic [1:0] bank, logic [2:0] row, logic [1:0] step);
    logic [2:0] sum;
    logic [2:0] next_row;
    sum = {1'b0, bank} + {1'b0, step};
    next_row = (row == 3'(ROWS - 1)) ? 3'd0 : row + 3'd1;
    if (sum >= 3'(BANKS)) begin
      return {next_row, 2'(sum - 3'(BANKS))};
    end
    return {row, sum[1:0]};
  endfunction

  // Write each bank from the beat that falls on it
  wb_entry_t entries [BANKS][ROWS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] offset;
    logic [2:0] row;
    logic write;
    wb_entry_t data;

    assign offset = (2'(bank) >= write_bank) ? 2'(bank) - write_bank : 2'(bank) + 2'(BANKS) - write_bank;
    assign row = (2'(bank) >= write_bank) ? write_row : ((write_row == 3'(ROWS - 1)) ? 3'd0 : write_row + 3'd1);
    assign write = offset < push_count;
    assign data = push_entry[offset];

    for (genvar entry = 0; entry < ROWS; entry++) begin : g_entry
      logic entry_clk;
      wb_entry_t stored;

      clock_gate u_gate_entry (
        .clk(clk),
        .enable(write && row == 3'(entry)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= data;
      end

      assign entries[bank][entry] = stored;
    end
  end

  // Load the output register whenever it is empty or its beat is taken
  // wb_ready reaches only these enables and the read pointer, never a register of its own.
  logic load;
  logic empty;
  logic take;

  assign load = !out_valid || wb_ready;
  assign empty = count == 5'd0;
  assign take = load && (!empty || push_count != 2'd0);
  assign accepted = out_valid && wb_ready;

  always_ff @(posedge clk) begin
    if (load) begin
      out_entry <= empty ? push_entry[0] : entries[read_bank][read_row];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (!port_open) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= !empty || push_count != 2'd0;
    end
  end

  // Move the pointers, every push through the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 2'd0;
      write_row <= 3'd0;
    end else begin
      {write_row, write_bank} <= advance(write_bank, write_row, push_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 2'd0;
      read_row <= 3'd0;
    end else if (take) begin
      {read_row, read_bank} <= advance(read_bank, read_row, 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else if (take) begin
      count <= count + 5'(push_count) - 5'd1;
    end else begin
      count <= count + 5'(push_count);
    end
  end

  // Check the credit bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(count) + 32'(push_count) - 32'(take) <= WB_CREDITS - 1)
        else $error("write-back queue overflow: more beats than credits");
    end
  end

endmodule
