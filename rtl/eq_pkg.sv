// ============================================================================
// eq_pkg.sv
// Equalizer loop widths, types and arithmetic helpers
// ============================================================================

package eq_pkg;

  // ==========================================================================
  // Widths and frame timing
  // ==========================================================================

  localparam int SAMPLE_WIDTH   = 16;
  localparam int TAP_WIDTH      = 18;
  localparam int MATRIX_WIDTH   = 24;
  localparam int BRANCH_WIDTH   = 17;
  localparam int METRIC_WIDTH   = 20;
  localparam int FRAME_CYCLES   = 64;
  localparam int LAST_STEP      = 60;

  // Frame cycles of the last tap read by the branch metrics, of the branch
  // metrics and of the tentative decision
  localparam int TAP_READ_CYCLE = 20;
  localparam int METRIC_CYCLE   = 23;
  localparam int DECISION_CYCLE = 28;

  localparam int MAX_ANTENNA_LANES = 3;

  // ==========================================================================
  // RLS control word
  // ==========================================================================

  // Write-back kinds of a lane
  localparam logic [2:0] BACK_NONE = 3'd0;
  localparam logic [2:0] BACK_F    = 3'd1;
  localparam logic [2:0] BACK_X    = 3'd2;
  localparam logic [2:0] BACK_K    = 3'd3;
  localparam logic [2:0] BACK_TAP  = 3'd4;
  localparam logic [2:0] BACK_T    = 3'd5;
  localparam logic [2:0] BACK_P    = 3'd6;

  // Operand A: m, x, r, k0 to k4, own result
  localparam logic [3:0] A_M      = 4'd0;
  localparam logic [3:0] A_X      = 4'd1;
  localparam logic [3:0] A_R      = 4'd2;
  localparam logic [3:0] A_K0     = 4'd3;
  localparam logic [3:0] A_RESULT = 4'd8;

  // Operand B: x, f, pi, previous pi, eps, previous eps, linv
  localparam logic [4:0] B_X      = 5'd0;
  localparam logic [4:0] B_F      = 5'd1;
  localparam logic [4:0] B_PI0    = 5'd2;
  localparam logic [4:0] B_PIOLD0 = 5'd7;
  localparam logic [4:0] B_EPS0   = 5'd12;
  localparam logic [4:0] B_EPSOLD0 = 5'd14;
  localparam logic [4:0] B_LINV   = 5'd16;

  typedef struct packed {
    logic       issue;
    logic [3:0] a_select;
    logic [4:0] b_select;
    logic       round22;
    logic [2:0] back_kind;
    logic [3:0] back_index;
  } lane_control_t;

  typedef struct packed {
    lane_control_t [MAX_ANTENNA_LANES-1:0] lane;
    logic [1:0] tap_age;
    logic       stage_valid;
    logic [1:0] stage_lane;
    logic       write_valid;
    logic [2:0] write_word;
    logic [1:0] write_low;
    logic [1:0] write_high;
    logic [1:0] write_age;
    logic       read_valid;
    logic [2:0] read_word;
    logic [1:0] read_age;
    logic       load_valid;
    logic [2:0] load_word;
    logic       pi_valid;
    logic [2:0] pi_index;
    logic       gamma_valid;
    logic [2:0] gamma_index;
    logic       eps_valid;
    logic       eps_component;
    logic       decision;
    logic       normalize;
    logic       seed;
    logic       round_final;
  } rls_control_t;

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic signed [23:0] saturate24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      return 24'sd8388607;
    if (value < -32'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [31:0] value);
    if (value > 32'sd131071)
      return 18'sd131071;
    if (value < -32'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [23:0] value);
    if (value > 24'sd127)
      return 8'sd127;
    if (value < -24'sd128)
      return -8'sd128;
    return value[7:0];
  endfunction

  // Metric a is less than b modulo 2^20
  function automatic logic metric_less(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  // ==========================================================================
  // Reciprocal seed, floor(2^29 / (129 + 2 i))
  // ==========================================================================

  function automatic logic [22:0] reciprocal_seed(input logic [5:0] index);
    logic [22:0] seed;
    case (index)
      6'd0:  seed = 23'd4161790;
      6'd1:  seed = 23'd4098251;
      6'd2:  seed = 23'd4036623;
      6'd3:  seed = 23'd3976821;
      6'd4:  seed = 23'd3918765;
      6'd5:  seed = 23'd3862380;
      6'd6:  seed = 23'd3807595;
      6'd7:  seed = 23'd3754342;
      6'd8:  seed = 23'd3702558;
      6'd9:  seed = 23'd3652183;
      6'd10: seed = 23'd3603160;
      6'd11: seed = 23'd3555436;
      6'd12: seed = 23'd3508960;
      6'd13: seed = 23'd3463683;
      6'd14: seed = 23'd3419559;
      6'd15: seed = 23'd3376546;
      6'd16: seed = 23'd3334601;
      6'd17: seed = 23'd3293686;
      6'd18: seed = 23'd3253763;
      6'd19: seed = 23'd3214795;
      6'd20: seed = 23'd3176750;
      6'd21: seed = 23'd3139595;
      6'd22: seed = 23'd3103300;
      6'd23: seed = 23'd3067833;
      6'd24: seed = 23'd3033168;
      6'd25: seed = 23'd2999278;
      6'd26: seed = 23'd2966137;
      6'd27: seed = 23'd2933720;
      6'd28: seed = 23'd2902004;
      6'd29: seed = 23'd2870967;
      6'd30: seed = 23'd2840586;
      6'd31: seed = 23'd2810842;
      6'd32: seed = 23'd2781714;
      6'd33: seed = 23'd2753184;
      6'd34: seed = 23'd2725233;
      6'd35: seed = 23'd2697843;
      6'd36: seed = 23'd2670999;
      6'd37: seed = 23'd2644684;
      6'd38: seed = 23'd2618882;
      6'd39: seed = 23'd2593579;
      6'd40: seed = 23'd2568760;
      6'd41: seed = 23'd2544411;
      6'd42: seed = 23'd2520520;
      6'd43: seed = 23'd2497074;
      6'd44: seed = 23'd2474059;
      6'd45: seed = 23'd2451465;
      6'd46: seed = 23'd2429280;
      6'd47: seed = 23'd2407492;
      6'd48: seed = 23'd2386092;
      6'd49: seed = 23'd2365070;
      6'd50: seed = 23'd2344414;
      6'd51: seed = 23'd2324116;
      6'd52: seed = 23'd2304167;
      6'd53: seed = 23'd2284557;
      6'd54: seed = 23'd2265278;
      6'd55: seed = 23'd2246321;
      6'd56: seed = 23'd2227680;
      6'd57: seed = 23'd2209345;
      6'd58: seed = 23'd2191309;
      6'd59: seed = 23'd2173566;
      6'd60: seed = 23'd2156108;
      6'd61: seed = 23'd2138927;
      6'd62: seed = 23'd2122019;
      6'd63: seed = 23'd2105376;
      default: seed = '0;
    endcase
    return seed;
  endfunction

endpackage
