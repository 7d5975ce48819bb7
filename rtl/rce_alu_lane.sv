// =============================================================================
// rce_alu_lane.sv          FP32 and BF16 add or max lane
// =============================================================================

module rce_alu_lane (
  input  logic        clk,
  input  logic        op_max,
  input  logic        fmt_bf16,
  input  logic [31:0] old_value,
  input  logic [31:0] update_value,
  output logic [31:0] result
);

  // One datapath serves both formats. In BF16 mode the upper segment holds the
  // value in bits 31:16 and the lower segment the value in bits 15:0. Their
  // significands sit where FP32 keeps fraction bits 22:16 and 6:0, and every
  // shift, carry and count stops at the segment boundary.

  // Leading zeros of a nine-bit field
  function automatic logic [3:0] leading_zeros(input logic [8:0] value);
    leading_zeros = 4'd9;
    for (int i = 0; i < 9; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(8 - i);
      end
    end
  endfunction

  // Alignment distance, saturated where every significand bit is lost
  function automatic logic [4:0] saturate_shift(input logic [7:0] difference, input logic narrow);
    if (narrow) begin
      saturate_shift = (difference[7:4] != '0) ? 5'd15 : {1'b0, difference[3:0]};
    end else begin
      saturate_shift = (difference[7:5] != '0) ? 5'd31 : difference[4:0];
    end
  endfunction

  // ===========================================================================
  // Stage 1: operand register
  // ===========================================================================

  logic [31:0] old_operand;
  logic [31:0] update_operand;
  logic [4:1]  max_pipe;
  logic [4:1]  bf16_pipe;

  always_ff @(posedge clk) begin
    old_operand    <= old_value;
    update_operand <= update_value;
    max_pipe       <= {max_pipe[3:1], op_max};
    bf16_pipe      <= {bf16_pipe[3:1], fmt_bf16};
  end

  // ===========================================================================
  // Stage 2: classify, compare and swap
  // ===========================================================================

  logic       old_upper_sign;
  logic       old_lower_sign;
  logic       update_upper_sign;
  logic       update_lower_sign;
  logic [7:0] old_upper_exponent;
  logic [7:0] old_lower_exponent;
  logic [7:0] update_upper_exponent;
  logic [7:0] update_lower_exponent;

  assign old_upper_sign        = old_operand[31];
  assign old_lower_sign        = old_operand[15];
  assign update_upper_sign     = update_operand[31];
  assign update_lower_sign     = update_operand[15];
  assign old_upper_exponent    = old_operand[30:23];
  assign old_lower_exponent    = old_operand[14:7];
  assign update_upper_exponent = update_operand[30:23];
  assign update_lower_exponent = update_operand[14:7];

  // Classify
  logic old_upper_fraction;
  logic update_upper_fraction;
  logic old_upper_nan;
  logic old_lower_nan;
  logic update_upper_nan;
  logic update_lower_nan;
  logic old_upper_infinity;
  logic old_lower_infinity;
  logic update_upper_infinity;
  logic update_lower_infinity;

  assign old_upper_fraction    = (old_operand[22:16] != '0) || (!bf16_pipe[1] && (old_operand[15:0] != '0));
  assign update_upper_fraction = (update_operand[22:16] != '0) || (!bf16_pipe[1] && (update_operand[15:0] != '0));

  assign old_upper_nan         = (old_upper_exponent == 8'hff) && old_upper_fraction;
  assign old_lower_nan         = (old_lower_exponent == 8'hff) && (old_operand[6:0] != '0);
  assign update_upper_nan      = (update_upper_exponent == 8'hff) && update_upper_fraction;
  assign update_lower_nan      = (update_lower_exponent == 8'hff) && (update_operand[6:0] != '0);
  assign old_upper_infinity    = (old_upper_exponent == 8'hff) && !old_upper_fraction;
  assign old_lower_infinity    = (old_lower_exponent == 8'hff) && (old_operand[6:0] == '0);
  assign update_upper_infinity = (update_upper_exponent == 8'hff) && !update_upper_fraction;
  assign update_lower_infinity = (update_lower_exponent == 8'hff) && (update_operand[6:0] == '0);

  // Magnitude compare on raw bits, so that max sees subnormals as they are
  logic upper_greater;
  logic upper_equal;
  logic lower_not_less;
  logic middle_not_less;
  logic upper_old_larger;
  logic lower_old_larger;

  assign upper_greater    = old_operand[30:16] > update_operand[30:16];
  assign upper_equal      = old_operand[30:16] == update_operand[30:16];
  assign lower_not_less   = old_operand[14:0] >= update_operand[14:0];
  assign middle_not_less  = (old_operand[15] && !update_operand[15]) || ((old_operand[15] == update_operand[15]) && lower_not_less);
  assign upper_old_larger = upper_greater || (upper_equal && (bf16_pipe[1] || middle_not_less));
  assign lower_old_larger = bf16_pipe[1] ? lower_not_less : upper_old_larger;

  // Max winner, or else the larger magnitude, goes on top
  logic upper_keep_old;
  logic lower_keep_old;
  logic upper_take_old;
  logic lower_take_old;

  assign upper_keep_old = (old_upper_sign != update_upper_sign) ? !old_upper_sign : (upper_old_larger != old_upper_sign);
  assign lower_keep_old = (old_lower_sign != update_lower_sign) ? !old_lower_sign : (lower_not_less != old_lower_sign);
  assign upper_take_old = max_pipe[1] ? upper_keep_old : upper_old_larger;
  assign lower_take_old = bf16_pipe[1] ? (max_pipe[1] ? lower_keep_old : lower_not_less) : upper_take_old;

  // Canonical NaN results, including the sum of opposite infinities
  logic upper_invalid;
  logic lower_invalid;
  logic upper_nan;
  logic lower_nan;

  assign upper_invalid = old_upper_infinity && update_upper_infinity && (old_upper_sign != update_upper_sign);
  assign lower_invalid = old_lower_infinity && update_lower_infinity && (old_lower_sign != update_lower_sign);
  assign upper_nan     = old_upper_nan || update_upper_nan || (!max_pipe[1] && upper_invalid);
  assign lower_nan     = old_lower_nan || update_lower_nan || (!max_pipe[1] && lower_invalid);

  // Swap register: the smaller magnitude keeps only its exponent and fraction
  logic [31:0] swap_value;
  logic [30:0] swap_small;
  logic        swap_subtract_upper;
  logic        swap_subtract_lower;
  logic        swap_nan_upper;
  logic        swap_nan_lower;

  always_ff @(posedge clk) begin
    swap_value[31:16]   <= upper_take_old ? old_operand[31:16] : update_operand[31:16];
    swap_value[15:0]    <= lower_take_old ? old_operand[15:0] : update_operand[15:0];
    swap_small[30:16]   <= upper_old_larger ? update_operand[30:16] : old_operand[30:16];
    swap_small[15:0]    <= lower_old_larger ? update_operand[15:0] : old_operand[15:0];
    swap_subtract_upper <= old_upper_sign != update_upper_sign;
    swap_subtract_lower <= bf16_pipe[1] ? (old_lower_sign != update_lower_sign) : (old_upper_sign != update_upper_sign);
    swap_nan_upper      <= upper_nan;
    swap_nan_lower      <= lower_nan;
  end

  // ===========================================================================
  // Stage 3: align the smaller significand
  // ===========================================================================

  // Alignment distances
  logic [7:0] upper_difference;
  logic [7:0] lower_difference;
  logic [4:0] shift_upper;
  logic [4:0] shift_lower;

  assign upper_difference = swap_value[30:23] - swap_small[30:23];
  assign lower_difference = swap_value[14:7] - swap_small[14:7];
  assign shift_upper      = saturate_shift(upper_difference, bf16_pipe[2]);
  assign shift_lower      = bf16_pipe[2] ? saturate_shift(lower_difference, 1'b1) : shift_upper;

  // Smaller significand, zero when flushed or in max mode
  logic        small_zero_upper;
  logic        small_zero_lower;
  logic [23:0] small_significand;

  assign small_zero_upper = max_pipe[2] || (swap_small[30:23] == 8'h00);
  assign small_zero_lower = bf16_pipe[2] ? (max_pipe[2] || (swap_small[14:7] == 8'h00)) : small_zero_upper;

  always_comb begin
    small_significand[23]    = !small_zero_upper;
    small_significand[22:16] = small_zero_upper ? 7'h00 : swap_small[22:16];
    small_significand[15:8]  = (small_zero_upper || bf16_pipe[2]) ? 8'h00 : swap_small[15:8];
    small_significand[7]     = !small_zero_lower && (bf16_pipe[2] || swap_small[7]);
    small_significand[6:0]   = small_zero_lower ? 7'h00 : swap_small[6:0];
  end

  // Right shift with guard and round bits. In BF16 mode the lower ten
  // positions take the lower distance and never receive upper bits.
  localparam logic [49:0] LOWER_KEEP = {10'h000, 10'h003, 10'h03f, 10'h0ff, 10'h1ff};

  logic [25:0] shifted;
  logic [25:0] shift_incoming;

  always_comb begin
    shifted = {small_significand, 2'b00};
    for (int k = 0; k < 5; k++) begin
      shift_incoming = shifted >> (1 << k);
      if (bf16_pipe[2]) begin
        shift_incoming[9:0] = shift_incoming[9:0] & LOWER_KEEP[10*k +: 10];
      end
      if (shift_upper[k]) begin
        shifted[25:10] = shift_incoming[25:10];
      end
      if (shift_lower[k]) begin
        shifted[9:0] = shift_incoming[9:0];
      end
    end
  end

  // Sticky bits
  logic [23:0] lost_wide;
  logic [7:0]  lost_upper;
  logic        wide_sticky;
  logic        lower_sticky;
  logic        upper_sticky;

  for (genvar j = 0; j < 24; j++) begin : lost_wide_bit
    if (j < 8) begin : lower
      assign lost_wide[j] = small_significand[j] && (shift_lower >= 5'(j + 3));
    end else begin : upper
      assign lost_wide[j] = small_significand[j] && (shift_upper >= 5'(j + 3));
    end
  end

  for (genvar j = 0; j < 8; j++) begin : lost_upper_bit
    assign lost_upper[j] = small_significand[16 + j] && (shift_upper >= 5'(j + 3));
  end

  assign wide_sticky  = |lost_wide;
  assign lower_sticky = |lost_wide[7:0];
  assign upper_sticky = |lost_upper;

  // Aligned addend, inverted for a subtraction
  logic [26:0] aligned;

  always_comb begin
    aligned[26:1] = shifted;
    aligned[0]    = wide_sticky;
    if (bf16_pipe[2]) begin
      aligned[16]    = upper_sticky;
      aligned[15:11] = 5'h00;
      aligned[0]     = lower_sticky;
    end
  end

  logic [31:0] align_value;
  logic [26:0] align_addend;
  logic        align_subtract_upper;
  logic        align_subtract_lower;
  logic        align_nan_upper;
  logic        align_nan_lower;

  always_ff @(posedge clk) begin
    align_value          <= swap_value;
    align_addend[26:16]  <= aligned[26:16] ^ {11{swap_subtract_upper}};
    align_addend[15:0]   <= aligned[15:0] ^ {16{swap_subtract_lower}};
    align_subtract_upper <= swap_subtract_upper;
    align_subtract_lower <= swap_subtract_lower;
    align_nan_upper      <= swap_nan_upper;
    align_nan_lower      <= swap_nan_lower;
  end

  // ===========================================================================
  // Stage 4: significand add and leading zero count
  // ===========================================================================

  // Larger significand with carry, hidden and guard positions
  logic [27:0] big_significand;

  always_comb begin
    big_significand = {2'b01, align_value[22:0], 3'b000};
    if (bf16_pipe[3]) begin
      big_significand[18:11] = 8'h00;
      big_significand[10]    = 1'b1;
    end
  end

  // The larger magnitude is on top, so a subtraction never goes negative.
  // The carry into bit 16 is cut in BF16 mode.
  logic [27:0] sum;
  logic        lower_carry_out;
  logic        upper_carry_in;

  assign {lower_carry_out, sum[15:0]} = {1'b0, big_significand[15:0]} + {1'b0, align_addend[15:0]} + 17'(align_subtract_lower);
  assign upper_carry_in               = bf16_pipe[3] ? align_subtract_upper : lower_carry_out;
  assign sum[27:16]                   = big_significand[27:16] + {align_subtract_upper, align_addend[26:16]} + 12'(upper_carry_in);

  // Leading zeros for a long left shift
  logic [3:0] top_zeros;
  logic [3:0] middle_zeros;
  logic [3:0] bottom_zeros;
  logic [4:0] wide_zeros;

  assign top_zeros    = leading_zeros({sum[24:18], 2'b11});
  assign middle_zeros = leading_zeros(sum[17:9]);
  assign bottom_zeros = leading_zeros({sum[8:2], 2'b11});

  always_comb begin
    if (sum[24:18] != '0) begin
      wide_zeros = {1'b0, top_zeros};
    end else if (sum[17:9] != '0) begin
      wide_zeros = 5'd7 + {1'b0, middle_zeros};
    end else begin
      wide_zeros = 5'd16 + {1'b0, bottom_zeros};
    end
  end

  logic [27:0] sum_value;
  logic [4:0]  sum_count_upper;
  logic [4:0]  sum_count_lower;
  logic        sum_sign_upper;
  logic        sum_sign_lower;
  logic [7:0]  sum_exponent_upper;
  logic [7:0]  sum_exponent_lower;
  logic        sum_subtract_upper;
  logic        sum_subtract_lower;
  logic        sum_nan_upper;
  logic        sum_nan_lower;

  always_ff @(posedge clk) begin
    sum_value          <= sum;
    sum_count_upper    <= bf16_pipe[3] ? {1'b0, top_zeros} : wide_zeros;
    sum_count_lower    <= bf16_pipe[3] ? {1'b0, bottom_zeros} : wide_zeros;
    sum_sign_upper     <= align_value[31];
    sum_sign_lower     <= align_value[15];
    sum_exponent_upper <= align_value[30:23];
    sum_exponent_lower <= align_value[14:7];
    sum_subtract_upper <= align_subtract_upper;
    sum_subtract_lower <= align_subtract_lower;
    sum_nan_upper      <= align_nan_upper;
    sum_nan_lower      <= align_nan_lower;
  end

  // ===========================================================================
  // Stage 5: normalize, round and pack
  // ===========================================================================

  // Rounding covers a carry, no shift or a one-bit left shift. A longer left
  // shift only follows an exponent difference of at most one, which is exact.
  logic upper_carry;
  logic upper_hidden;
  logic lower_carry;
  logic lower_hidden;

  assign upper_carry  = sum_value[27];
  assign upper_hidden = sum_value[26];
  assign lower_carry  = bf16_pipe[4] ? sum_value[11] : sum_value[27];
  assign lower_hidden = bf16_pipe[4] ? sum_value[10] : sum_value[26];

  logic [22:0] mantissa;
  logic        guard;
  logic        sticky;

  always_comb begin
    if (upper_carry) begin
      mantissa[22:8] = sum_value[26:12];
    end else if (upper_hidden) begin
      mantissa[22:8] = sum_value[25:11];
    end else begin
      mantissa[22:8] = sum_value[24:10];
    end
    if (lower_carry) begin
      mantissa[7:0] = sum_value[11:4];
      guard         = sum_value[3];
      sticky        = sum_value[2:0] != '0;
    end else if (lower_hidden) begin
      mantissa[7:0] = sum_value[10:3];
      guard         = sum_value[2];
      sticky        = sum_value[1:0] != '0;
    end else begin
      mantissa[7:0] = sum_value[9:2];
      guard         = sum_value[1];
      sticky        = sum_value[0];
    end
  end

  // Round to nearest even, at bit 0 and, for the upper BF16 value, at bit 16
  logic        round_up;
  logic        upper_sticky_narrow;
  logic        upper_round_up;
  logic [22:0] rounded;
  logic        low_carry;
  logic        middle_carry;
  logic        high_carry;

  assign round_up            = guard && (mantissa[0] || sticky);
  assign upper_sticky_narrow = mantissa[14] || ((upper_carry || upper_hidden) && mantissa[13]) || (upper_carry && mantissa[12]);
  assign upper_round_up      = mantissa[15] && (mantissa[16] || upper_sticky_narrow);

  assign rounded[7:0]   = mantissa[7:0] + 8'(round_up);
  assign rounded[15:8]  = mantissa[15:8] + 8'(low_carry);
  assign rounded[22:16] = mantissa[22:16] + 7'(bf16_pipe[4] ? upper_round_up : middle_carry);
  assign low_carry      = round_up && (mantissa[7:0] == 8'hff);
  assign middle_carry   = low_carry && (mantissa[15:8] == 8'hff);
  assign high_carry     = (bf16_pipe[4] ? upper_round_up : middle_carry) && (mantissa[22:16] == 7'h7f);

  // Long left shift, exact. In BF16 mode the upper fraction never receives
  // lower bits.
  localparam logic [114:0] UPPER_BLOCK = {23'h7f0000, 23'h7f0000, 23'h0f0000, 23'h030000, 23'h010000};

  logic [22:0] normalized;
  logic [22:0] normalize_incoming;

  always_comb begin
    normalized = sum_value[23:1];
    for (int k = 0; k < 5; k++) begin
      normalize_incoming = normalized << (1 << k);
      if (bf16_pipe[4]) begin
        normalize_incoming = normalize_incoming & ~UPPER_BLOCK[23*k +: 23];
      end
      if (sum_count_upper[k]) begin
        normalized[22:7] = normalize_incoming[22:7];
      end
      if (sum_count_lower[k]) begin
        normalized[6:0] = normalize_incoming[6:0];
      end
    end
  end

  logic        upper_exact;
  logic        lower_exact;
  logic [22:0] fraction;

  assign upper_exact    = sum_value[27:25] == '0;
  assign lower_exact    = bf16_pipe[4] ? (sum_value[11:9] == '0) : upper_exact;
  assign fraction[22:7] = upper_exact ? normalized[22:7] : rounded[22:7];
  assign fraction[6:0]  = lower_exact ? normalized[6:0] : rounded[6:0];

  // Exponent step: one up for a carry, one down for a one-bit left shift,
  // count plus two down for a long shift
  logic [9:0] upper_step;
  logic [9:0] lower_step;
  logic [9:0] upper_biased;
  logic [9:0] lower_biased;

  assign upper_step   = upper_exact ? (10'h3fe - 10'(sum_count_upper)) : (10'(upper_carry) - 10'(!upper_carry && !upper_hidden));
  assign lower_step   = lower_exact ? (10'h3fe - 10'(sum_count_lower)) : (10'(lower_carry) - 10'(!lower_carry && !lower_hidden));
  assign upper_biased = {2'b00, sum_exponent_upper} + upper_step;
  assign lower_biased = {2'b00, sum_exponent_lower} + lower_step;

  // A rounding carry clears the fraction and steps the exponent, reaching
  // the infinity code on overflow. It never meets an underflow, because a
  // result below the normal range is exact.
  logic       upper_overflow;
  logic       lower_overflow;
  logic       upper_underflow;
  logic       lower_underflow;
  logic [7:0] upper_exponent;
  logic [7:0] lower_exponent;

  assign upper_overflow  = !upper_biased[9] && (upper_biased[8] || (upper_biased[7:0] == 8'hff));
  assign lower_overflow  = !lower_biased[9] && (lower_biased[8] || (lower_biased[7:0] == 8'hff));
  assign upper_underflow = upper_biased[9] || (upper_biased == '0);
  assign lower_underflow = lower_biased[9] || (lower_biased == '0);
  assign upper_exponent  = upper_biased[7:0] + 8'(high_carry && !upper_exact);
  assign lower_exponent  = lower_biased[7:0] + 8'(low_carry && !lower_exact);

  // Result classes
  logic upper_infinity;
  logic lower_infinity;
  logic upper_zero;
  logic lower_zero;
  logic upper_sum_zero;
  logic lower_sum_zero;
  logic upper_zero_sign;
  logic lower_zero_sign;

  assign upper_sum_zero  = (sum_value[27:16] == '0) && (bf16_pipe[4] || (sum_value[15:0] == '0));
  assign lower_sum_zero  = sum_value[11:0] == '0;
  assign upper_infinity  = (sum_exponent_upper == 8'hff) || upper_overflow;
  assign lower_infinity  = (sum_exponent_lower == 8'hff) || lower_overflow;
  assign upper_zero      = (sum_exponent_upper == 8'h00) || upper_sum_zero || upper_underflow;
  assign lower_zero      = (sum_exponent_lower == 8'h00) || lower_sum_zero || lower_underflow;
  assign upper_zero_sign = sum_sign_upper && ((sum_exponent_upper == 8'h00) ? !sum_subtract_upper : !upper_sum_zero);
  assign lower_zero_sign = sum_sign_lower && ((sum_exponent_lower == 8'h00) ? !sum_subtract_lower : !lower_sum_zero);

  // Pack, specials first
  logic [31:0] upper_result;
  logic [15:0] lower_result;

  always_comb begin
    if (sum_nan_upper) begin
      upper_result = 32'h7fc0_0000;
    end else if (max_pipe[4]) begin
      upper_result = {sum_sign_upper, sum_exponent_upper, sum_value[25:3]};
    end else if (upper_infinity) begin
      upper_result = {sum_sign_upper, 8'hff, 23'h000000};
    end else if (upper_zero) begin
      upper_result = {upper_zero_sign, 31'h0000_0000};
    end else begin
      upper_result = {sum_sign_upper, upper_exponent, fraction};
    end
  end

  always_comb begin
    if (sum_nan_lower) begin
      lower_result = 16'h7fc0;
    end else if (max_pipe[4]) begin
      lower_result = {sum_sign_lower, sum_exponent_lower, sum_value[9:3]};
    end else if (lower_infinity) begin
      lower_result = {sum_sign_lower, 8'hff, 7'h00};
    end else if (lower_zero) begin
      lower_result = {lower_zero_sign, 15'h0000};
    end else begin
      lower_result = {sum_sign_lower, lower_exponent, fraction[6:0]};
    end
  end

  // ===========================================================================
  // Result register
  // ===========================================================================

  always_ff @(posedge clk) begin
    result <= bf16_pipe[4] ? {upper_result[31:16], lower_result} : upper_result;
  end

endmodule
