// =============================================================================
// atomic_unit.sv : far-atomic arithmetic in three pipeline stages
// =============================================================================
module atomic_unit
  import nettle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_opcode,
  input  logic [63:0] in_old,
  input  logic [63:0] in_operand,
  input  logic [63:0] in_compare,
  output logic        out_valid,
  output logic [63:0] out_new
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // right shift with sticky bit
  function automatic logic [26:0] align_right(input logic [26:0] value, input logic [7:0] distance);
    logic [26:0] shifted;
    logic [26:0] lost_mask;
    shifted   = value >> distance;
    lost_mask = ~({27{1'b1}} << distance);
    return {shifted[26:1], shifted[0] | (|(value & lost_mask))};
  endfunction

  // leading zeros, balanced tree
  function automatic logic [4:0] count_leading_zeros(input logic [31:0] value);
    logic [15:0]      zero_2;
    logic [15:0]      count_2;
    logic [7:0]       zero_4;
    logic [7:0][1:0]  count_4;
    logic [3:0]       zero_8;
    logic [3:0][2:0]  count_8;
    logic [1:0]       zero_16;
    logic [1:0][3:0]  count_16;
    for (int pair = 0; pair < 16; pair++) begin
      zero_2[pair]  = !value[2*pair+1] && !value[2*pair];
      count_2[pair] = !value[2*pair+1];
    end
    for (int quad = 0; quad < 8; quad++) begin
      zero_4[quad]  = zero_2[2*quad+1] && zero_2[2*quad];
      count_4[quad] = zero_2[2*quad+1] ? {1'b1, count_2[2*quad]} : {1'b0, count_2[2*quad+1]};
    end
    for (int octet = 0; octet < 4; octet++) begin
      zero_8[octet]  = zero_4[2*octet+1] && zero_4[2*octet];
      count_8[octet] = zero_4[2*octet+1] ? {1'b1, count_4[2*octet]} : {1'b0, count_4[2*octet+1]};
    end
    for (int half = 0; half < 2; half++) begin
      zero_16[half]  = zero_8[2*half+1] && zero_8[2*half];
      count_16[half] = zero_8[2*half+1] ? {1'b1, count_8[2*half]} : {1'b0, count_8[2*half+1]};
    end
    return zero_16[1] ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // A1: FP32 operand classes
  // ---------------------------------------------------------------------------
  logic [7:0]  a1_old_exp;
  logic [7:0]  a1_operand_exp;
  logic        a1_old_nan;
  logic        a1_operand_nan;
  logic        a1_old_inf;
  logic        a1_operand_inf;
  logic        a1_nan;
  logic        a1_inf;

  assign a1_old_exp     = in_old[30:23];
  assign a1_operand_exp = in_operand[30:23];
  assign a1_old_nan     = (a1_old_exp == 8'hFF) && (in_old[22:0] != 23'd0);
  assign a1_operand_nan = (a1_operand_exp == 8'hFF) && (in_operand[22:0] != 23'd0);
  assign a1_old_inf     = (a1_old_exp == 8'hFF) && (in_old[22:0] == 23'd0);
  assign a1_operand_inf = (a1_operand_exp == 8'hFF) && (in_operand[22:0] == 23'd0);

  assign a1_nan = a1_old_nan || a1_operand_nan || (a1_old_inf && a1_operand_inf && (in_old[31] != in_operand[31]));
  assign a1_inf = a1_old_inf || a1_operand_inf;

  // ---------------------------------------------------------------------------
  // A1: FP32 magnitude order
  // ---------------------------------------------------------------------------
  logic [23:0] a1_old_significand;
  logic [23:0] a1_operand_significand;
  logic        a1_swap;
  logic [7:0]  a1_distance;
  logic [23:0] a1_small_significand;

  // Denormals are flushed here by giving them a zero significand, so they align like a signed zero.
  assign a1_old_significand     = (a1_old_exp == 8'd0) ? 24'd0 : {1'b1, in_old[22:0]};
  assign a1_operand_significand = (a1_operand_exp == 8'd0) ? 24'd0 : {1'b1, in_operand[22:0]};

  // The smaller operand is picked here, because its path through the shifter and adder is the long one in A2.
  assign a1_swap              = (in_operand[30:0] > in_old[30:0]);
  assign a1_distance          = a1_swap ? (a1_operand_exp - a1_old_exp) : (a1_old_exp - a1_operand_exp);
  assign a1_small_significand = a1_swap ? a1_old_significand : a1_operand_significand;

  // ---------------------------------------------------------------------------
  // A1: compare value
  // ---------------------------------------------------------------------------
  logic a1_equal;

  assign a1_equal = (in_old[31:0] == in_compare[31:0]) && (!in_opcode[4] || (in_old[63:32] == in_compare[63:32]));

  // ---------------------------------------------------------------------------
  // A1/A2 register
  // ---------------------------------------------------------------------------
  logic        a2_valid;
  logic [3:0]  a2_function;
  logic        a2_wide;
  logic [63:0] a2_old;
  logic [63:0] a2_operand;
  logic        a2_equal;
  logic        a2_swap;
  logic [7:0]  a2_distance;
  logic [23:0] a2_small_significand;
  logic        a2_nan;
  logic        a2_inf;

  // The operands are registered whole, because they arrive late from the register files.
  always_ff @(posedge clk) begin
    a2_function          <= in_opcode[3:0];
    a2_wide              <= in_opcode[4];
    a2_old               <= in_old;
    a2_operand           <= in_operand;
    a2_equal             <= a1_equal;
    a2_swap              <= a1_swap;
    a2_distance          <= a1_distance;
    a2_small_significand <= a1_small_significand;
    a2_nan               <= a1_nan;
    a2_inf               <= a1_inf;
  end

  // ---------------------------------------------------------------------------
  // A2: decode
  // ---------------------------------------------------------------------------
  logic        a2_fadd;
  logic        a2_signed;
  logic        a2_min;
  logic        a2_max;

  assign a2_fadd   = (a2_function == AMO_FADD);
  assign a2_signed = (a2_function == AMO_SMIN) || (a2_function == AMO_SMAX);
  assign a2_min    = (a2_function == AMO_SMIN) || (a2_function == AMO_UMIN);
  assign a2_max    = (a2_function == AMO_SMAX) || (a2_function == AMO_UMAX);

  // ---------------------------------------------------------------------------
  // A2: integer functions
  // ---------------------------------------------------------------------------
  logic        a2_low_less;
  logic        a2_high_less;
  logic        a2_high_equal;
  logic        a2_less_32;
  logic        a2_less_64;
  logic        a2_old_less;
  logic        a2_take_operand;
  logic        a2_take_old;
  logic [63:0] a2_sum;
  logic [63:0] a2_int_new;

  // Unsigned halves are compared first and the signs are applied last, to keep the opcode off the compare chain.
  assign a2_low_less   = (a2_old[31:0] < a2_operand[31:0]);
  assign a2_high_less  = (a2_old[63:32] < a2_operand[63:32]);
  assign a2_high_equal = (a2_old[63:32] == a2_operand[63:32]);
  assign a2_less_32    = (a2_signed && (a2_old[31] != a2_operand[31])) ? a2_old[31] : a2_low_less;
  assign a2_less_64    = (a2_signed && (a2_old[63] != a2_operand[63])) ? a2_old[63] : (a2_high_less || (a2_high_equal && a2_low_less));
  assign a2_old_less   = a2_wide ? a2_less_64 : a2_less_32;
  assign a2_sum        = a2_old + a2_operand;

  // one-hot result select
  assign a2_take_operand = (a2_function == AMO_EXCH)
                        || ((a2_function == AMO_CAS) && a2_equal)
                        || (a2_min && !a2_old_less)
                        || (a2_max && a2_old_less);
  assign a2_take_old     = !a2_take_operand
                        && (a2_function != AMO_ADD)
                        && (a2_function != AMO_AND)
                        && (a2_function != AMO_OR)
                        && (a2_function != AMO_XOR);

  assign a2_int_new = ({64{a2_function == AMO_ADD}} & a2_sum)
                    | ({64{a2_function == AMO_AND}} & (a2_old & a2_operand))
                    | ({64{a2_function == AMO_OR}}  & (a2_old | a2_operand))
                    | ({64{a2_function == AMO_XOR}} & (a2_old ^ a2_operand))
                    | ({64{a2_take_operand}}        & a2_operand)
                    | ({64{a2_take_old}}            & a2_old);

  // ---------------------------------------------------------------------------
  // A2: FP32 operand select and alignment
  // ---------------------------------------------------------------------------
  logic        a2_subtract;
  logic        a2_zero_sign;
  logic        a2_sign;
  logic [7:0]  a2_exp;
  logic [23:0] a2_big_significand;
  logic [26:0] a2_small_aligned;
  logic [26:0] a2_addend;

  assign a2_subtract  = a2_old[31] ^ a2_operand[31];
  assign a2_zero_sign = a2_old[31] & a2_operand[31];
  assign a2_sign      = a2_swap ? a2_operand[31] : a2_old[31];
  assign a2_exp       = a2_swap ? a2_operand[30:23] : a2_old[30:23];

  always_comb begin
    if (a2_swap) begin
      a2_big_significand = (a2_operand[30:23] == 8'd0) ? 24'd0 : {1'b1, a2_operand[22:0]};
    end else begin
      a2_big_significand = (a2_old[30:23] == 8'd0) ? 24'd0 : {1'b1, a2_old[22:0]};
    end
  end

  assign a2_small_aligned = align_right({a2_small_significand, 3'b000}, a2_distance);
  assign a2_addend        = a2_small_aligned ^ {27{a2_subtract}};

  // ---------------------------------------------------------------------------
  // A2: significand add
  // ---------------------------------------------------------------------------
  logic [28:0] a2_carry_sum;
  logic [27:0] a2_fp_sum;

  // The subtract carry enters through a low bit of ones, so one adder forms the two's complement.
  // The big operand is never smaller in magnitude, so the difference is never negative.
  assign a2_carry_sum = {1'b0, a2_big_significand, 3'b000, 1'b1} + {a2_subtract, a2_addend, a2_subtract};
  assign a2_fp_sum    = a2_carry_sum[28:1];

  // ---------------------------------------------------------------------------
  // A2/A3 register
  // ---------------------------------------------------------------------------
  logic        a3_valid;
  logic        a3_fadd;
  logic        a3_wide;
  logic [63:0] a3_int_new;
  logic        a3_sign;
  logic [7:0]  a3_exp;
  logic [27:0] a3_sum;
  logic        a3_zero_sign;
  logic        a3_nan;
  logic        a3_inf;

  always_ff @(posedge clk) begin
    a3_fadd          <= a2_fadd;
    a3_wide          <= a2_wide;
    a3_int_new       <= a2_int_new;
    a3_sign          <= a2_sign;
    a3_exp           <= a2_exp;
    a3_sum           <= a2_fp_sum;
    a3_zero_sign     <= a2_zero_sign;
    a3_nan           <= a2_nan;
    a3_inf           <= a2_inf;
  end

  // ---------------------------------------------------------------------------
  // A3: short normalization and rounding
  // ---------------------------------------------------------------------------
  logic [23:0]       a3_short_significand;
  logic              a3_short_guard;
  logic              a3_short_sticky;
  logic signed [9:0] a3_short_exp;
  logic              a3_round_up;
  logic [24:0]       a3_rounded;
  logic signed [9:0] a3_rounded_exp;

  // A sum with at most one leading zero needs a shift of one place at most and is the only kind that rounds.
  always_comb begin
    if (a3_sum[27]) begin
      a3_short_significand = a3_sum[27:4];
      a3_short_guard       = a3_sum[3];
      a3_short_sticky      = |a3_sum[2:0];
      a3_short_exp         = $signed({2'b00, a3_exp}) + 10'sd1;
    end else if (a3_sum[26]) begin
      a3_short_significand = a3_sum[26:3];
      a3_short_guard       = a3_sum[2];
      a3_short_sticky      = |a3_sum[1:0];
      a3_short_exp         = $signed({2'b00, a3_exp});
    end else begin
      a3_short_significand = a3_sum[25:2];
      a3_short_guard       = a3_sum[1];
      a3_short_sticky      = a3_sum[0];
      a3_short_exp         = $signed({2'b00, a3_exp}) - 10'sd1;
    end
  end

  assign a3_round_up    = a3_short_guard & (a3_short_sticky | a3_short_significand[0]);
  assign a3_rounded     = {1'b0, a3_short_significand} + {24'd0, a3_round_up};
  assign a3_rounded_exp = a3_short_exp + $signed({9'd0, a3_rounded[24]});

  // ---------------------------------------------------------------------------
  // A3: long normalization
  // ---------------------------------------------------------------------------
  logic [4:0]        a3_leading_zeros;
  logic [26:0]       a3_long_shifted;
  logic signed [9:0] a3_long_exp;

  // Two or more leading zeros come only from a near-equal difference, which is exact and needs no rounding.
  assign a3_leading_zeros = count_leading_zeros({a3_sum[26:0], 5'b11111});
  assign a3_long_shifted  = a3_sum[26:0] << a3_leading_zeros;
  assign a3_long_exp      = $signed({2'b00, a3_exp}) - $signed({5'd0, a3_leading_zeros});

  // ---------------------------------------------------------------------------
  // A3: result
  // ---------------------------------------------------------------------------
  logic        a3_short;
  logic        a3_zero;
  logic        a3_underflow;
  logic        a3_round_carry;
  logic        a3_overflow;
  logic [31:0] a3_short_result;
  logic [31:0] a3_long_result;
  logic [31:0] a3_settled_result;
  logic [31:0] a3_fp_new;

  // A tiny sum of two normals is exact, so flushing before rounding matches flushing after it.
  assign a3_short     = |a3_sum[27:25];
  assign a3_zero      = (a3_sum == 28'd0);
  assign a3_underflow = a3_short ? (a3_short_exp <= 10'sd0) : (a3_long_exp <= 10'sd0);

  // overflow ahead of the increment
  assign a3_round_carry = a3_round_up & (&a3_short_significand);
  assign a3_overflow    = (a3_short_exp >= 10'sd255) || ((a3_short_exp == 10'sd254) && a3_round_carry);

  assign a3_short_result = a3_overflow ? {a3_sign, 8'hFF, 23'd0} : {a3_sign, a3_rounded_exp[7:0], a3_rounded[22:0]};
  assign a3_long_result  = {a3_sign, a3_long_exp[7:0], a3_long_shifted[25:3]};

  // special cases, then the rounded sum last
  always_comb begin
    if (a3_nan) begin
      a3_settled_result = 32'h7FC0_0000;
    end else if (a3_inf) begin
      a3_settled_result = {a3_sign, 8'hFF, 23'd0};
    end else if (a3_zero) begin
      a3_settled_result = {a3_zero_sign, 31'd0};
    end else if (a3_underflow) begin
      a3_settled_result = {a3_sign, 31'd0};
    end else begin
      a3_settled_result = a3_long_result;
    end
  end

  assign a3_fp_new = (a3_short && !(a3_nan || a3_inf || a3_underflow)) ? a3_short_result : a3_settled_result;

  // ---------------------------------------------------------------------------
  // A3/out register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_new[63:32] <= (a3_wide && !a3_fadd) ? a3_int_new[63:32] : 32'd0;
    out_new[31:0]  <= a3_fadd ? a3_fp_new : a3_int_new[31:0];
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid  <= 1'b0;
      a3_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      a2_valid  <= in_valid;
      a3_valid  <= a2_valid;
      out_valid <= a3_valid;
    end
  end

endmodule
