// Tridiagonal solve: bisection and inverse iteration

module tridiagonal_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        layer,
  output logic        done,
  output logic [1:0]  usable,

  output logic        mem_re,
  output logic [5:0]  mem_raddr,
  input  logic [63:0] mem_rdata,
  output logic        mem_we,
  output logic [5:0]  mem_waddr,
  output logic [63:0] mem_wdata
);

  // Floats are {sign, exponent[11:0], mantissa[23:0]}, as in float_unit
  localparam logic [36:0] ZERO = '0;
  localparam logic [36:0] ONE = {1'b0, -12'sd23, 24'h800000};
  localparam logic [36:0] BOUND = {1'b0, 12'sd12, 24'h800000};
  localparam logic [36:0] THREE = {1'b0, -12'sd22, 24'hc00000};
  localparam logic [36:0] USABLE_FIRST = {1'b0, 12'sd4, 24'h800000};
  localparam int USABLE_RATIO_BITS = 14;
  localparam int TINY_SHIFT = 40;

  // Sources and destinations
  localparam logic [4:0] R_T1 = 5'd8;
  localparam logic [4:0] R_T2 = 5'd9;
  localparam logic [4:0] R_Y = 5'd10;
  localparam logic [4:0] R_FIRST = 5'd11;
  localparam logic [4:0] R_G4 = 5'd12;
  localparam logic [4:0] R_G5 = 5'd13;
  localparam logic [4:0] R_G6 = 5'd14;
  localparam logic [4:0] R_G7 = 5'd15;
  localparam logic [4:0] S_LOW = 5'd16;
  localparam logic [4:0] S_HIGH = 5'd17;
  localparam logic [4:0] S_ZERO = 5'd18;
  localparam logic [4:0] S_ONE = 5'd19;
  localparam logic [4:0] S_BOUND = 5'd20;
  localparam logic [4:0] S_THREE = 5'd21;
  localparam logic [4:0] S_START = 5'd22;
  localparam logic [4:0] S_FIX = 5'd23;
  localparam logic [4:0] R_ZK = 5'd24;
  localparam logic [4:0] R_ZK_AFTER = 5'd25;
  localparam logic [4:0] R_ZK_BEFORE = 5'd26;

  // Word addresses and their index
  localparam logic [5:0] M_ALPHA = 6'd32;
  localparam logic [5:0] M_NORM = 6'd40;
  localparam logic [5:0] M_FACTOR = 6'd48;
  localparam logic [5:0] M_FIRST = 6'd56;
  localparam logic [1:0] I_NONE = 2'd0;
  localparam logic [1:0] I_K = 2'd1;
  localparam logic [1:0] I_K_BEFORE = 2'd2;

  typedef enum logic [5:0] {
    O_ADD, O_SUB, O_MUL, O_DIV, O_CVTN, O_CVTA,
    O_MOV, O_HALF, O_SCALE, O_CLAMP, O_SEED, O_TOFIX,
    O_LD, O_LDN, O_ST,
    O_CINIT, O_STURM, O_BISECT, O_USABLE, O_TOP, O_RESCALE,
    O_KSET, O_KLOOP, O_KDLOOP, O_NSET, O_NLOOP,
    O_JZERO, O_JKZ, O_JK7, O_JL0, O_JL1, O_JNUSABLE, O_JBROKEN, O_JMP, O_CALL, O_RET,
    O_CLRUSABLE, O_DONE
  } opcode_t;

  typedef struct packed {
    opcode_t    op;
    logic [4:0] d;
    logic [4:0] a;
    logic [4:0] b;
    logic [5:0] base;
    logic [1:0] index;
    logic [6:0] target;
  } instruction_t;

  function automatic instruction_t ins(input opcode_t op, input logic [4:0] d, input logic [4:0] a,
                                      input logic [4:0] b, input logic [5:0] base, input logic [1:0] index,
                                      input logic [6:0] target);
    // Fill the fields by a concatenation in their order, because a reader drops member
    // writes to a local structure
    ins = {op, d, a, b, base, index, target};
  endfunction

  function automatic instruction_t alu(input opcode_t op, input logic [4:0] d, input logic [4:0] a,
                                      input logic [4:0] b);
    alu = ins(op, d, a, b, 6'd0, I_NONE, 7'd0);
  endfunction

  function automatic instruction_t memory(input opcode_t op, input logic [5:0] base, input logic [1:0] index,
                                         input logic [4:0] high, input logic [4:0] low);
    memory = ins(op, 5'd0, high, low, base, index, 7'd0);
  endfunction

  function automatic instruction_t jump(input opcode_t op, input logic [4:0] a, input logic [6:0] target);
    jump = ins(op, 5'd0, a, 5'd0, 6'd0, I_NONE, target);
  endfunction

  // Program: inputs, then per layer bisection, factorization, inverse iteration and weights
  localparam logic [6:0] P_LAYER = 7'd16;
  localparam logic [6:0] P_ORTHOGONALIZE = 7'd106;
  localparam logic [6:0] P_RSQRT = 7'd118;

  function automatic instruction_t program_word(input logic [6:0] pc);
    case (pc)
      // alpha_k, beta^2_(k-1) = n_k / n_(k-1) 2^(2 scale), 1/sqrt(n_k)
      7'd0:   program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd1:   program_word = memory(O_LDN, M_NORM, I_K, 5'd0, 5'd0);
      7'd2:   program_word = alu(O_CVTN, R_T1, 5'd0, 5'd0);
      7'd3:   program_word = jump(O_JKZ, 5'd0, 7'd9);
      7'd4:   program_word = alu(O_MOV, R_T2, S_ZERO, 5'd0);
      7'd5:   program_word = jump(O_JBROKEN, 5'd0, 7'd8);
      7'd6:   program_word = alu(O_DIV, R_T2, R_T1, R_G4);
      7'd7:   program_word = alu(O_SCALE, R_T2, R_T2, 5'd0);
      7'd8:   program_word = memory(O_ST, M_ALPHA, I_K_BEFORE, R_T2, R_G5);
      7'd9:   program_word = alu(O_MOV, R_G4, R_T1, 5'd0);
      7'd10:  program_word = jump(O_CALL, 5'd0, P_RSQRT);
      7'd11:  program_word = memory(O_ST, M_NORM, I_K, S_ZERO, R_Y);
      7'd12:  program_word = memory(O_LD, M_ALPHA, I_K, 5'd0, 5'd0);
      7'd13:  program_word = alu(O_CVTA, R_G5, 5'd0, 5'd0);
      7'd14:  program_word = jump(O_KLOOP, 5'd8, 7'd1);
      7'd15:  program_word = memory(O_ST, M_ALPHA, I_K_BEFORE, S_ZERO, R_G5);

      // Bisection between -2^35 and 2^35: mid in z0, term in z1, beta^2_(k-1) in z2,
      // last in g6 and the one before in g7
      7'd16:  program_word = alu(O_SUB, R_G4, S_ZERO, S_BOUND);
      7'd17:  program_word = alu(O_MOV, R_G5, S_BOUND, 5'd0);
      7'd18:  program_word = jump(O_NSET, 5'd0, 7'd24);
      7'd19:  program_word = alu(O_ADD, R_T1, R_G4, R_G5);
      7'd20:  program_word = alu(O_HALF, 5'd0, R_T1, 5'd0);
      7'd21:  program_word = jump(O_CINIT, 5'd0, 7'd0);
      7'd22:  program_word = alu(O_MOV, R_G7, S_ZERO, 5'd0);
      7'd23:  program_word = alu(O_MOV, R_G6, S_ONE, 5'd0);
      7'd24:  program_word = memory(O_LD, M_ALPHA, I_K, 5'd0, 5'd0);
      7'd25:  program_word = alu(O_SUB, 5'd1, S_LOW, 5'd0);
      7'd26:  program_word = alu(O_MUL, 5'd1, 5'd1, R_G6);
      7'd27:  program_word = jump(O_JKZ, 5'd0, 7'd30);
      7'd28:  program_word = alu(O_MUL, R_T2, 5'd2, R_G7);
      7'd29:  program_word = alu(O_SUB, 5'd1, 5'd1, R_T2);
      7'd30:  program_word = alu(O_MOV, R_G7, R_G6, 5'd0);
      7'd31:  program_word = jump(O_STURM, 5'd0, 7'd0);
      7'd32:  program_word = alu(O_MOV, 5'd2, S_HIGH, 5'd0);
      7'd33:  program_word = jump(O_KLOOP, 5'd8, 7'd24);
      7'd34:  program_word = jump(O_BISECT, 5'd0, 7'd0);
      7'd35:  program_word = jump(O_NLOOP, 5'd0, 7'd19);
      7'd36:  program_word = alu(O_ADD, R_T1, R_G4, R_G5);
      7'd37:  program_word = alu(O_HALF, R_G4, R_T1, 5'd0);
      7'd38:  program_word = jump(O_USABLE, 5'd0, 7'd0);
      7'd39:  program_word = jump(O_JNUSABLE, 5'd0, 7'd103);

      // LDL^T at sigma: 1/d_k in g5, beta_k in g6, l_k in g7
      7'd40:  program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd41:  program_word = memory(O_LD, M_ALPHA, I_K, 5'd0, 5'd0);
      7'd42:  program_word = alu(O_SUB, R_T1, S_LOW, R_G4);
      7'd43:  program_word = jump(O_JKZ, 5'd0, 7'd46);
      7'd44:  program_word = alu(O_MUL, R_T2, R_G6, R_G7);
      7'd45:  program_word = alu(O_SUB, R_T1, R_T1, R_T2);
      7'd46:  program_word = alu(O_CLAMP, R_T1, R_T1, 5'd0);
      7'd47:  program_word = alu(O_DIV, R_G5, S_ONE, R_T1);
      7'd48:  program_word = jump(O_JK7, 5'd0, 7'd57);
      7'd49:  program_word = alu(O_MOV, R_G6, S_ZERO, 5'd0);
      7'd50:  program_word = alu(O_MOV, R_T1, S_HIGH, 5'd0);
      7'd51:  program_word = jump(O_JZERO, R_T1, 7'd54);
      7'd52:  program_word = jump(O_CALL, 5'd0, P_RSQRT);
      7'd53:  program_word = alu(O_MUL, R_G6, R_T1, R_Y);
      7'd54:  program_word = alu(O_MUL, R_G7, R_G6, R_G5);
      7'd55:  program_word = memory(O_ST, M_FACTOR, I_K, R_G7, R_G5);
      7'd56:  program_word = jump(O_KLOOP, 5'd8, 7'd41);
      7'd57:  program_word = memory(O_ST, M_FACTOR, I_K, S_ZERO, R_G5);

      // Inverse iteration from a fixed start
      7'd58:  program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd59:  program_word = alu(O_MOV, R_ZK, S_START, 5'd0);
      7'd60:  program_word = jump(O_KLOOP, 5'd8, 7'd59);
      7'd61:  program_word = jump(O_JL0, 5'd0, 7'd63);
      7'd62:  program_word = jump(O_CALL, 5'd0, P_ORTHOGONALIZE);
      7'd63:  program_word = jump(O_NSET, 5'd0, 7'd3);
      7'd64:  program_word = jump(O_KSET, 5'd0, 7'd1);
      7'd65:  program_word = memory(O_LD, M_FACTOR, I_K_BEFORE, 5'd0, 5'd0);
      7'd66:  program_word = alu(O_MUL, R_T2, S_HIGH, R_ZK_BEFORE);
      7'd67:  program_word = alu(O_SUB, R_ZK, R_ZK, R_T2);
      7'd68:  program_word = jump(O_KLOOP, 5'd8, 7'd65);
      7'd69:  program_word = memory(O_LD, M_FACTOR, I_K_BEFORE, 5'd0, 5'd0);
      7'd70:  program_word = alu(O_MUL, 5'd7, 5'd7, S_LOW);
      7'd71:  program_word = jump(O_KSET, 5'd0, 7'd6);
      7'd72:  program_word = memory(O_LD, M_FACTOR, I_K, 5'd0, 5'd0);
      7'd73:  program_word = alu(O_MUL, R_T1, R_ZK, S_LOW);
      7'd74:  program_word = alu(O_MUL, R_T2, S_HIGH, R_ZK_AFTER);
      7'd75:  program_word = alu(O_SUB, R_ZK, R_T1, R_T2);
      7'd76:  program_word = jump(O_KDLOOP, 5'd0, 7'd72);
      7'd77:  program_word = jump(O_TOP, R_ZK, 7'd0);
      7'd78:  program_word = jump(O_KLOOP, 5'd8, 7'd77);
      7'd79:  program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd80:  program_word = alu(O_RESCALE, R_ZK, R_ZK, 5'd0);
      7'd81:  program_word = jump(O_KLOOP, 5'd8, 7'd80);
      7'd82:  program_word = jump(O_JL0, 5'd0, 7'd84);
      7'd83:  program_word = jump(O_CALL, 5'd0, P_ORTHOGONALIZE);
      7'd84:  program_word = jump(O_NLOOP, 5'd0, 7'd64);

      // Unit norm, the first vector and the weights -s_k / sqrt(n_k)
      7'd85:  program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd86:  program_word = alu(O_MOV, R_G4, S_ZERO, 5'd0);
      7'd87:  program_word = alu(O_MUL, R_T2, R_ZK, R_ZK);
      7'd88:  program_word = alu(O_ADD, R_G4, R_G4, R_T2);
      7'd89:  program_word = jump(O_KLOOP, 5'd8, 7'd87);
      7'd90:  program_word = jump(O_JZERO, R_G4, 7'd104);
      7'd91:  program_word = alu(O_MOV, R_T1, R_G4, 5'd0);
      7'd92:  program_word = jump(O_CALL, 5'd0, P_RSQRT);
      7'd93:  program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd94:  program_word = alu(O_MUL, R_ZK, R_ZK, R_Y);
      7'd95:  program_word = jump(O_JL1, 5'd0, 7'd97);
      7'd96:  program_word = memory(O_ST, M_FIRST, I_K, S_ZERO, R_ZK);
      7'd97:  program_word = memory(O_LD, M_NORM, I_K, 5'd0, 5'd0);
      7'd98:  program_word = alu(O_MUL, R_T2, R_ZK, S_LOW);
      7'd99:  program_word = alu(O_TOFIX, 5'd0, R_T2, 5'd0);
      7'd100: program_word = memory(O_ST, M_NORM, I_K, S_FIX, S_LOW);
      7'd101: program_word = jump(O_KLOOP, 5'd8, 7'd94);
      7'd102: program_word = jump(O_DONE, 5'd0, 7'd0);
      7'd103: program_word = jump(O_DONE, 5'd0, 7'd0);
      7'd104: program_word = jump(O_CLRUSABLE, 5'd0, 7'd0);
      7'd105: program_word = jump(O_DONE, 5'd0, 7'd0);

      // z = z - (z . f) f
      7'd106: program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd107: program_word = alu(O_MOV, R_G4, S_ZERO, 5'd0);
      7'd108: program_word = memory(O_LD, M_FIRST, I_K, 5'd0, 5'd0);
      7'd109: program_word = alu(O_MUL, R_T2, R_ZK, S_LOW);
      7'd110: program_word = alu(O_ADD, R_G4, R_G4, R_T2);
      7'd111: program_word = jump(O_KLOOP, 5'd8, 7'd108);
      7'd112: program_word = jump(O_KSET, 5'd0, 7'd0);
      7'd113: program_word = memory(O_LD, M_FIRST, I_K, 5'd0, 5'd0);
      7'd114: program_word = alu(O_MUL, R_T2, R_G4, S_LOW);
      7'd115: program_word = alu(O_SUB, R_ZK, R_ZK, R_T2);
      7'd116: program_word = jump(O_KLOOP, 5'd8, 7'd113);
      7'd117: program_word = jump(O_RET, 5'd0, 7'd0);

      // y = 1/sqrt(t1): table seed, then three steps y (3 - t1 y^2) / 2
      7'd118: program_word = alu(O_SEED, R_Y, R_T1, 5'd0);
      7'd119: program_word = jump(O_NSET, 5'd0, 7'd3);
      7'd120: program_word = alu(O_MUL, R_T2, R_Y, R_Y);
      7'd121: program_word = alu(O_MUL, R_T2, R_T1, R_T2);
      7'd122: program_word = alu(O_SUB, R_T2, S_THREE, R_T2);
      7'd123: program_word = alu(O_MUL, R_T2, R_Y, R_T2);
      7'd124: program_word = alu(O_HALF, R_Y, R_T2, 5'd0);
      7'd125: program_word = jump(O_NLOOP, 5'd0, 7'd120);
      7'd126: program_word = jump(O_RET, 5'd0, 7'd0);
      default: program_word = jump(O_DONE, 5'd0, 7'd0);
    endcase
  endfunction

  // Seed of 1/sqrt: eight bits on three mantissa bits and the exponent's parity
  function automatic logic [7:0] seed_mantissa(input logic [3:0] index);
    case (index)
      4'd0:  seed_mantissa = 8'hf8;
      4'd1:  seed_mantissa = 8'hea;
      4'd2:  seed_mantissa = 8'hdf;
      4'd3:  seed_mantissa = 8'hd5;
      4'd4:  seed_mantissa = 8'hcc;
      4'd5:  seed_mantissa = 8'hc5;
      4'd6:  seed_mantissa = 8'hbe;
      4'd7:  seed_mantissa = 8'hb7;
      4'd8:  seed_mantissa = 8'haf;
      4'd9:  seed_mantissa = 8'ha6;
      4'd10: seed_mantissa = 8'h9e;
      4'd11: seed_mantissa = 8'h96;
      4'd12: seed_mantissa = 8'h90;
      4'd13: seed_mantissa = 8'h8b;
      4'd14: seed_mantissa = 8'h86;
      default: seed_mantissa = 8'h82;
    endcase
  endfunction

  // Start of the inverse iteration: 5, -7, 3, 8, -2, 6, -4, 1 over 8
  function automatic logic [36:0] start_value(input logic [2:0] index);
    case (index)
      3'd0: start_value = {1'b0, -12'sd24, 24'ha00000};
      3'd1: start_value = {1'b1, -12'sd24, 24'he00000};
      3'd2: start_value = {1'b0, -12'sd25, 24'hc00000};
      3'd3: start_value = {1'b0, -12'sd23, 24'h800000};
      3'd4: start_value = {1'b1, -12'sd25, 24'h800000};
      3'd5: start_value = {1'b0, -12'sd24, 24'hc00000};
      3'd6: start_value = {1'b1, -12'sd24, 24'h800000};
      default: start_value = {1'b0, -12'sd26, 24'h800000};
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
      less = 1'b0;
    end else if (a_zero) begin
      less = !b[36];
    end else if (b_zero) begin
      less = a[36];
    end else if (a[36] != b[36]) begin
      less = a[36];
    end else if (a[36]) begin
      less = !a_smaller && a[35:0] != b[35:0];
    end else begin
      less = a_smaller;
    end
  endfunction

  // Words hold two floats as {sign, exponent + 151 in 8 bits, 23 mantissa bits}
  function automatic logic [31:0] pack(input logic [36:0] value);
    logic signed [11:0] biased;
    biased = $signed(value[35:24]) + 12'sd151;
    if (value[23:0] == '0 || biased < 12'sd1) begin
      pack = '0;
    end else begin
      pack = {value[36], biased[7:0], value[22:0]};
    end
  endfunction

  function automatic logic [36:0] unpack(input logic [31:0] word);
    if (word[30:23] == '0) begin
      unpack = '0;
    end else begin
      unpack = {word[31], 12'($signed({4'd0, word[30:23]}) - 12'sd151), 1'b1, word[22:0]};
    end
  endfunction

  // State
  logic [36:0]  register_file [16];
  logic [63:0]  word;
  logic [6:0]   pc;
  logic [6:0]   return_pc;
  logic [3:0]   k;
  logic [5:0]   n;
  logic [3:0]   count;
  logic         layer_held;
  logic         running;
  logic [1:0]   phase;
  logic         waiting;
  logic [7:0]   flags;
  logic [7:0]   flags_before;
  logic [31:0]  fixed;
  logic [31:0]  high_half;
  logic [31:0]  low_half;
  logic [5:0]   address_held;
  logic signed [32:0] fix_held;
  logic               fix_left;
  logic               fix_zero;
  logic [4:0]         fix_distance;
  instruction_t current;
  logic [4:0]   select;
  logic [36:0]  value;
  logic [36:0]  value_b;
  logic [5:0]   address;


  function automatic logic [3:0] z_of(input logic [4:0] code, input logic [3:0] k_value);
    case (code)
      R_ZK: z_of = {1'b0, k_value[2:0]};
      R_ZK_AFTER: z_of = {1'b0, 3'(k_value + 4'd1)};
      R_ZK_BEFORE: z_of = {1'b0, 3'(k_value - 4'd1)};
      default: z_of = code[3:0];
    endcase
  endfunction

  // Read a source: a register, a half of the loaded word or a constant
  function automatic logic [36:0] source(input logic [4:0] code, input logic [3:0] k_value,
                                         input logic [63:0] word_value);
    case (code)
      S_LOW: source = unpack(word_value[31:0]);
      S_HIGH: source = unpack(word_value[63:32]);
      S_ZERO: source = ZERO;
      S_ONE: source = ONE;
      S_BOUND: source = BOUND;
      S_THREE: source = THREE;
      S_START: source = start_value(k_value[2:0]);
      default: source = register_file[z_of(code, k_value)];
    endcase
  endfunction

  // Two read ports: arithmetic takes both operands at once, a store takes a then b
  always_comb begin
    select = (phase == 2'd0) ? current.a : current.b;
    value = source(select, k, word);
    value_b = source(current.b, k, word);
    case (current.index)
      I_K: address = current.base + 6'(k);
      I_K_BEFORE: address = current.base + 6'(k) - 6'd1;
      default: address = current.base;
    endcase
  end

  // Float unit
  logic        float_load;
  logic        float_start;
  logic [1:0]  float_op;
  logic [36:0] float_operand_b;
  logic        float_done;
  logic [36:0] float_result;
  logic        arithmetic;
  logic        convert;
  logic [35:0] convert_magnitude;
  logic        convert_sign;
  logic signed [11:0] convert_exponent;

  assign arithmetic = current.op == O_ADD || current.op == O_SUB || current.op == O_MUL || current.op == O_DIV;
  assign convert = current.op == O_CVTN || current.op == O_CVTA;

  always_comb begin
    float_load = running && !waiting && arithmetic;
    float_start = float_load || (running && !waiting && convert);
    case (current.op)
      O_MUL: float_op = 2'd1;
      O_DIV: float_op = 2'd2;
      O_CVTN, O_CVTA: float_op = 2'd3;
      default: float_op = 2'd0;
    endcase
    float_operand_b = value_b;
    if (current.op == O_SUB) begin
      float_operand_b[36] = ~value_b[36] & (value_b[23:0] != '0);
    end
    if (current.op == O_CVTN) begin
      convert_sign = 1'b0;
      convert_magnitude = 36'(word[34:0]);
      convert_exponent = '0;
    end else begin
      convert_sign = word[31];
      convert_magnitude = word[31] ? 36'(-$signed(word[31:0])) : 36'(word[31:0]);
      convert_exponent = 12'sd6 - $signed({7'd0, word[34:32], 2'b00});
    end
  end

  float_unit u_float (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (float_load),
    .operand_a        (value),
    .operand_b        (float_operand_b),
    .start            (float_start),
    .op               (float_op),
    .convert_sign     (convert_sign),
    .convert_magnitude(convert_magnitude),
    .convert_exponent (convert_exponent),
    .done             (float_done),
    .result           (float_result)
  );

  // Special operations work on operand a one cycle after it is read
  logic [36:0]        held;
  always_ff @(posedge clk) begin
    held <= value;
  end

  logic [36:0]        special;
  logic signed [11:0] power;
  logic               odd;
  logic [36:0]        term_used;
  logic [36:0]        first_scaled;
  logic signed [11:0] top_exponent;
  logic               top_seen;
  logic signed [11:0] fix_shift;
  logic signed [32:0] fix_window;
  logic signed [31:0] fix_rounded;
  logic [36:0]        t2_value;

  always_comb begin
    special = held;
    power = $signed(held[35:24]) + 12'sd23;
    odd = power[0];
    case (current.op)
      O_HALF: begin
        if (held[23:0] != '0) begin
          special[35:24] = 12'(held[35:24] - 12'd1);
        end
      end
      O_SCALE: begin
        if (held[23:0] != '0) begin
          special[35:24] = 12'($signed(held[35:24]) + 12'($signed(flags_before[6:0])) * 12'sd2);
        end
      end
      O_CLAMP: begin
        if (less({1'b0, held[35:0]}, ONE)) begin
          special = (held[36] || held[23:0] == '0) ? {1'b1, ONE[35:0]} : ONE;
        end
      end
      O_SEED: begin
        special = {1'b0, 12'(-12'sd24 - ((power - 12'(odd)) >>> 1)), seed_mantissa({odd, held[22:20]}), 16'd0};
      end
      O_RESCALE: begin
        if (held[23:0] != '0) begin
          special[35:24] = 12'(held[35:24] - top_exponent);
        end
      end
      default: begin
      end
    endcase

    // Sturm step: a zero term becomes a tiny one of the other sign
    term_used = register_file[1];
    if (term_used[23:0] == '0) begin
      term_used = {~register_file[R_G7[3:0]][36], 12'(register_file[R_G7[3:0]][35:24] - 12'(TINY_SHIFT)),
                   24'h800000};
    end
    first_scaled = register_file[R_FIRST[3:0]];
    first_scaled[35:24] = 12'(first_scaled[35:24] - 12'(USABLE_RATIO_BITS));

    // Weight: -t2 2^44, rounded half up
    t2_value = register_file[R_T2[3:0]];
    fix_shift = -($signed(t2_value[35:24]) + 12'sd44);
    fix_window = t2_value[36] ? 33'(t2_value[23:0]) : -(33'(t2_value[23:0]));
    if (fix_zero) begin
      fix_rounded = '0;
    end else if (fix_left) begin
      fix_rounded = 32'(fix_held <<< fix_distance);
    end else begin
      fix_rounded = 32'(((fix_held >>> fix_distance) + 33'sd1) >>> 1);
    end
  end

  // Register file port
  logic read_next;
  logic write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_re <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_re <= read_next;
      mem_we <= write_next;
    end
  end

  assign read_next = running && !waiting && phase == 2'd0 && (current.op == O_LD || current.op == O_LDN);
  assign write_next = running && !waiting && phase == 2'd1 && current.op == O_ST;
  assign mem_raddr = address_held;
  assign mem_waddr = address_held;

  // A store packs operand a, then operand b, then writes both halves from registers
  assign mem_wdata = {high_half, low_half};

  // One write port into the registers
  logic        write_enable;
  logic [3:0]  write_address;
  logic [36:0] write_data;

  always_comb begin
    write_enable = 1'b0;
    write_address = z_of(current.d, k);
    write_data = (current.op == O_MOV) ? value : special;
    if (running && waiting && float_done) begin
      write_enable = 1'b1;
      write_data = float_result;
    end else if (running && !waiting) begin
      case (current.op)
        O_MOV: write_enable = 1'b1;
        O_HALF, O_SCALE, O_CLAMP, O_SEED, O_RESCALE: write_enable = phase == 2'd1;
        O_STURM: begin
          write_enable = 1'b1;
          write_address = R_G6[3:0];
          write_data = term_used;
        end
        O_BISECT: begin
          write_enable = 1'b1;
          write_address = (count > (4'd7 - 4'(layer_held))) ? R_G5[3:0] : R_G4[3:0];
          write_data = register_file[0];
        end
        O_USABLE: begin
          write_enable = !layer_held;
          write_address = R_FIRST[3:0];
          write_data = register_file[R_G4[3:0]];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      register_file[write_address] <= write_data;
    end
  end

  // Read the program at every address the sequencer can go to next, from registers alone,
  // and only select among the words once the branch is known. The select is far shorter than
  // a read of the program behind the branch logic.
  typedef enum logic [2:0] {
    F_STAY,
    F_NEXT,
    F_TARGET,
    F_RETURN,
    F_START
  } fetch_t;

  instruction_t word_next;
  instruction_t word_target;
  instruction_t word_return;

  always_comb begin
    word_next = program_word(pc + 7'd1);
    word_target = program_word(current.target);
    word_return = program_word(return_pc);
  end

  // Sequencer; the next instruction is read from the program one cycle ahead
  always_ff @(posedge clk) begin
    logic [6:0] pc_next;
    fetch_t     fetch;
    pc_next = pc;
    fetch = F_STAY;
    if (!rst_n) begin
      running <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      pc_next = '0;
      fetch = F_START;
      usable <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        waiting <= 1'b0;
        phase <= '0;
        pc_next = layer ? P_LAYER : 7'd0;
        fetch = F_START;
        layer_held <= layer;
        if (!layer) begin
          usable <= '0;
        end
        k <= '0;
        n <= '0;
      end else if (running && waiting) begin
        if (float_done) begin
          waiting <= 1'b0;
          phase <= '0;
          pc_next = pc + 7'd1;
          fetch = F_NEXT;
        end
      end else if (running) begin
        pc_next = pc + 7'd1;
        fetch = F_NEXT;
        phase <= '0;
        case (current.op)
          O_ADD, O_SUB, O_MUL, O_DIV: begin
            pc_next = pc;
            fetch = F_STAY;
            waiting <= 1'b1;
          end
          O_CVTN, O_CVTA: begin
            pc_next = pc;
            fetch = F_STAY;
            waiting <= 1'b1;
          end
          O_LD, O_LDN: begin
            address_held <= address;
            if (phase != 2'd2) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= phase + 2'd1;
            end else begin
              word <= mem_rdata;
              if (current.op == O_LDN) begin
                flags_before <= flags;
                flags <= mem_rdata[42:35];
              end
            end
          end
          O_ST: begin
            if (phase == 2'd0) begin
              high_half <= (current.a == S_FIX) ? fixed : pack(value);
              address_held <= address;
            end
            if (phase == 2'd1) begin
              low_half <= pack(value);
            end
            if (phase != 2'd2) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= phase + 2'd1;
            end
          end
          O_MOV: begin
          end
          O_HALF, O_SCALE, O_CLAMP, O_SEED, O_RESCALE: begin
            if (phase == 2'd0) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= 2'd1;
            end
          end
          O_BISECT: begin
          end
          O_TOFIX: begin
            if (phase == 2'd0) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= 2'd1;
              fix_held <= fix_window;
              fix_left <= fix_shift <= 12'sd0;
              fix_zero <= fix_shift > 12'sd26;
              fix_distance <= (fix_shift <= 12'sd0) ? 5'(-fix_shift) : 5'(fix_shift - 12'sd1);
            end else begin
              fixed <= fix_rounded;
            end
          end
          O_CINIT: begin
            count <= '0;
            k <= '0;
          end
          O_STURM: begin
            if (term_used[36] != register_file[R_G7[3:0]][36]) begin
              count <= count + 4'd1;
            end
          end
          O_USABLE: begin
            if (!layer_held) begin
              usable[0] <= !less(register_file[R_G4[3:0]], USABLE_FIRST);
            end else begin
              usable[1] <= usable[0] && !less(register_file[R_G4[3:0]], first_scaled);
            end
          end
          O_TOP: begin
            if (phase == 2'd0) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= 2'd1;
            end else if (held[23:0] != '0 && (!top_seen || $signed(held[35:24]) > top_exponent)) begin
              top_exponent <= held[35:24];
              top_seen <= 1'b1;
            end
          end
          O_KSET: begin
            k <= current.target[3:0];
            top_seen <= 1'b0;
          end
          O_KLOOP: begin
            k <= k + 4'd1;
            if (k + 4'd1 != 4'(current.a)) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_KDLOOP: begin
            if (k != 4'd0) begin
              k <= k - 4'd1;
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_NSET: n <= current.target[5:0];
          O_NLOOP: begin
            n <= n - 6'd1;
            if (n != 6'd1) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JZERO: begin
            if (phase == 2'd0) begin
              pc_next = pc;
              fetch = F_STAY;
              phase <= 2'd1;
            end else if (held[23:0] == '0) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JKZ: begin
            if (k == 4'd0) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JK7: begin
            if (k == 4'd7) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JL0: begin
            if (!layer_held) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JL1: begin
            if (layer_held) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JNUSABLE: begin
            if (!usable[layer_held]) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JBROKEN: begin
            if (flags_before[7]) begin
              pc_next = current.target;
              fetch = F_TARGET;
            end
          end
          O_JMP: begin
            pc_next = current.target;
            fetch = F_TARGET;
          end
          O_CALL: begin
            return_pc <= pc + 7'd1;
            pc_next = current.target;
            fetch = F_TARGET;
          end
          O_RET: begin
            pc_next = return_pc;
            fetch = F_RETURN;
          end
          O_CLRUSABLE: usable[layer_held] <= 1'b0;
          default: begin
            running <= 1'b0;
            done <= 1'b1;
          end
        endcase
      end
    end
    pc <= pc_next;
    case (fetch)
      F_NEXT: current <= word_next;
      F_TARGET: current <= word_target;
      F_RETURN: current <= word_return;
      F_START: current <= (rst_n && layer) ? program_word(P_LAYER) : program_word(7'd0);
      default: begin
      end
    endcase
  end

endmodule
