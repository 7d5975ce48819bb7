// =============================================================================
// rce_tb_fp.svh            Testbench arithmetic, hashing and value generation
// =============================================================================

// -----------------------------------------------------------------------------
// Hashing and pseudo-random streams
// -----------------------------------------------------------------------------

function automatic longint unsigned mix64(input longint unsigned x);
  /* verilator no_inline_task */
  longint unsigned z;
  z = x + 64'h9E37_79B9_7F4A_7C15;
  z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
  return z ^ (z >> 31);
endfunction

function automatic longint unsigned next_random(inout longint unsigned state);
  /* verilator no_inline_task */
  state = state + 64'h9E37_79B9_7F4A_7C15;
  return mix64(state);
endfunction

// Uniform integer in [low, high]
function automatic int unsigned random_range(inout longint unsigned state, input int unsigned low,
                                             input int unsigned high);
  /* verilator no_inline_task */
  longint unsigned r;
  r = next_random(state);
  return low + int'(r % (longint'(high) - longint'(low) + 1));
endfunction

function automatic bit random_percent(inout longint unsigned state, input int unsigned percent);
  /* verilator no_inline_task */
  return random_range(state, 0, 99) < percent;
endfunction

// -----------------------------------------------------------------------------
// FP32 and BF16 add and max
// -----------------------------------------------------------------------------

// Both formats share the 8-bit exponent, so one routine serves both. F is
// the fraction width (23 for FP32, 7 for BF16) and the value sits in the low
// F + 9 bits. The sum is formed exactly on a 280-bit grid of the smallest
// normal's ulp and rounded once.
function automatic logic [31:0] fp_add_bits(input logic [31:0] a, input logic [31:0] b, input int F);
  /* verilator no_inline_task */
  logic         sign_a, sign_b, sign_sum;
  int           exp_a, exp_b, biased, msb, shift;
  logic [22:0]  frac_a, frac_b;
  logic [31:0]  canonical_nan, sign_bit, value_mask, frac_mask, infinity;
  logic [279:0] big_a, big_b, sum, keep, rest, half;

  frac_mask     = (32'd1 << F) - 1;
  sign_bit      = 32'd1 << (F + 8);
  value_mask    = (sign_bit << 1) - 1;
  infinity      = 32'hFF << F;
  canonical_nan = infinity | (32'd1 << (F - 1));

  sign_a = a[F + 8];
  sign_b = b[F + 8];
  exp_a  = int'((a >> F) & 32'hFF);
  exp_b  = int'((b >> F) & 32'hFF);
  frac_a = 23'(a & frac_mask);
  frac_b = 23'(b & frac_mask);

  // NaN and infinity
  if ((exp_a == 255 && frac_a != 0) || (exp_b == 255 && frac_b != 0)) return canonical_nan;
  if (exp_a == 255 && exp_b == 255) return (sign_a == sign_b) ? (a & value_mask) : canonical_nan;
  if (exp_a == 255) return a & value_mask;
  if (exp_b == 255) return b & value_mask;

  // Zeros, with subnormal inputs taken as zero
  if (exp_a == 0 && exp_b == 0) return (sign_a && sign_b) ? sign_bit : 32'd0;
  if (exp_a == 0) return b & value_mask;
  if (exp_b == 0) return a & value_mask;

  // Exact sum in units of 2^(-126-F)
  big_a = (280'(frac_a) | (280'd1 << F)) << (exp_a - 1);
  big_b = (280'(frac_b) | (280'd1 << F)) << (exp_b - 1);
  if (sign_a == sign_b) begin
    sum      = big_a + big_b;
    sign_sum = sign_a;
  end else if (big_a > big_b) begin
    sum      = big_a - big_b;
    sign_sum = sign_a;
  end else if (big_b > big_a) begin
    sum      = big_b - big_a;
    sign_sum = sign_b;
  end else begin
    return 32'd0;
  end

  msb = 279;
  while (!sum[msb]) msb--;
  biased = msb - F + 1;

  // Below the smallest normal the sum is exact, so it flushes without rounding
  if (biased <= 0) return sign_sum ? sign_bit : 32'd0;

  shift = msb - F;
  keep  = sum >> shift;
  if (shift > 0) begin
    rest = sum & ((280'd1 << shift) - 1);
    half = 280'd1 << (shift - 1);
    if (rest > half || (rest == half && keep[0])) keep = keep + 1;
  end
  if (keep[F + 1]) begin
    keep   = keep >> 1;
    biased = biased + 1;
  end
  if (biased >= 255) return (sign_sum ? sign_bit : 32'd0) | infinity;
  return (sign_sum ? sign_bit : 32'd0) | (32'(biased) << F) | (32'(keep) & frac_mask);
endfunction

function automatic logic [31:0] fp_max_bits(input logic [31:0] a, input logic [31:0] b, input int F);
  /* verilator no_inline_task */
  logic [31:0] sign_bit, value_mask, canonical_nan, key_a, key_b;
  int          exp_a, exp_b;

  sign_bit      = 32'd1 << (F + 8);
  value_mask    = (sign_bit << 1) - 1;
  canonical_nan = (32'hFF << F) | (32'd1 << (F - 1));
  exp_a         = int'((a >> F) & 32'hFF);
  exp_b         = int'((b >> F) & 32'hFF);

  if (exp_a == 255 && (a & (sign_bit - 1) & ~(32'hFF << F)) != 0) return canonical_nan;
  if (exp_b == 255 && (b & (sign_bit - 1) & ~(32'hFF << F)) != 0) return canonical_nan;

  // Sign-magnitude to an unsigned order in which -0 sorts below +0
  key_a = ((a & sign_bit) != 0) ? (~a & value_mask) : ((a & value_mask) | sign_bit);
  key_b = ((b & sign_bit) != 0) ? (~b & value_mask) : ((b & value_mask) | sign_bit);
  return (key_b > key_a) ? (b & value_mask) : (a & value_mask);
endfunction

function automatic logic [31:0] word_op(input logic [31:0] old_word, input logic [31:0] update_word,
                                        input bit fmt, input bit op);
  /* verilator no_inline_task */
  logic [31:0] upper, lower;
  if (!fmt) begin
    return op ? fp_max_bits(old_word, update_word, 23) : fp_add_bits(old_word, update_word, 23);
  end
  upper = op ? fp_max_bits({16'd0, old_word[31:16]}, {16'd0, update_word[31:16]}, 7)
             : fp_add_bits({16'd0, old_word[31:16]}, {16'd0, update_word[31:16]}, 7);
  lower = op ? fp_max_bits({16'd0, old_word[15:0]}, {16'd0, update_word[15:0]}, 7)
             : fp_add_bits({16'd0, old_word[15:0]}, {16'd0, update_word[15:0]}, 7);
  return {upper[15:0], lower[15:0]};
endfunction

function automatic logic [255:0] sector_op(input logic [255:0] old_sector, input logic [255:0] update_sector,
                                           input bit fmt, input bit op);
  /* verilator no_inline_task */
  logic [255:0] result;
  for (int w = 0; w < 8; w++) begin
    result[32*w +: 32] = word_op(old_sector[32*w +: 32], update_sector[32*w +: 32], fmt, op);
  end
  return result;
endfunction

// -----------------------------------------------------------------------------
// Value generation
// -----------------------------------------------------------------------------

// A BF16 pattern, which is also the upper half of an FP32 value. Exponents
// stay near 1.0 so that sums cancel and round, with a few across the range.
function automatic logic [15:0] random_bf16(input longint unsigned r);
  /* verilator no_inline_task */
  logic [7:0] exponent;
  if (r[12:8] == 5'd0) exponent = 8'(1 + (r[23:16] % 254));
  else exponent = 8'(118 + (r[23:16] % 19));
  return {r[0], exponent, r[7:1]};
endfunction

// Special values for the runs that ask for them: zeros, subnormals, values
// at the bottom of the normal range, the largest normal, infinities and NaNs
function automatic logic [31:0] special_word(input longint unsigned r, input int unsigned kinds);
  /* verilator no_inline_task */
  int unsigned pick;
  logic        sign;
  sign = r[40];
  pick = int'(r[47:44]) % kinds;
  case (pick)
    0:       return {sign, 31'd0};
    1:       return {sign, 8'd0, 23'(r[22:0] | 23'd1)};
    2:       return {sign, 8'd0, 7'(r[6:0] | 7'd1), 8'd0, 8'(r[15:8] | 8'd1)};
    3:       return {sign, 8'(1 + r[49:48]), r[22:0]};
    4:       return {sign, 8'd254, r[22:0]};
    5:       return {sign, 8'(1 + r[49:48]), r[6:0], sign, 8'(1 + r[51:50]), r[14:8]};
    6:       return {sign, 8'hFF, 23'd0};
    7:       return {sign, 8'hFF, 7'd0, r[41], 8'hFF, 7'd0};
    default: return {r[41], 8'hFF, 23'(r[22:0] | 23'h1)};
  endcase
endfunction

// kinds selects the special classes: 6 for finite ones only, 9 for all
function automatic logic [31:0] random_word(input longint unsigned r, input int unsigned special_permille,
                                            input int unsigned kinds);
  /* verilator no_inline_task */
  if (int'(r[63:54]) % 1000 < special_permille) return special_word(mix64(r), kinds);
  return {random_bf16(r), random_bf16(mix64(r ^ 64'h5bd1_e995))};
endfunction

function automatic logic [255:0] random_sector(input longint unsigned key, input int unsigned special_permille,
                                               input int unsigned kinds);
  /* verilator no_inline_task */
  logic [255:0] sector;
  for (int w = 0; w < 8; w++) begin
    sector[32*w +: 32] = random_word(mix64(key ^ (64'(w) << 56)), special_permille, kinds);
  end
  return sector;
endfunction
