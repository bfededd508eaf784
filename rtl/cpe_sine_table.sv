// Quarter-wave sine table that gives the cosine and sine of a ten-bit phase two cycles later.
module cpe_sine_table (
  input  logic               clk,
  input  logic [9:0]         phase,   // a full turn is 1,024
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // TABLE INDEX
  // Entry i holds round(32767 * sin(2 pi (i + 0.5) / 1024)). Entries 0 to 127 and 128 to 255 sit in two
  // ROMs, because a phase always needs one entry from each half (entries i and 255 - i).
  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [6:0] low_index;
  logic [6:0] high_index;

  assign quadrant = phase[9:8];
  assign offset = phase[7:0];
  assign low_index = offset[7] ? ~offset[6:0] : offset[6:0];
  assign high_index = offset[7] ? offset[6:0] : ~offset[6:0];

  // LOW HALF
  logic [14:0] low_entry;

  always_comb begin
    case (low_index)
      7'd0: low_entry = 15'd101;
      7'd1: low_entry = 15'd302;
      7'd2: low_entry = 15'd503;
      7'd3: low_entry = 15'd704;
      7'd4: low_entry = 15'd905;
      7'd5: low_entry = 15'd1106;
      7'd6: low_entry = 15'd1307;
      7'd7: low_entry = 15'd1507;
      7'd8: low_entry = 15'd1708;
      7'd9: low_entry = 15'd1909;
      7'd10: low_entry = 15'd2110;
      7'd11: low_entry = 15'd2310;
      7'd12: low_entry = 15'd2511;
      7'd13: low_entry = 15'd2711;
      7'd14: low_entry = 15'd2911;
      7'd15: low_entry = 15'd3112;
      7'd16: low_entry = 15'd3312;
      7'd17: low_entry = 15'd3512;
      7'd18: low_entry = 15'd3712;
      7'd19: low_entry = 15'd3911;
      7'd20: low_entry = 15'd4111;
      7'd21: low_entry = 15'd4310;
      7'd22: low_entry = 15'd4509;
      7'd23: low_entry = 15'd4708;
      7'd24: low_entry = 15'd4907;
      7'd25: low_entry = 15'd5106;
      7'd26: low_entry = 15'd5305;
      7'd27: low_entry = 15'd5503;
      7'd28: low_entry = 15'd5701;
      7'd29: low_entry = 15'd5899;
      7'd30: low_entry = 15'd6096;
      7'd31: low_entry = 15'd6294;
      7'd32: low_entry = 15'd6491;
      7'd33: low_entry = 15'd6688;
      7'd34: low_entry = 15'd6885;
      7'd35: low_entry = 15'd7081;
      7'd36: low_entry = 15'd7277;
      7'd37: low_entry = 15'd7473;
      7'd38: low_entry = 15'd7669;
      7'd39: low_entry = 15'd7864;
      7'd40: low_entry = 15'd8059;
      7'd41: low_entry = 15'd8254;
      7'd42: low_entry = 15'd8448;
      7'd43: low_entry = 15'd8642;
      7'd44: low_entry = 15'd8836;
      7'd45: low_entry = 15'd9030;
      7'd46: low_entry = 15'd9223;
      7'd47: low_entry = 15'd9416;
      7'd48: low_entry = 15'd9608;
      7'd49: low_entry = 15'd9800;
      7'd50: low_entry = 15'd9992;
      7'd51: low_entry = 15'd10183;
      7'd52: low_entry = 15'd10374;
      7'd53: low_entry = 15'd10564;
      7'd54: low_entry = 15'd10754;
      7'd55: low_entry = 15'd10944;
      7'd56: low_entry = 15'd11133;
      7'd57: low_entry = 15'd11322;
      7'd58: low_entry = 15'd11511;
      7'd59: low_entry = 15'd11699;
      7'd60: low_entry = 15'd11886;
      7'd61: low_entry = 15'd12074;
      7'd62: low_entry = 15'd12260;
      7'd63: low_entry = 15'd12446;
      7'd64: low_entry = 15'd12632;
      7'd65: low_entry = 15'd12817;
      7'd66: low_entry = 15'd13002;
      7'd67: low_entry = 15'd13187;
      7'd68: low_entry = 15'd13370;
      7'd69: low_entry = 15'd13554;
      7'd70: low_entry = 15'd13736;
      7'd71: low_entry = 15'd13919;
      7'd72: low_entry = 15'd14101;
      7'd73: low_entry = 15'd14282;
      7'd74: low_entry = 15'd14462;
      7'd75: low_entry = 15'd14643;
      7'd76: low_entry = 15'd14822;
      7'd77: low_entry = 15'd15001;
      7'd78: low_entry = 15'd15180;
      7'd79: low_entry = 15'd15358;
      7'd80: low_entry = 15'd15535;
      7'd81: low_entry = 15'd15712;
      7'd82: low_entry = 15'd15888;
      7'd83: low_entry = 15'd16063;
      7'd84: low_entry = 15'd16238;
      7'd85: low_entry = 15'd16413;
      7'd86: low_entry = 15'd16586;
      7'd87: low_entry = 15'd16759;
      7'd88: low_entry = 15'd16932;
      7'd89: low_entry = 15'd17104;
      7'd90: low_entry = 15'd17275;
      7'd91: low_entry = 15'd17445;
      7'd92: low_entry = 15'd17615;
      7'd93: low_entry = 15'd17784;
      7'd94: low_entry = 15'd17953;
      7'd95: low_entry = 15'd18121;
      7'd96: low_entry = 15'd18288;
      7'd97: low_entry = 15'd18454;
      7'd98: low_entry = 15'd18620;
      7'd99: low_entry = 15'd18785;
      7'd100: low_entry = 15'd18950;
      7'd101: low_entry = 15'd19113;
      7'd102: low_entry = 15'd19276;
      7'd103: low_entry = 15'd19438;
      7'd104: low_entry = 15'd19600;
      7'd105: low_entry = 15'd19761;
      7'd106: low_entry = 15'd19921;
      7'd107: low_entry = 15'd20080;
      7'd108: low_entry = 15'd20238;
      7'd109: low_entry = 15'd20396;
      7'd110: low_entry = 15'd20553;
      7'd111: low_entry = 15'd20709;
      7'd112: low_entry = 15'd20865;
      7'd113: low_entry = 15'd21019;
      7'd114: low_entry = 15'd21173;
      7'd115: low_entry = 15'd21326;
      7'd116: low_entry = 15'd21479;
      7'd117: low_entry = 15'd21630;
      7'd118: low_entry = 15'd21781;
      7'd119: low_entry = 15'd21930;
      7'd120: low_entry = 15'd22079;
      7'd121: low_entry = 15'd22227;
      7'd122: low_entry = 15'd22375;
      7'd123: low_entry = 15'd22521;
      7'd124: low_entry = 15'd22667;
      7'd125: low_entry = 15'd22812;
      7'd126: low_entry = 15'd22956;
      7'd127: low_entry = 15'd23099;
    endcase
  end

  // HIGH HALF
  logic [14:0] high_entry;

  always_comb begin
    case (high_index)
      7'd0: high_entry = 15'd23241;
      7'd1: high_entry = 15'd23382;
      7'd2: high_entry = 15'd23522;
      7'd3: high_entry = 15'd23662;
      7'd4: high_entry = 15'd23801;
      7'd5: high_entry = 15'd23938;
      7'd6: high_entry = 15'd24075;
      7'd7: high_entry = 15'd24211;
      7'd8: high_entry = 15'd24346;
      7'd9: high_entry = 15'd24480;
      7'd10: high_entry = 15'd24613;
      7'd11: high_entry = 15'd24746;
      7'd12: high_entry = 15'd24877;
      7'd13: high_entry = 15'd25007;
      7'd14: high_entry = 15'd25137;
      7'd15: high_entry = 15'd25265;
      7'd16: high_entry = 15'd25393;
      7'd17: high_entry = 15'd25519;
      7'd18: high_entry = 15'd25645;
      7'd19: high_entry = 15'd25770;
      7'd20: high_entry = 15'd25893;
      7'd21: high_entry = 15'd26016;
      7'd22: high_entry = 15'd26138;
      7'd23: high_entry = 15'd26259;
      7'd24: high_entry = 15'd26378;
      7'd25: high_entry = 15'd26497;
      7'd26: high_entry = 15'd26615;
      7'd27: high_entry = 15'd26732;
      7'd28: high_entry = 15'd26848;
      7'd29: high_entry = 15'd26962;
      7'd30: high_entry = 15'd27076;
      7'd31: high_entry = 15'd27189;
      7'd32: high_entry = 15'd27300;
      7'd33: high_entry = 15'd27411;
      7'd34: high_entry = 15'd27521;
      7'd35: high_entry = 15'd27629;
      7'd36: high_entry = 15'd27737;
      7'd37: high_entry = 15'd27843;
      7'd38: high_entry = 15'd27949;
      7'd39: high_entry = 15'd28053;
      7'd40: high_entry = 15'd28157;
      7'd41: high_entry = 15'd28259;
      7'd42: high_entry = 15'd28360;
      7'd43: high_entry = 15'd28460;
      7'd44: high_entry = 15'd28560;
      7'd45: high_entry = 15'd28658;
      7'd46: high_entry = 15'd28755;
      7'd47: high_entry = 15'd28850;
      7'd48: high_entry = 15'd28945;
      7'd49: high_entry = 15'd29039;
      7'd50: high_entry = 15'd29131;
      7'd51: high_entry = 15'd29223;
      7'd52: high_entry = 15'd29313;
      7'd53: high_entry = 15'd29403;
      7'd54: high_entry = 15'd29491;
      7'd55: high_entry = 15'd29578;
      7'd56: high_entry = 15'd29664;
      7'd57: high_entry = 15'd29749;
      7'd58: high_entry = 15'd29832;
      7'd59: high_entry = 15'd29915;
      7'd60: high_entry = 15'd29997;
      7'd61: high_entry = 15'd30077;
      7'd62: high_entry = 15'd30156;
      7'd63: high_entry = 15'd30234;
      7'd64: high_entry = 15'd30311;
      7'd65: high_entry = 15'd30387;
      7'd66: high_entry = 15'd30462;
      7'd67: high_entry = 15'd30535;
      7'd68: high_entry = 15'd30607;
      7'd69: high_entry = 15'd30679;
      7'd70: high_entry = 15'd30749;
      7'd71: high_entry = 15'd30818;
      7'd72: high_entry = 15'd30885;
      7'd73: high_entry = 15'd30952;
      7'd74: high_entry = 15'd31017;
      7'd75: high_entry = 15'd31082;
      7'd76: high_entry = 15'd31145;
      7'd77: high_entry = 15'd31206;
      7'd78: high_entry = 15'd31267;
      7'd79: high_entry = 15'd31327;
      7'd80: high_entry = 15'd31385;
      7'd81: high_entry = 15'd31442;
      7'd82: high_entry = 15'd31498;
      7'd83: high_entry = 15'd31553;
      7'd84: high_entry = 15'd31607;
      7'd85: high_entry = 15'd31659;
      7'd86: high_entry = 15'd31710;
      7'd87: high_entry = 15'd31760;
      7'd88: high_entry = 15'd31809;
      7'd89: high_entry = 15'd31857;
      7'd90: high_entry = 15'd31903;
      7'd91: high_entry = 15'd31949;
      7'd92: high_entry = 15'd31993;
      7'd93: high_entry = 15'd32036;
      7'd94: high_entry = 15'd32077;
      7'd95: high_entry = 15'd32118;
      7'd96: high_entry = 15'd32157;
      7'd97: high_entry = 15'd32195;
      7'd98: high_entry = 15'd32232;
      7'd99: high_entry = 15'd32267;
      7'd100: high_entry = 15'd32302;
      7'd101: high_entry = 15'd32335;
      7'd102: high_entry = 15'd32367;
      7'd103: high_entry = 15'd32397;
      7'd104: high_entry = 15'd32427;
      7'd105: high_entry = 15'd32455;
      7'd106: high_entry = 15'd32482;
      7'd107: high_entry = 15'd32508;
      7'd108: high_entry = 15'd32533;
      7'd109: high_entry = 15'd32556;
      7'd110: high_entry = 15'd32578;
      7'd111: high_entry = 15'd32599;
      7'd112: high_entry = 15'd32619;
      7'd113: high_entry = 15'd32637;
      7'd114: high_entry = 15'd32655;
      7'd115: high_entry = 15'd32671;
      7'd116: high_entry = 15'd32685;
      7'd117: high_entry = 15'd32699;
      7'd118: high_entry = 15'd32711;
      7'd119: high_entry = 15'd32722;
      7'd120: high_entry = 15'd32732;
      7'd121: high_entry = 15'd32741;
      7'd122: high_entry = 15'd32748;
      7'd123: high_entry = 15'd32755;
      7'd124: high_entry = 15'd32759;
      7'd125: high_entry = 15'd32763;
      7'd126: high_entry = 15'd32766;
      7'd127: high_entry = 15'd32767;
    endcase
  end

  // LOOKUP STAGE
  // Quadrant q turns (T[255-i], T[i]) into (c, s), (-T[i], T[255-i]), (-T[255-i], -T[i]) or (T[i], -T[255-i]).
  logic        swap;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  assign swap = quadrant[0] ^ offset[7];

  always_ff @(posedge clk) begin
    cosine_magnitude <= swap ? low_entry : high_entry;
    sine_magnitude   <= swap ? high_entry : low_entry;
    cosine_negative  <= quadrant[0] ^ quadrant[1];
    sine_negative    <= quadrant[1];
  end

  // SIGN STAGE
  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
    sine   <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
  end

endmodule
