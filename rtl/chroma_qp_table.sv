// Chroma QP table for 4:2:0

module chroma_qp_table (
  input  logic signed [7:0] qpi,
  output logic signed [7:0] qpc
);

  always_comb begin
    if (qpi < 8'sd30) begin
      qpc = qpi;
    end else if (qpi > 8'sd43) begin
      qpc = qpi - 8'sd6;
    end else begin
      case (qpi[5:0])
        6'd30: qpc = 8'sd29;
        6'd31: qpc = 8'sd30;
        6'd32: qpc = 8'sd31;
        6'd33: qpc = 8'sd32;
        6'd34, 6'd35: qpc = 8'sd33;
        6'd36, 6'd37: qpc = 8'sd34;
        6'd38, 6'd39: qpc = 8'sd35;
        6'd40, 6'd41: qpc = 8'sd36;
        default: qpc = 8'sd37;
      endcase
    end
  end

endmodule
