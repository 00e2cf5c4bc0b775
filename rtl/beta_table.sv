// Beta threshold table

module beta_table (
  input  logic signed [7:0] index,
  output logic [8:0] beta,
  output logic [5:0] beta_side
);

  logic [5:0] q;
  logic [6:0] beta_prime;

  // Clip the index to 0..51
  always_comb begin
    if (index < 8'sd0) begin
      q = 6'd0;
    end else if (index > 8'sd51) begin
      q = 6'd51;
    end else begin
      q = index[5:0];
    end
  end

  // Look up beta'
  always_comb begin
    if (q < 6'd16) begin
      beta_prime = 7'd0;
    end else if (q <= 6'd28) begin
      beta_prime = {1'b0, q} - 7'd10;
    end else begin
      beta_prime = {q, 1'b0} - 7'd38;
    end
  end

  // Scale for 10-bit samples
  assign beta = {beta_prime, 2'b00};

  // Side threshold (beta + (beta >> 1)) >> 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] beta_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beta_sum = beta + {1'b0, beta[8:1]};
  assign beta_side = beta_sum[8:3];

endmodule
