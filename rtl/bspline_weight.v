module bspline_weight (
  input  wire [5:0] offset,
  output reg  [7:0] weight
);

  // round(256 B(|t| / 16)) for t = -32 to 31, two's complement offset
  always @(*) begin
    case (offset)
      6'd0: weight = 8'd171;
      6'd1: weight = 8'd170;
      6'd2: weight = 8'd167;
      6'd3: weight = 8'd163;
      6'd4: weight = 8'd157;
      6'd5: weight = 8'd150;
      6'd6: weight = 8'd141;
      6'd7: weight = 8'd132;
      6'd8: weight = 8'd123;
      6'd9: weight = 8'd112;
      6'd10: weight = 8'd102;
      6'd11: weight = 8'd91;
      6'd12: weight = 8'd81;
      6'd13: weight = 8'd70;
      6'd14: weight = 8'd60;
      6'd15: weight = 8'd51;
      6'd16: weight = 8'd43;
      6'd17: weight = 8'd35;
      6'd18: weight = 8'd29;
      6'd19: weight = 8'd23;
      6'd20: weight = 8'd18;
      6'd21: weight = 8'd14;
      6'd22: weight = 8'd10;
      6'd23: weight = 8'd8;
      6'd24: weight = 8'd5;
      6'd25: weight = 8'd4;
      6'd26: weight = 8'd2;
      6'd27: weight = 8'd1;
      6'd28: weight = 8'd1;
      6'd29: weight = 8'd0;
      6'd30: weight = 8'd0;
      6'd31: weight = 8'd0;
      6'd32: weight = 8'd0;
      6'd33: weight = 8'd0;
      6'd34: weight = 8'd0;
      6'd35: weight = 8'd0;
      6'd36: weight = 8'd1;
      6'd37: weight = 8'd1;
      6'd38: weight = 8'd2;
      6'd39: weight = 8'd4;
      6'd40: weight = 8'd5;
      6'd41: weight = 8'd8;
      6'd42: weight = 8'd10;
      6'd43: weight = 8'd14;
      6'd44: weight = 8'd18;
      6'd45: weight = 8'd23;
      6'd46: weight = 8'd29;
      6'd47: weight = 8'd35;
      6'd48: weight = 8'd43;
      6'd49: weight = 8'd51;
      6'd50: weight = 8'd60;
      6'd51: weight = 8'd70;
      6'd52: weight = 8'd81;
      6'd53: weight = 8'd91;
      6'd54: weight = 8'd102;
      6'd55: weight = 8'd112;
      6'd56: weight = 8'd123;
      6'd57: weight = 8'd132;
      6'd58: weight = 8'd141;
      6'd59: weight = 8'd150;
      6'd60: weight = 8'd157;
      6'd61: weight = 8'd163;
      6'd62: weight = 8'd167;
      6'd63: weight = 8'd170;
    endcase
  end

endmodule
