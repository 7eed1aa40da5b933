// ============================================================================
// chest_rotator.sv  Pilot rotation by a phase ramp and a common phase
// ============================================================================
module chest_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic signed [8:0]  bin,
  input  logic signed [15:0] moves,
  input  logic [9:0]         turn,
  output logic               done,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,

  output logic signed [15:0] mult_a,
  output logic signed [15:0] mult_b,
  input  logic signed [31:0] product
);

  // ==========================================================================
  // Quarter-wave sine, Q1.12
  // ==========================================================================
  function automatic logic [12:0] quarter_sine(input logic [8:0] index);
    case (index)
      9'd0  : quarter_sine = 13'd0;
      9'd1  : quarter_sine = 13'd25;
      9'd2  : quarter_sine = 13'd50;
      9'd3  : quarter_sine = 13'd75;
      9'd4  : quarter_sine = 13'd101;
      9'd5  : quarter_sine = 13'd126;
      9'd6  : quarter_sine = 13'd151;
      9'd7  : quarter_sine = 13'd176;
      9'd8  : quarter_sine = 13'd201;
      9'd9  : quarter_sine = 13'd226;
      9'd10 : quarter_sine = 13'd251;
      9'd11 : quarter_sine = 13'd276;
      9'd12 : quarter_sine = 13'd301;
      9'd13 : quarter_sine = 13'd326;
      9'd14 : quarter_sine = 13'd351;
      9'd15 : quarter_sine = 13'd376;
      9'd16 : quarter_sine = 13'd401;
      9'd17 : quarter_sine = 13'd426;
      9'd18 : quarter_sine = 13'd451;
      9'd19 : quarter_sine = 13'd476;
      9'd20 : quarter_sine = 13'd501;
      9'd21 : quarter_sine = 13'd526;
      9'd22 : quarter_sine = 13'd551;
      9'd23 : quarter_sine = 13'd576;
      9'd24 : quarter_sine = 13'd601;
      9'd25 : quarter_sine = 13'd626;
      9'd26 : quarter_sine = 13'd651;
      9'd27 : quarter_sine = 13'd675;
      9'd28 : quarter_sine = 13'd700;
      9'd29 : quarter_sine = 13'd725;
      9'd30 : quarter_sine = 13'd750;
      9'd31 : quarter_sine = 13'd774;
      9'd32 : quarter_sine = 13'd799;
      9'd33 : quarter_sine = 13'd824;
      9'd34 : quarter_sine = 13'd848;
      9'd35 : quarter_sine = 13'd873;
      9'd36 : quarter_sine = 13'd897;
      9'd37 : quarter_sine = 13'd922;
      9'd38 : quarter_sine = 13'd946;
      9'd39 : quarter_sine = 13'd971;
      9'd40 : quarter_sine = 13'd995;
      9'd41 : quarter_sine = 13'd1020;
      9'd42 : quarter_sine = 13'd1044;
      9'd43 : quarter_sine = 13'd1068;
      9'd44 : quarter_sine = 13'd1092;
      9'd45 : quarter_sine = 13'd1117;
      9'd46 : quarter_sine = 13'd1141;
      9'd47 : quarter_sine = 13'd1165;
      9'd48 : quarter_sine = 13'd1189;
      9'd49 : quarter_sine = 13'd1213;
      9'd50 : quarter_sine = 13'd1237;
      9'd51 : quarter_sine = 13'd1261;
      9'd52 : quarter_sine = 13'd1285;
      9'd53 : quarter_sine = 13'd1309;
      9'd54 : quarter_sine = 13'd1332;
      9'd55 : quarter_sine = 13'd1356;
      9'd56 : quarter_sine = 13'd1380;
      9'd57 : quarter_sine = 13'd1404;
      9'd58 : quarter_sine = 13'd1427;
      9'd59 : quarter_sine = 13'd1451;
      9'd60 : quarter_sine = 13'd1474;
      9'd61 : quarter_sine = 13'd1498;
      9'd62 : quarter_sine = 13'd1521;
      9'd63 : quarter_sine = 13'd1544;
      9'd64 : quarter_sine = 13'd1567;
      9'd65 : quarter_sine = 13'd1591;
      9'd66 : quarter_sine = 13'd1614;
      9'd67 : quarter_sine = 13'd1637;
      9'd68 : quarter_sine = 13'd1660;
      9'd69 : quarter_sine = 13'd1683;
      9'd70 : quarter_sine = 13'd1706;
      9'd71 : quarter_sine = 13'd1729;
      9'd72 : quarter_sine = 13'd1751;
      9'd73 : quarter_sine = 13'd1774;
      9'd74 : quarter_sine = 13'd1797;
      9'd75 : quarter_sine = 13'd1819;
      9'd76 : quarter_sine = 13'd1842;
      9'd77 : quarter_sine = 13'd1864;
      9'd78 : quarter_sine = 13'd1886;
      9'd79 : quarter_sine = 13'd1909;
      9'd80 : quarter_sine = 13'd1931;
      9'd81 : quarter_sine = 13'd1953;
      9'd82 : quarter_sine = 13'd1975;
      9'd83 : quarter_sine = 13'd1997;
      9'd84 : quarter_sine = 13'd2019;
      9'd85 : quarter_sine = 13'd2041;
      9'd86 : quarter_sine = 13'd2062;
      9'd87 : quarter_sine = 13'd2084;
      9'd88 : quarter_sine = 13'd2106;
      9'd89 : quarter_sine = 13'd2127;
      9'd90 : quarter_sine = 13'd2149;
      9'd91 : quarter_sine = 13'd2170;
      9'd92 : quarter_sine = 13'd2191;
      9'd93 : quarter_sine = 13'd2213;
      9'd94 : quarter_sine = 13'd2234;
      9'd95 : quarter_sine = 13'd2255;
      9'd96 : quarter_sine = 13'd2276;
      9'd97 : quarter_sine = 13'd2296;
      9'd98 : quarter_sine = 13'd2317;
      9'd99 : quarter_sine = 13'd2338;
      9'd100: quarter_sine = 13'd2359;
      9'd101: quarter_sine = 13'd2379;
      9'd102: quarter_sine = 13'd2399;
      9'd103: quarter_sine = 13'd2420;
      9'd104: quarter_sine = 13'd2440;
      9'd105: quarter_sine = 13'd2460;
      9'd106: quarter_sine = 13'd2480;
      9'd107: quarter_sine = 13'd2500;
      9'd108: quarter_sine = 13'd2520;
      9'd109: quarter_sine = 13'd2540;
      9'd110: quarter_sine = 13'd2559;
      9'd111: quarter_sine = 13'd2579;
      9'd112: quarter_sine = 13'd2598;
      9'd113: quarter_sine = 13'd2618;
      9'd114: quarter_sine = 13'd2637;
      9'd115: quarter_sine = 13'd2656;
      9'd116: quarter_sine = 13'd2675;
      9'd117: quarter_sine = 13'd2694;
      9'd118: quarter_sine = 13'd2713;
      9'd119: quarter_sine = 13'd2732;
      9'd120: quarter_sine = 13'd2751;
      9'd121: quarter_sine = 13'd2769;
      9'd122: quarter_sine = 13'd2788;
      9'd123: quarter_sine = 13'd2806;
      9'd124: quarter_sine = 13'd2824;
      9'd125: quarter_sine = 13'd2843;
      9'd126: quarter_sine = 13'd2861;
      9'd127: quarter_sine = 13'd2878;
      9'd128: quarter_sine = 13'd2896;
      9'd129: quarter_sine = 13'd2914;
      9'd130: quarter_sine = 13'd2932;
      9'd131: quarter_sine = 13'd2949;
      9'd132: quarter_sine = 13'd2967;
      9'd133: quarter_sine = 13'd2984;
      9'd134: quarter_sine = 13'd3001;
      9'd135: quarter_sine = 13'd3018;
      9'd136: quarter_sine = 13'd3035;
      9'd137: quarter_sine = 13'd3052;
      9'd138: quarter_sine = 13'd3068;
      9'd139: quarter_sine = 13'd3085;
      9'd140: quarter_sine = 13'd3102;
      9'd141: quarter_sine = 13'd3118;
      9'd142: quarter_sine = 13'd3134;
      9'd143: quarter_sine = 13'd3150;
      9'd144: quarter_sine = 13'd3166;
      9'd145: quarter_sine = 13'd3182;
      9'd146: quarter_sine = 13'd3198;
      9'd147: quarter_sine = 13'd3214;
      9'd148: quarter_sine = 13'd3229;
      9'd149: quarter_sine = 13'd3244;
      9'd150: quarter_sine = 13'd3260;
      9'd151: quarter_sine = 13'd3275;
      9'd152: quarter_sine = 13'd3290;
      9'd153: quarter_sine = 13'd3305;
      9'd154: quarter_sine = 13'd3320;
      9'd155: quarter_sine = 13'd3334;
      9'd156: quarter_sine = 13'd3349;
      9'd157: quarter_sine = 13'd3363;
      9'd158: quarter_sine = 13'd3378;
      9'd159: quarter_sine = 13'd3392;
      9'd160: quarter_sine = 13'd3406;
      9'd161: quarter_sine = 13'd3420;
      9'd162: quarter_sine = 13'd3433;
      9'd163: quarter_sine = 13'd3447;
      9'd164: quarter_sine = 13'd3461;
      9'd165: quarter_sine = 13'd3474;
      9'd166: quarter_sine = 13'd3487;
      9'd167: quarter_sine = 13'd3500;
      9'd168: quarter_sine = 13'd3513;
      9'd169: quarter_sine = 13'd3526;
      9'd170: quarter_sine = 13'd3539;
      9'd171: quarter_sine = 13'd3551;
      9'd172: quarter_sine = 13'd3564;
      9'd173: quarter_sine = 13'd3576;
      9'd174: quarter_sine = 13'd3588;
      9'd175: quarter_sine = 13'd3600;
      9'd176: quarter_sine = 13'd3612;
      9'd177: quarter_sine = 13'd3624;
      9'd178: quarter_sine = 13'd3636;
      9'd179: quarter_sine = 13'd3647;
      9'd180: quarter_sine = 13'd3659;
      9'd181: quarter_sine = 13'd3670;
      9'd182: quarter_sine = 13'd3681;
      9'd183: quarter_sine = 13'd3692;
      9'd184: quarter_sine = 13'd3703;
      9'd185: quarter_sine = 13'd3713;
      9'd186: quarter_sine = 13'd3724;
      9'd187: quarter_sine = 13'd3734;
      9'd188: quarter_sine = 13'd3745;
      9'd189: quarter_sine = 13'd3755;
      9'd190: quarter_sine = 13'd3765;
      9'd191: quarter_sine = 13'd3775;
      9'd192: quarter_sine = 13'd3784;
      9'd193: quarter_sine = 13'd3794;
      9'd194: quarter_sine = 13'd3803;
      9'd195: quarter_sine = 13'd3812;
      9'd196: quarter_sine = 13'd3822;
      9'd197: quarter_sine = 13'd3831;
      9'd198: quarter_sine = 13'd3839;
      9'd199: quarter_sine = 13'd3848;
      9'd200: quarter_sine = 13'd3857;
      9'd201: quarter_sine = 13'd3865;
      9'd202: quarter_sine = 13'd3873;
      9'd203: quarter_sine = 13'd3881;
      9'd204: quarter_sine = 13'd3889;
      9'd205: quarter_sine = 13'd3897;
      9'd206: quarter_sine = 13'd3905;
      9'd207: quarter_sine = 13'd3912;
      9'd208: quarter_sine = 13'd3920;
      9'd209: quarter_sine = 13'd3927;
      9'd210: quarter_sine = 13'd3934;
      9'd211: quarter_sine = 13'd3941;
      9'd212: quarter_sine = 13'd3948;
      9'd213: quarter_sine = 13'd3954;
      9'd214: quarter_sine = 13'd3961;
      9'd215: quarter_sine = 13'd3967;
      9'd216: quarter_sine = 13'd3973;
      9'd217: quarter_sine = 13'd3979;
      9'd218: quarter_sine = 13'd3985;
      9'd219: quarter_sine = 13'd3991;
      9'd220: quarter_sine = 13'd3996;
      9'd221: quarter_sine = 13'd4002;
      9'd222: quarter_sine = 13'd4007;
      9'd223: quarter_sine = 13'd4012;
      9'd224: quarter_sine = 13'd4017;
      9'd225: quarter_sine = 13'd4022;
      9'd226: quarter_sine = 13'd4027;
      9'd227: quarter_sine = 13'd4031;
      9'd228: quarter_sine = 13'd4036;
      9'd229: quarter_sine = 13'd4040;
      9'd230: quarter_sine = 13'd4044;
      9'd231: quarter_sine = 13'd4048;
      9'd232: quarter_sine = 13'd4052;
      9'd233: quarter_sine = 13'd4055;
      9'd234: quarter_sine = 13'd4059;
      9'd235: quarter_sine = 13'd4062;
      9'd236: quarter_sine = 13'd4065;
      9'd237: quarter_sine = 13'd4068;
      9'd238: quarter_sine = 13'd4071;
      9'd239: quarter_sine = 13'd4074;
      9'd240: quarter_sine = 13'd4076;
      9'd241: quarter_sine = 13'd4079;
      9'd242: quarter_sine = 13'd4081;
      9'd243: quarter_sine = 13'd4083;
      9'd244: quarter_sine = 13'd4085;
      9'd245: quarter_sine = 13'd4087;
      9'd246: quarter_sine = 13'd4088;
      9'd247: quarter_sine = 13'd4090;
      9'd248: quarter_sine = 13'd4091;
      9'd249: quarter_sine = 13'd4092;
      9'd250: quarter_sine = 13'd4093;
      9'd251: quarter_sine = 13'd4094;
      9'd252: quarter_sine = 13'd4095;
      9'd253: quarter_sine = 13'd4095;
      9'd254: quarter_sine = 13'd4096;
      9'd255: quarter_sine = 13'd4096;
      9'd256: quarter_sine = 13'd4096;
      default: quarter_sine = 13'd0;
    endcase
  endfunction

  function automatic logic [8:0] quarter_index(input logic [8:0] angle);
    return angle[8] ? 9'd256 - 9'(angle[7:0]) : 9'(angle[7:0]);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Step 1 forms the phase b*w/64 modulo 1024 on the shared multiplier, steps
  // 7..10 issue x cos, y cos, x sin, y sin, and the products land three
  // steps later. The table look-up and its sign take one step each. The result is
  // x + jy times exp(+j 2 pi (b w / 65536 + t / 1024)) for a shift w given in
  // 1/64 sample and a common phase t in 1/1024 turn. The inputs must hold
  // still until done.
  logic               busy;
  logic [3:0]         step;
  logic [9:0]         phase;
  logic [9:0]         trig_phase;
  logic [12:0]        table_value;
  logic               table_negative;
  logic signed [15:0] trig;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  always_comb begin
    mult_a = '0;
    mult_b = '0;
    case (step)
      4'd1:    begin mult_a = 16'(bin); mult_b = moves;      end
      4'd7:    begin mult_a = in_re;    mult_b = trig;       end
      4'd8:    begin mult_a = in_im;    mult_b = trig;       end
      4'd9:    begin mult_a = in_re;    mult_b = trig;       end
      4'd10:   begin mult_a = in_im;    mult_b = trig;       end
      default: ;
    endcase
  end

  function automatic logic signed [15:0] round_q12(input logic signed [31:0] value);
    logic signed [31:0] rounded;
    rounded = (value + 32'sd2048) >>> 12;
    if (rounded > 32'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -32'sd32768) begin
      return -16'sd32768;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // The common phase joins the rounding sum above the six bits it drops
  logic [9:0] phase_rounded;

  assign phase_rounded = 10'((product[15:0] + {turn, 6'd32}) >> 6);

  // Cosine first, as the sine a quarter turn on
  assign trig_phase = (step == 4'd5) ? {phase[9:8] + 2'd1, phase[7:0]} : phase;
  assign done       = busy && (step == 4'd14);
  assign out_re     = round_q12(sum_re);
  assign out_im     = round_q12(sum_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      step           <= '0;
      phase          <= '0;
      table_value    <= '0;
      table_negative <= 1'b0;
      trig           <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        step <= 4'd1;
      end else if (busy) begin
        step <= step + 4'd1;
        case (step)
          4'd4:  phase  <= phase_rounded;
          4'd14: begin
                   busy <= 1'b0;
                   step <= '0;
                 end
          default: ;
        endcase
        case (step)
          4'd5,
          4'd7: begin
                  table_value    <= quarter_sine(quarter_index(trig_phase[8:0]));
                  table_negative <= trig_phase[9];
                end
          4'd6,
          4'd8: trig <= table_negative ? -16'(table_value) : 16'(table_value);
          default: ;
        endcase
      end
    end
  end

  // Sums on gated clocks
  logic sum_re_clk;
  logic sum_im_clk;

  clock_gate u_sum_re_gate (
    .clk         (clk),
    .enable      (busy && ((step == 4'd10) || (step == 4'd13))),
    .test_enable (scan_en),
    .gated_clk   (sum_re_clk)
  );

  clock_gate u_sum_im_gate (
    .clk         (clk),
    .enable      (busy && ((step == 4'd11) || (step == 4'd12))),
    .test_enable (scan_en),
    .gated_clk   (sum_im_clk)
  );

  always_ff @(posedge sum_re_clk or negedge rst_n) begin
    if (!rst_n)
      sum_re <= '0;
    else if (step == 4'd10)
      sum_re <= product;
    else
      sum_re <= sum_re - product;
  end

  always_ff @(posedge sum_im_clk or negedge rst_n) begin
    if (!rst_n)
      sum_im <= '0;
    else if (step == 4'd11)
      sum_im <= product;
    else
      sum_im <= sum_im + product;
  end

endmodule
