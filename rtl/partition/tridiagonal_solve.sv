// Tridiagonal solve: bisection and inverse iteration

module tridiagonal_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         two_layers,
  input  logic [255:0] alpha_value,
  input  logic [23:0]  alpha_gain,
  input  logic [167:0] square_mantissa,
  input  logic [83:0]  square_exponent,
  output logic         done,
  output logic [1:0]   usable,
  output logic [255:0] weights
);

  // Floats are {sign, exponent[11:0], mantissa[23:0]}, as in float_unit
  localparam logic [36:0] ZERO = '0;
  localparam logic [36:0] ONE = {1'b0, -12'sd23, 24'h800000};
  localparam logic [36:0] BOUND = {1'b0, 12'sd12, 24'h800000};
  localparam logic [36:0] THREE = {1'b0, -12'sd22, 24'hc00000};
  localparam logic [36:0] USABLE_FIRST = {1'b0, 12'sd4, 24'h800000};
  localparam int BISECT_STEPS = 36;
  localparam int INVERSE_STEPS = 3;
  localparam int RSQRT_STEPS = 3;
  localparam int USABLE_RATIO_BITS = 14;
  localparam int TINY_SHIFT = 40;

  // Registers
  localparam logic [5:0] R_Z = 6'd0;
  localparam logic [5:0] R_P = 6'd8;
  localparam logic [5:0] R_Q = 6'd16;
  localparam logic [5:0] R_F = 6'd24;
  localparam logic [5:0] R_B = 6'd32;
  localparam logic [5:0] R_LOW = 6'd39;
  localparam logic [5:0] R_HIGH = 6'd40;
  localparam logic [5:0] R_MID = 6'd41;
  localparam logic [5:0] R_LAST = 6'd42;
  localparam logic [5:0] R_BEFORE = 6'd43;
  localparam logic [5:0] R_TERM = 6'd44;
  localparam logic [5:0] R_VALUE = 6'd45;
  localparam logic [5:0] R_FIRST_VALUE = 6'd46;
  localparam logic [5:0] R_Y = 6'd47;
  localparam logic [5:0] R_TOTAL = 6'd48;
  localparam logic [5:0] R_T1 = 6'd49;
  localparam logic [5:0] R_T2 = 6'd50;
  localparam int REGISTERS = 51;

  // Read-only sources
  localparam logic [5:0] S_ALPHA = 6'd56;
  localparam logic [5:0] S_SQUARE = 6'd57;
  localparam logic [5:0] S_START = 6'd58;
  localparam logic [5:0] S_ZERO = 6'd59;
  localparam logic [5:0] S_ONE = 6'd60;
  localparam logic [5:0] S_BOUND = 6'd61;
  localparam logic [5:0] S_THREE = 6'd62;

  // Index modes
  localparam logic [1:0] I_NONE = 2'd0;
  localparam logic [1:0] I_K = 2'd1;
  localparam logic [1:0] I_K_BEFORE = 2'd2;
  localparam logic [1:0] I_K_AFTER = 2'd3;

  typedef enum logic [4:0] {
    O_ADD, O_SUB, O_MUL, O_DIV, O_MOV, O_HALF, O_SEED, O_CLAMP,
    O_STURM, O_CINIT, O_BISECT, O_USABLE, O_RESCALE, O_TOFIX,
    O_KSET, O_KLOOP, O_KDLOOP, O_NSET, O_NLOOP,
    O_JZERO, O_JKZ, O_JK7, O_JL0, O_JNUSABLE, O_JMP, O_CALL, O_RET,
    O_CLRUSABLE, O_NEXTLAYER
  } opcode_t;

  typedef struct packed {
    opcode_t    op;
    logic [5:0] d;
    logic [1:0] d_index;
    logic [5:0] a;
    logic [1:0] a_index;
    logic [5:0] b;
    logic [1:0] b_index;
    logic [6:0] target;
  } instruction_t;

  function automatic instruction_t ins(input opcode_t op, input logic [5:0] d, input logic [1:0] d_index,
                                      input logic [5:0] a, input logic [1:0] a_index,
                                      input logic [5:0] b, input logic [1:0] b_index,
                                      input logic [6:0] target);
    instruction_t i;
    i.op = op;
    i.d = d;
    i.d_index = d_index;
    i.a = a;
    i.a_index = a_index;
    i.b = b;
    i.b_index = b_index;
    i.target = target;
    return i;
  endfunction

  // Program: betas, then per layer bisection, inverse iteration and unit scaling
  function automatic instruction_t program_word(input logic [6:0] pc);
    case (pc)
      // beta_k = square_k / sqrt(square_k)
      7'd0:  return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd1:  return ins(O_MOV, R_T1, I_NONE, S_SQUARE, I_K, 0, I_NONE, 0);
      7'd2:  return ins(O_JZERO, 0, I_NONE, R_T1, I_NONE, 0, I_NONE, 7'd6);
      7'd3:  return ins(O_CALL, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd84);
      7'd4:  return ins(O_MUL, R_B, I_K, R_T1, I_NONE, R_Y, I_NONE, 0);
      7'd5:  return ins(O_JMP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd7);
      7'd6:  return ins(O_MOV, R_B, I_K, S_ZERO, I_NONE, 0, I_NONE, 0);
      7'd7:  return ins(O_KLOOP, 7, I_NONE, 0, I_NONE, 0, I_NONE, 7'd1);

      // Bisection between -2^35 and 2^35
      7'd8:  return ins(O_SUB, R_LOW, I_NONE, S_ZERO, I_NONE, S_BOUND, I_NONE, 0);
      7'd9:  return ins(O_MOV, R_HIGH, I_NONE, S_BOUND, I_NONE, 0, I_NONE, 0);
      7'd10: return ins(O_NSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'(BISECT_STEPS));
      7'd11: return ins(O_ADD, R_T2, I_NONE, R_LOW, I_NONE, R_HIGH, I_NONE, 0);
      7'd12: return ins(O_HALF, R_MID, I_NONE, R_T2, I_NONE, 0, I_NONE, 0);
      7'd13: return ins(O_CINIT, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd14: return ins(O_SUB, R_TERM, I_NONE, S_ALPHA, I_K, R_MID, I_NONE, 0);
      7'd15: return ins(O_MUL, R_TERM, I_NONE, R_TERM, I_NONE, R_LAST, I_NONE, 0);
      7'd16: return ins(O_JKZ, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd19);
      7'd17: return ins(O_MUL, R_T2, I_NONE, S_SQUARE, I_K_BEFORE, R_BEFORE, I_NONE, 0);
      7'd18: return ins(O_SUB, R_TERM, I_NONE, R_TERM, I_NONE, R_T2, I_NONE, 0);
      7'd19: return ins(O_STURM, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd20: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd14);
      7'd21: return ins(O_BISECT, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd22: return ins(O_NLOOP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd11);
      7'd23: return ins(O_ADD, R_T2, I_NONE, R_LOW, I_NONE, R_HIGH, I_NONE, 0);
      7'd24: return ins(O_HALF, R_VALUE, I_NONE, R_T2, I_NONE, 0, I_NONE, 0);
      7'd25: return ins(O_USABLE, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd26: return ins(O_JNUSABLE, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd65);

      // Inverse iteration from a fixed start
      7'd27: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd28: return ins(O_MOV, R_Z, I_K, S_START, I_K, 0, I_NONE, 0);
      7'd29: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd28);
      7'd30: return ins(O_JL0, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd32);
      7'd31: return ins(O_CALL, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd68);
      7'd32: return ins(O_NSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'(INVERSE_STEPS));
      7'd33: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd34: return ins(O_SUB, R_T1, I_NONE, S_ALPHA, I_K, R_VALUE, I_NONE, 0);
      7'd35: return ins(O_JKZ, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd40);
      7'd36: return ins(O_MUL, R_T2, I_NONE, R_B, I_K_BEFORE, R_Q, I_K_BEFORE, 0);
      7'd37: return ins(O_SUB, R_T1, I_NONE, R_T1, I_NONE, R_T2, I_NONE, 0);
      7'd38: return ins(O_MUL, R_T2, I_NONE, R_Q, I_K_BEFORE, R_Z, I_K_BEFORE, 0);
      7'd39: return ins(O_SUB, R_Z, I_K, R_Z, I_K, R_T2, I_NONE, 0);
      7'd40: return ins(O_CLAMP, R_P, I_K, R_T1, I_NONE, 0, I_NONE, 0);
      7'd41: return ins(O_JK7, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd43);
      7'd42: return ins(O_DIV, R_Q, I_K, R_B, I_K, R_P, I_K, 0);
      7'd43: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd34);
      7'd44: return ins(O_DIV, 6'(R_Z + 7), I_NONE, 6'(R_Z + 7), I_NONE, 6'(R_P + 7), I_NONE, 0);
      7'd45: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd6);
      7'd46: return ins(O_DIV, R_T1, I_NONE, R_Z, I_K, R_P, I_K, 0);
      7'd47: return ins(O_MUL, R_T2, I_NONE, R_Q, I_K, R_Z, I_K_AFTER, 0);
      7'd48: return ins(O_SUB, R_Z, I_K, R_T1, I_NONE, R_T2, I_NONE, 0);
      7'd49: return ins(O_KDLOOP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd46);
      7'd50: return ins(O_RESCALE, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd51: return ins(O_JL0, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd53);
      7'd52: return ins(O_CALL, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd68);
      7'd53: return ins(O_NLOOP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd33);

      // Unit norm, then the 16-bit weights
      7'd54: return ins(O_CALL, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd78);
      7'd55: return ins(O_JZERO, 0, I_NONE, R_TOTAL, I_NONE, 0, I_NONE, 7'd66);
      7'd56: return ins(O_MOV, R_T1, I_NONE, R_TOTAL, I_NONE, 0, I_NONE, 0);
      7'd57: return ins(O_CALL, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd84);
      7'd58: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd59: return ins(O_MUL, R_Z, I_K, R_Z, I_K, R_Y, I_NONE, 0);
      7'd60: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd59);
      7'd61: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd62: return ins(O_MOV, R_F, I_K, R_Z, I_K, 0, I_NONE, 0);
      7'd63: return ins(O_TOFIX, 0, I_NONE, R_Z, I_K, 0, I_NONE, 0);
      7'd64: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd62);
      7'd65: return ins(O_NEXTLAYER, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd8);
      7'd66: return ins(O_CLRUSABLE, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      7'd67: return ins(O_JMP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd65);

      // z = z - (z . f) f
      7'd68: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd69: return ins(O_MOV, R_TOTAL, I_NONE, S_ZERO, I_NONE, 0, I_NONE, 0);
      7'd70: return ins(O_MUL, R_T2, I_NONE, R_Z, I_K, R_F, I_K, 0);
      7'd71: return ins(O_ADD, R_TOTAL, I_NONE, R_TOTAL, I_NONE, R_T2, I_NONE, 0);
      7'd72: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd70);
      7'd73: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd74: return ins(O_MUL, R_T2, I_NONE, R_TOTAL, I_NONE, R_F, I_K, 0);
      7'd75: return ins(O_SUB, R_Z, I_K, R_Z, I_K, R_T2, I_NONE, 0);
      7'd76: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd74);
      7'd77: return ins(O_RET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);

      // total = z . z
      7'd78: return ins(O_KSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd0);
      7'd79: return ins(O_MOV, R_TOTAL, I_NONE, S_ZERO, I_NONE, 0, I_NONE, 0);
      7'd80: return ins(O_MUL, R_T2, I_NONE, R_Z, I_K, R_Z, I_K, 0);
      7'd81: return ins(O_ADD, R_TOTAL, I_NONE, R_TOTAL, I_NONE, R_T2, I_NONE, 0);
      7'd82: return ins(O_KLOOP, 8, I_NONE, 0, I_NONE, 0, I_NONE, 7'd80);
      7'd83: return ins(O_RET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);

      // y = 1/sqrt(t1): table seed, then y (3 - t1 y^2) / 2
      7'd84: return ins(O_SEED, R_Y, I_NONE, R_T1, I_NONE, 0, I_NONE, 0);
      7'd85: return ins(O_NSET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'(RSQRT_STEPS));
      7'd86: return ins(O_MUL, R_T2, I_NONE, R_Y, I_NONE, R_Y, I_NONE, 0);
      7'd87: return ins(O_MUL, R_T2, I_NONE, R_T1, I_NONE, R_T2, I_NONE, 0);
      7'd88: return ins(O_SUB, R_T2, I_NONE, S_THREE, I_NONE, R_T2, I_NONE, 0);
      7'd89: return ins(O_MUL, R_T2, I_NONE, R_Y, I_NONE, R_T2, I_NONE, 0);
      7'd90: return ins(O_HALF, R_Y, I_NONE, R_T2, I_NONE, 0, I_NONE, 0);
      7'd91: return ins(O_NLOOP, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd86);
      7'd92: return ins(O_RET, 0, I_NONE, 0, I_NONE, 0, I_NONE, 0);
      default: return ins(O_NEXTLAYER, 0, I_NONE, 0, I_NONE, 0, I_NONE, 7'd8);
    endcase
  endfunction

  // Seed of 1/sqrt: three mantissa bits and the exponent's parity
  function automatic logic [23:0] seed_mantissa(input logic [3:0] index);
    case (index)
      4'd0:  return 24'hf85b42;
      4'd1:  return 24'heaebf4;
      4'd2:  return 24'hdf7482;
      4'd3:  return 24'hd584cc;
      4'd4:  return 24'hcccccc;
      4'd5:  return 24'hc511a2;
      4'd6:  return 24'hbe26ea;
      4'd7:  return 24'hb7ea72;
      4'd8:  return 24'haf9d52;
      4'd9:  return 24'ha61d5e;
      4'd10: return 24'h9e01b2;
      4'd11: return 24'h96fb06;
      4'd12: return 24'h90d0c2;
      4'd13: return 24'h8b5946;
      4'd14: return 24'h867530;
      default: return 24'h820c52;
    endcase
  endfunction

  // Start of the inverse iteration: 5, -7, 3, 8, -2, 6, -4, 1 over 8
  function automatic logic [36:0] start_value(input logic [2:0] index);
    case (index)
      3'd0: return {1'b0, -12'sd24, 24'ha00000};
      3'd1: return {1'b1, -12'sd24, 24'he00000};
      3'd2: return {1'b0, -12'sd25, 24'hc00000};
      3'd3: return {1'b0, -12'sd23, 24'h800000};
      3'd4: return {1'b1, -12'sd25, 24'h800000};
      3'd5: return {1'b0, -12'sd24, 24'hc00000};
      3'd6: return {1'b1, -12'sd24, 24'h800000};
      default: return {1'b0, -12'sd26, 24'h800000};
    endcase
  endfunction

  // Exact a < b
  function automatic logic less(input logic [36:0] a, input logic [36:0] b);
    logic a_zero;
    logic b_zero;
    logic a_smaller;
    a_zero = a[23:0] == '0;
    b_zero = b[23:0] == '0;
    a_smaller = ($signed(a[35:24]) < $signed(b[35:24]))
                || (a[35:24] == b[35:24] && a[23:0] < b[23:0]);
    if (a_zero && b_zero) begin
      return 1'b0;
    end
    if (a_zero) begin
      return !b[36];
    end
    if (b_zero) begin
      return a[36];
    end
    if (a[36] != b[36]) begin
      return a[36];
    end
    if (a[36]) begin
      return !a_smaller && a[35:0] != b[35:0];
    end
    return a_smaller;
  endfunction

  // Fixed alpha (32-bit value at 2^(6 - 4 gain)) to a float
  function automatic logic [36:0] alpha_float(input logic signed [31:0] value, input logic [2:0] gain);
    logic [31:0] magnitude;
    logic [5:0]  length;
    logic signed [11:0] exponent;
    magnitude = value[31] ? -value : value;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    exponent = 12'sd6 - $signed({7'd0, gain, 2'd0}) + $signed({6'd0, length}) - 12'sd24;
    if (length == 6'd0) begin
      return '0;
    end
    if (length > 6'd24) begin
      return {value[31], exponent, 24'(magnitude >> (length - 6'd24))};
    end
    return {value[31], exponent, 24'(magnitude << (6'd24 - length))};
  endfunction

  // 16-bit weight at 2^15 per unit, rounded half away from zero
  function automatic logic signed [15:0] to_fixed(input logic [36:0] value);
    logic signed [12:0] shift;
    logic [24:0]        rounded;
    shift = -13'($signed(value[35:24])) - 13'sd15;
    if (value[23:0] == '0 || shift > 13'sd24) begin
      return '0;
    end
    if (shift <= 13'sd0) begin
      return value[36] ? -16'sd32767 : 16'sd32767;
    end
    rounded = (25'(value[23:0]) + (25'd1 << (shift - 13'sd1))) >> shift;
    if (rounded > 25'd32767) begin
      rounded = 25'd32767;
    end
    return value[36] ? -$signed(16'(rounded)) : $signed(16'(rounded));
  endfunction

  // State
  logic [36:0]   register_file [REGISTERS];
  logic [6:0]    pc;
  logic [6:0]    return_pc;
  logic [3:0]    k;
  logic [5:0]    n;
  logic [3:0]    count;
  logic          layer;
  logic          running;
  logic          waiting;
  instruction_t  current;
  logic [5:0]    d_address;
  logic [36:0]   a_value;
  logic [36:0]   b_value;
  logic          float_start;
  logic [1:0]    float_op;
  logic          float_done;
  logic [36:0]   float_result;

  assign current = program_word(pc);

  function automatic logic [3:0] indexed(input logic [1:0] mode, input logic [3:0] k_value);
    case (mode)
      I_K: return k_value;
      I_K_BEFORE: return k_value - 4'd1;
      I_K_AFTER: return k_value + 4'd1;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [36:0] source(input logic [5:0] address, input logic [1:0] mode,
                                         input logic [3:0] k_value);
    logic [3:0] index;
    logic [5:0] effective;
    index = indexed(mode, k_value);
    effective = address + 6'(index);
    case (address)
      S_ALPHA: return alpha_float(alpha_value[index[2:0]*32 +: 32], alpha_gain[index[2:0]*3 +: 3]);
      S_SQUARE: return {1'b0, square_exponent[index[2:0]*12 +: 12], square_mantissa[index[2:0]*24 +: 24]};
      S_START: return start_value(index[2:0]);
      S_ZERO: return ZERO;
      S_ONE: return ONE;
      S_BOUND: return BOUND;
      S_THREE: return THREE;
      default: return register_file[effective];
    endcase
  endfunction

  assign d_address = current.d + 6'(indexed(current.d_index, k));
  assign a_value = source(current.a, current.a_index, k);
  assign b_value = source(current.b, current.b_index, k);

  always_comb begin
    float_op = 2'd0;
    case (current.op)
      O_MUL: float_op = 2'd1;
      O_DIV: float_op = 2'd2;
      default: float_op = 2'd0;
    endcase
    float_start = running && !waiting
                  && (current.op == O_ADD || current.op == O_SUB || current.op == O_MUL || current.op == O_DIV);
  end

  float_unit u_float (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (float_start),
    .op     (float_op),
    .a      (a_value),
    .b      ((current.op == O_SUB) ? {~b_value[36] & (b_value[23:0] != '0), b_value[35:0]} : b_value),
    .done   (float_done),
    .result (float_result)
  );

  // Sturm step values
  logic [36:0] term_used;
  logic [36:0] last_value;
  logic signed [11:0] top_exponent;
  logic               any_nonzero;
  logic [36:0] first_value_scaled;
  logic signed [11:0] seed_power;

  always_comb begin
    last_value = register_file[R_LAST];
    term_used = register_file[R_TERM];
    if (term_used[23:0] == '0) begin
      term_used = {~last_value[36], 12'(last_value[35:24] - 12'(TINY_SHIFT)), 24'h800000};
    end
    top_exponent = '0;
    any_nonzero = 1'b0;
    for (int z = 0; z < 8; z++) begin
      if (register_file[R_Z + 6'(z)][23:0] != '0) begin
        if (!any_nonzero || $signed(register_file[R_Z + 6'(z)][35:24]) > top_exponent) begin
          top_exponent = register_file[R_Z + 6'(z)][35:24];
        end
        any_nonzero = 1'b1;
      end
    end
    first_value_scaled = register_file[R_FIRST_VALUE];
    first_value_scaled[35:24] = 12'(first_value_scaled[35:24] - 12'(USABLE_RATIO_BITS));
    seed_power = $signed(a_value[35:24]) + 12'sd23;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      pc <= '0;
      usable <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        waiting <= 1'b0;
        pc <= '0;
        layer <= 1'b0;
        usable <= '0;
        k <= '0;
        n <= '0;
      end else if (running && waiting) begin
        if (float_done) begin
          register_file[d_address] <= float_result;
          waiting <= 1'b0;
          pc <= pc + 7'd1;
        end
      end else if (running) begin
        pc <= pc + 7'd1;
        case (current.op)
          O_ADD, O_SUB, O_MUL, O_DIV: begin
            waiting <= 1'b1;
            pc <= pc;
          end
          O_MOV: register_file[d_address] <= a_value;
          O_HALF: begin
            register_file[d_address] <= a_value;
            if (a_value[23:0] != '0) begin
              register_file[d_address][35:24] <= 12'(a_value[35:24] - 12'd1);
            end
          end
          O_SEED: begin
            register_file[d_address] <= {1'b0, 12'(-12'sd24 - ((seed_power - 12'(seed_power[0])) >>> 1)),
                                         seed_mantissa({seed_power[0], a_value[22:20]})};
          end
          O_CLAMP: begin
            register_file[d_address] <= a_value;
            if (less({1'b0, a_value[35:0]}, ONE)) begin
              register_file[d_address] <= (a_value[36] || a_value[23:0] == '0) ? {1'b1, ONE[35:0]} : ONE;
            end
          end
          O_STURM: begin
            if (term_used[36] != last_value[36]) begin
              count <= count + 4'd1;
            end
            register_file[R_BEFORE] <= last_value;
            register_file[R_LAST] <= term_used;
          end
          O_CINIT: begin
            count <= '0;
            k <= '0;
            register_file[R_BEFORE] <= ZERO;
            register_file[R_LAST] <= ONE;
          end
          O_BISECT: begin
            if (count > (4'd7 - 4'(layer))) begin
              register_file[R_HIGH] <= register_file[R_MID];
            end else begin
              register_file[R_LOW] <= register_file[R_MID];
            end
          end
          O_USABLE: begin
            if (!layer) begin
              usable[0] <= !less(register_file[R_VALUE], USABLE_FIRST);
              register_file[R_FIRST_VALUE] <= register_file[R_VALUE];
            end else begin
              usable[1] <= usable[0] && !less(register_file[R_VALUE], first_value_scaled);
            end
          end
          O_RESCALE: begin
            for (int z = 0; z < 8; z++) begin
              if (register_file[R_Z + 6'(z)][23:0] != '0) begin
                register_file[R_Z + 6'(z)][35:24] <= 12'(register_file[R_Z + 6'(z)][35:24] - top_exponent);
              end
            end
          end
          O_TOFIX: weights[(32'(layer) * 8 + 32'(k)) * 16 +: 16] <= to_fixed(a_value);
          O_KSET: k <= current.target[3:0];
          O_KLOOP: begin
            k <= k + 4'd1;
            if (k + 4'd1 != current.d[3:0]) begin
              pc <= current.target;
            end
          end
          O_KDLOOP: begin
            if (k != 4'd0) begin
              k <= k - 4'd1;
              pc <= current.target;
            end
          end
          O_NSET: n <= current.target[5:0];
          O_NLOOP: begin
            n <= n - 6'd1;
            if (n != 6'd1) begin
              pc <= current.target;
            end
          end
          O_JZERO: begin
            if (a_value[23:0] == '0) begin
              pc <= current.target;
            end
          end
          O_JKZ: begin
            if (k == 4'd0) begin
              pc <= current.target;
            end
          end
          O_JK7: begin
            if (k == 4'd7) begin
              pc <= current.target;
            end
          end
          O_JL0: begin
            if (!layer) begin
              pc <= current.target;
            end
          end
          O_JNUSABLE: begin
            if (!usable[layer]) begin
              pc <= current.target;
            end
          end
          O_JMP: pc <= current.target;
          O_CALL: begin
            return_pc <= pc + 7'd1;
            pc <= current.target;
          end
          O_RET: pc <= return_pc;
          O_CLRUSABLE: usable[layer] <= 1'b0;
          O_NEXTLAYER: begin
            if (!layer && two_layers) begin
              layer <= 1'b1;
              pc <= current.target;
            end else begin
              running <= 1'b0;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
