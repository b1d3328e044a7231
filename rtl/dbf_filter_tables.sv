// Edge thresholds alpha', beta' and clipping tC0 of ITU-T H.264 Tables 8-16 and 8-17
module dbf_filter_tables (
  input  logic [5:0] index_a,
  input  logic [5:0] index_b,
  input  logic [1:0] bs,
  output logic [7:0] alpha,
  output logic [4:0] beta,
  output logic [4:0] tc0
);

  logic [4:0] tc0_bs1;
  logic [4:0] tc0_bs2;
  logic [4:0] tc0_bs3;

  // alpha' by indexA
  always_comb begin
    case (index_a)
      6'd16: alpha = 8'd4;
      6'd17: alpha = 8'd4;
      6'd18: alpha = 8'd5;
      6'd19: alpha = 8'd6;
      6'd20: alpha = 8'd7;
      6'd21: alpha = 8'd8;
      6'd22: alpha = 8'd9;
      6'd23: alpha = 8'd10;
      6'd24: alpha = 8'd12;
      6'd25: alpha = 8'd13;
      6'd26: alpha = 8'd15;
      6'd27: alpha = 8'd17;
      6'd28: alpha = 8'd20;
      6'd29: alpha = 8'd22;
      6'd30: alpha = 8'd25;
      6'd31: alpha = 8'd28;
      6'd32: alpha = 8'd32;
      6'd33: alpha = 8'd36;
      6'd34: alpha = 8'd40;
      6'd35: alpha = 8'd45;
      6'd36: alpha = 8'd50;
      6'd37: alpha = 8'd56;
      6'd38: alpha = 8'd63;
      6'd39: alpha = 8'd71;
      6'd40: alpha = 8'd80;
      6'd41: alpha = 8'd90;
      6'd42: alpha = 8'd101;
      6'd43: alpha = 8'd113;
      6'd44: alpha = 8'd127;
      6'd45: alpha = 8'd144;
      6'd46: alpha = 8'd162;
      6'd47: alpha = 8'd182;
      6'd48: alpha = 8'd203;
      6'd49: alpha = 8'd226;
      6'd50: alpha = 8'd255;
      6'd51: alpha = 8'd255;
      default: alpha = 8'd0;
    endcase
  end

  // beta' by indexB
  always_comb begin
    case (index_b)
      6'd16: beta = 5'd2;
      6'd17: beta = 5'd2;
      6'd18: beta = 5'd2;
      6'd19: beta = 5'd3;
      6'd20: beta = 5'd3;
      6'd21: beta = 5'd3;
      6'd22: beta = 5'd3;
      6'd23: beta = 5'd4;
      6'd24: beta = 5'd4;
      6'd25: beta = 5'd4;
      6'd26: beta = 5'd6;
      6'd27: beta = 5'd6;
      6'd28: beta = 5'd7;
      6'd29: beta = 5'd7;
      6'd30: beta = 5'd8;
      6'd31: beta = 5'd8;
      6'd32: beta = 5'd9;
      6'd33: beta = 5'd9;
      6'd34: beta = 5'd10;
      6'd35: beta = 5'd10;
      6'd36: beta = 5'd11;
      6'd37: beta = 5'd11;
      6'd38: beta = 5'd12;
      6'd39: beta = 5'd12;
      6'd40: beta = 5'd13;
      6'd41: beta = 5'd13;
      6'd42: beta = 5'd14;
      6'd43: beta = 5'd14;
      6'd44: beta = 5'd15;
      6'd45: beta = 5'd15;
      6'd46: beta = 5'd16;
      6'd47: beta = 5'd16;
      6'd48: beta = 5'd17;
      6'd49: beta = 5'd17;
      6'd50: beta = 5'd18;
      6'd51: beta = 5'd18;
      default: beta = 5'd0;
    endcase
  end

  // tC0 by indexA, columns bS = 1, 2, 3
  always_comb begin
    case (index_a)
      6'd17: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd0, 5'd1};
      6'd18: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd0, 5'd1};
      6'd19: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd0, 5'd1};
      6'd20: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd0, 5'd1};
      6'd21: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd1, 5'd1};
      6'd22: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd1, 5'd1};
      6'd23: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd1};
      6'd24: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd1};
      6'd25: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd1};
      6'd26: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd1};
      6'd27: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd2};
      6'd28: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd2};
      6'd29: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd2};
      6'd30: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd1, 5'd2};
      6'd31: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd2, 5'd3};
      6'd32: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd1, 5'd2, 5'd3};
      6'd33: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd2, 5'd2, 5'd3};
      6'd34: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd2, 5'd2, 5'd4};
      6'd35: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd2, 5'd3, 5'd4};
      6'd36: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd2, 5'd3, 5'd4};
      6'd37: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd3, 5'd3, 5'd5};
      6'd38: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd3, 5'd4, 5'd6};
      6'd39: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd3, 5'd4, 5'd6};
      6'd40: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd4, 5'd5, 5'd7};
      6'd41: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd4, 5'd5, 5'd8};
      6'd42: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd4, 5'd6, 5'd9};
      6'd43: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd5, 5'd7, 5'd10};
      6'd44: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd6, 5'd8, 5'd11};
      6'd45: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd6, 5'd8, 5'd13};
      6'd46: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd7, 5'd10, 5'd14};
      6'd47: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd8, 5'd11, 5'd16};
      6'd48: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd9, 5'd12, 5'd18};
      6'd49: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd10, 5'd13, 5'd20};
      6'd50: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd11, 5'd15, 5'd23};
      6'd51: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd13, 5'd17, 5'd25};
      default: {tc0_bs1, tc0_bs2, tc0_bs3} = {5'd0, 5'd0, 5'd0};
    endcase
  end

  // bS 0 and 4 do not use tC0
  always_comb begin
    case (bs)
      2'd1: tc0 = tc0_bs1;
      2'd2: tc0 = tc0_bs2;
      default: tc0 = tc0_bs3;
    endcase
  end

endmodule
