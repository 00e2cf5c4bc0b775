// Clipping threshold table

module tc_table (
  input  logic signed [7:0] index,
  output logic [6:0] tc,
  output logic [9:0] tc_ten,
  output logic [7:0] tc_strong
);

  logic [5:0] q;
  logic [4:0] tc_prime;

  // Clip the index to 0..53
  always_comb begin
    if (index < 8'sd0) begin
      q = 6'd0;
    end else if (index > 8'sd53) begin
      q = 6'd53;
    end else begin
      q = index[5:0];
    end
  end

  // Look up tC'
  always_comb begin
    case (q)
      6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26: tc_prime = 5'd1;
      6'd27, 6'd28, 6'd29, 6'd30: tc_prime = 5'd2;
      6'd31, 6'd32, 6'd33, 6'd34: tc_prime = 5'd3;
      6'd35, 6'd36, 6'd37: tc_prime = 5'd4;
      6'd38, 6'd39: tc_prime = 5'd5;
      6'd40, 6'd41: tc_prime = 5'd6;
      6'd42: tc_prime = 5'd7;
      6'd43: tc_prime = 5'd8;
      6'd44: tc_prime = 5'd9;
      6'd45: tc_prime = 5'd10;
      6'd46: tc_prime = 5'd11;
      6'd47: tc_prime = 5'd13;
      6'd48: tc_prime = 5'd14;
      6'd49: tc_prime = 5'd16;
      6'd50: tc_prime = 5'd18;
      6'd51: tc_prime = 5'd20;
      6'd52: tc_prime = 5'd22;
      6'd53: tc_prime = 5'd24;
      default: tc_prime = 5'd0;
    endcase
  end

  // Scale for 10-bit samples
  assign tc = {tc_prime, 2'b00};

  // Derive the decision thresholds 10 * tC and (5 * tC + 1) >> 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] tc_five;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tc_ten = {tc, 3'b000} + {2'b00, tc, 1'b0};
  assign tc_five = {tc, 2'b00} + {2'b00, tc} + 9'd1;
  assign tc_strong = tc_five[8:1];

endmodule
