// Quarter-wave sine table

`default_nettype none

module btf_sine_table (
  input  wire logic [5:0] index,
  output logic [14:0]     value,
  output logic [9:0]      step
);

  logic [24:0] entry;

  // Hold round(32767 * sin(pi * i / 128)) with the step to the next entry
  always_comb begin
    case (index)
      6'd0: entry = {15'd0, 10'd804};
      6'd1: entry = {15'd804, 10'd804};
      6'd2: entry = {15'd1608, 10'd802};
      6'd3: entry = {15'd2410, 10'd802};
      6'd4: entry = {15'd3212, 10'd799};
      6'd5: entry = {15'd4011, 10'd797};
      6'd6: entry = {15'd4808, 10'd794};
      6'd7: entry = {15'd5602, 10'd791};
      6'd8: entry = {15'd6393, 10'd786};
      6'd9: entry = {15'd7179, 10'd783};
      6'd10: entry = {15'd7962, 10'd777};
      6'd11: entry = {15'd8739, 10'd773};
      6'd12: entry = {15'd9512, 10'd766};
      6'd13: entry = {15'd10278, 10'd761};
      6'd14: entry = {15'd11039, 10'd754};
      6'd15: entry = {15'd11793, 10'd746};
      6'd16: entry = {15'd12539, 10'd740};
      6'd17: entry = {15'd13279, 10'd731};
      6'd18: entry = {15'd14010, 10'd722};
      6'd19: entry = {15'd14732, 10'd714};
      6'd20: entry = {15'd15446, 10'd705};
      6'd21: entry = {15'd16151, 10'd695};
      6'd22: entry = {15'd16846, 10'd684};
      6'd23: entry = {15'd17530, 10'd674};
      6'd24: entry = {15'd18204, 10'd664};
      6'd25: entry = {15'd18868, 10'd651};
      6'd26: entry = {15'd19519, 10'd640};
      6'd27: entry = {15'd20159, 10'd628};
      6'd28: entry = {15'd20787, 10'd616};
      6'd29: entry = {15'd21403, 10'd602};
      6'd30: entry = {15'd22005, 10'd589};
      6'd31: entry = {15'd22594, 10'd576};
      6'd32: entry = {15'd23170, 10'd561};
      6'd33: entry = {15'd23731, 10'd548};
      6'd34: entry = {15'd24279, 10'd532};
      6'd35: entry = {15'd24811, 10'd518};
      6'd36: entry = {15'd25329, 10'd503};
      6'd37: entry = {15'd25832, 10'd487};
      6'd38: entry = {15'd26319, 10'd471};
      6'd39: entry = {15'd26790, 10'd455};
      6'd40: entry = {15'd27245, 10'd438};
      6'd41: entry = {15'd27683, 10'd422};
      6'd42: entry = {15'd28105, 10'd405};
      6'd43: entry = {15'd28510, 10'd388};
      6'd44: entry = {15'd28898, 10'd370};
      6'd45: entry = {15'd29268, 10'd353};
      6'd46: entry = {15'd29621, 10'd335};
      6'd47: entry = {15'd29956, 10'd317};
      6'd48: entry = {15'd30273, 10'd298};
      6'd49: entry = {15'd30571, 10'd281};
      6'd50: entry = {15'd30852, 10'd261};
      6'd51: entry = {15'd31113, 10'd243};
      6'd52: entry = {15'd31356, 10'd224};
      6'd53: entry = {15'd31580, 10'd205};
      6'd54: entry = {15'd31785, 10'd186};
      6'd55: entry = {15'd31971, 10'd166};
      6'd56: entry = {15'd32137, 10'd148};
      6'd57: entry = {15'd32285, 10'd127};
      6'd58: entry = {15'd32412, 10'd109};
      6'd59: entry = {15'd32521, 10'd88};
      6'd60: entry = {15'd32609, 10'd69};
      6'd61: entry = {15'd32678, 10'd50};
      6'd62: entry = {15'd32728, 10'd29};
      6'd63: entry = {15'd32757, 10'd10};
    endcase
  end

  assign value = entry[24:10];
  assign step = entry[9:0];

endmodule

`default_nettype wire
