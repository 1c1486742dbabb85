// Two independent binary16 adders in three stages for the HADD op, one on bits
// [15:0] and one on bits [31:16]. Each half follows the binary32 adder: flush,
// order and exponent difference first, then the far path (align, add, one-place
// normalize) beside the near path (subtract, full normalize), then round to
// nearest even and pack. The sum leaves unregistered.
module atu_fadd16x2 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam int PREC = 11;
  localparam int WIDE = PREC + 4;
  localparam logic [15:0] CANONICAL_NAN = 16'h7E00;

  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic [15:0] a_half;
    logic [15:0] b_half;

    assign a_half = a[16*half+:16];
    assign b_half = b[16*half+:16];

    // stage 1: unpack and flush
    logic a_zero;
    logic b_zero;
    logic a_top;
    logic b_top;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;

    assign a_zero = a_half[14:10] == '0;
    assign b_zero = b_half[14:10] == '0;
    assign a_top = a_half[14:10] == '1;
    assign b_top = b_half[14:10] == '1;
    assign a_nan = a_top & (a_half[9:0] != '0);
    assign b_nan = b_top & (b_half[9:0] != '0);
    assign a_inf = a_top & (a_half[9:0] == '0);
    assign b_inf = b_top & (b_half[9:0] == '0);

    // order by magnitude
    logic swap;
    logic [15:0] greater;
    logic [15:0] lesser;
    logic greater_zero;
    logic lesser_zero;
    logic [4:0] a_minus_b;
    logic [4:0] b_minus_a;
    logic [4:0] exp_diff;
    logic [3:0] shift;

    assign swap = b_half[14:0] > a_half[14:0];
    assign greater = swap ? b_half : a_half;
    assign lesser = swap ? a_half : b_half;
    assign greater_zero = swap ? b_zero : a_zero;
    assign lesser_zero = swap ? a_zero : b_zero;
    assign a_minus_b = a_half[14:10] - b_half[14:10];
    assign b_minus_a = b_half[14:10] - a_half[14:10];
    assign exp_diff = swap ? b_minus_a : a_minus_b;
    assign shift = (exp_diff > 5'(PREC + 2)) ? 4'(PREC + 2) : exp_diff[3:0];

    // exact zero sum, both operands zero or equal magnitudes cancelling
    logic subtract;
    logic exact_zero;

    assign subtract = a_half[15] ^ b_half[15];
    assign exact_zero = (a_zero & b_zero) | (subtract & (a_half[14:0] == b_half[14:0]));

    logic s2_sign;
    logic s2_subtract;
    logic s2_near;
    logic [4:0] s2_exp;
    logic [PREC-1:0] s2_greater;
    logic [PREC-1:0] s2_lesser;
    logic [3:0] s2_shift;
    logic s2_nan;
    logic s2_inf;
    logic s2_zero;

    always_ff @(posedge clk) begin
      s2_sign <= greater[15];
      s2_subtract <= subtract;
      s2_near <= subtract & (exp_diff <= 5'd1);
      s2_exp <= greater[14:10];
      s2_greater <= greater_zero ? '0 : {1'b1, greater[9:0]};
      s2_lesser <= lesser_zero ? '0 : {1'b1, lesser[9:0]};
      s2_shift <= shift;
      s2_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
      s2_inf <= a_inf | b_inf;
      s2_zero <= exact_zero;
    end

    // stage 2, far path: align with sticky, then add or subtract
    logic [2*PREC+1:0] aligned;
    logic sticky;
    logic [WIDE-1:0] greater_ext;
    logic [WIDE-1:0] lesser_ext;
    logic [WIDE-1:0] lesser_signed;
    logic [WIDE:0] total_carry;
    logic [WIDE-1:0] total;

    assign aligned = {s2_lesser, (PREC + 2)'(0)} >> s2_shift;
    assign sticky = aligned[PREC-1:0] != '0;
    assign greater_ext = {1'b0, s2_greater, 3'b000};
    assign lesser_ext = {1'b0, aligned[2*PREC+1:PREC], sticky};
    assign lesser_signed = lesser_ext ^ {WIDE{s2_subtract}};
    assign total_carry = {greater_ext, 1'b1} + {lesser_signed, s2_subtract};
    assign total = total_carry[WIDE:1];

    // far path normalize, the leading one is in one of the top three places
    logic [6:0] exp_up;
    logic [6:0] exp_same;
    logic [6:0] exp_down;
    logic [PREC-1:0] far_significand;
    logic far_guard;
    logic far_sticky;
    logic [6:0] far_exp;

    assign exp_same = {2'b00, s2_exp};
    assign exp_up = exp_same + 7'd1;
    assign exp_down = exp_same - 7'd1;

    always_comb begin
      if (total[WIDE-1]) begin
        far_significand = total[WIDE-1:4];
        far_guard = total[3];
        far_sticky = total[2:0] != '0;
        far_exp = exp_up;
      end else if (total[WIDE-2]) begin
        far_significand = total[WIDE-2:3];
        far_guard = total[2];
        far_sticky = total[1:0] != '0;
        far_exp = exp_same;
      end else begin
        far_significand = total[WIDE-3:2];
        far_guard = total[1];
        far_sticky = total[0];
        far_exp = exp_down;
      end
    end

    // near path: exact difference, then normalize while counting leading zeros
    logic [PREC:0] near_lesser;
    logic [PREC:0] near_difference;
    logic [15:0] near0;
    logic [15:0] near1;
    logic [15:0] near2;
    logic [15:0] near3;
    logic [15:0] near4;
    logic lead8;
    logic lead4;
    logic lead2;
    logic lead1;
    logic [3:0] lead;
    logic [6:0] near_exp;

    assign near_lesser = s2_shift[0] ? {1'b0, s2_lesser} : {s2_lesser, 1'b0};
    assign near_difference = {s2_greater, 1'b0} - near_lesser;

    assign near0 = {near_difference, 4'b0};

    // Each count bit picks its zero flag from the unshifted difference, so the
    // count does not wait for the previous shift level.
    logic [3:0] zero4;
    logic [7:0] zero2;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        zero4[i] = near0[4*i+:4] == '0;
      end
      for (int i = 0; i < 8; i++) begin
        zero2[i] = near0[2*i+:2] == '0;
      end
    end

    assign lead8 = near0[15:8] == '0;
    assign lead4 = zero4[{~lead8, 1'b1}];
    assign lead2 = zero2[{~lead8, ~lead4, 1'b1}];
    assign lead1 = !near0[{~lead8, ~lead4, ~lead2, 1'b1}];
    assign lead = {lead8, lead4, lead2, lead1};

    assign near1 = lead8 ? {near0[7:0], 8'b0} : near0;
    assign near2 = lead4 ? {near1[11:0], 4'b0} : near1;
    assign near3 = lead2 ? {near2[13:0], 2'b0} : near2;
    assign near4 = lead1 ? {near3[14:0], 1'b0} : near3;
    assign near_exp = exp_same - {3'b0, lead};

    // path select and special results
    logic [PREC-1:0] significand;
    logic guard;
    logic rest;
    logic [6:0] exp_norm;
    logic special;
    logic [15:0] special_value;

    assign significand = s2_near ? near4[15:5] : far_significand;
    assign guard = s2_near ? near4[4] : far_guard;
    // The far sticky bits are zero for near operands, so they serve both paths.
    assign rest = far_sticky;
    assign exp_norm = s2_near ? near_exp : far_exp;
    assign special = s2_nan | s2_inf | s2_zero;

    always_comb begin
      if (s2_nan) begin
        special_value = CANONICAL_NAN;
      end else if (s2_inf) begin
        special_value = {s2_sign, 5'h1F, 10'b0};
      end else begin
        special_value = {s2_sign & ~s2_subtract, 15'b0};
      end
    end

    logic s3_sign;
    logic [PREC-1:0] s3_significand;
    logic s3_guard;
    logic s3_rest;
    logic [6:0] s3_exp;
    logic s3_special;
    logic [15:0] s3_special_value;

    always_ff @(posedge clk) begin
      s3_sign <= s2_sign;
      s3_significand <= significand;
      s3_guard <= guard;
      s3_rest <= rest;
      s3_exp <= exp_norm;
      s3_special <= special;
      s3_special_value <= special_value;
    end

    // stage 3: round to nearest even, both increments ready before the decision
    logic round_up;
    logic carry;
    logic [PREC-1:0] significand_up;
    logic [PREC-1:0] rounded;

    assign round_up = s3_guard & (s3_rest | s3_significand[0]);
    assign significand_up = s3_significand + 1'b1;
    assign rounded = round_up ? significand_up : s3_significand;
    assign carry = round_up & (&s3_significand);

    // exponent and range
    // A tiny sum is exact, so it never carries. A carry out of exponent 30
    // packs as infinity by itself, so only an exponent of 31 needs the flag.
    logic [4:0] exp_field_up;
    logic [4:0] exp_field;
    logic tiny;
    logic huge;

    assign exp_field_up = s3_exp[4:0] + 5'd1;
    assign exp_field = carry ? exp_field_up : s3_exp[4:0];
    assign tiny = s3_exp[6] | (s3_exp == '0);
    assign huge = !s3_exp[6] && (s3_exp >= 7'd31);

    // pack
    always_comb begin
      if (s3_special) begin
        sum[16*half+:16] = s3_special_value;
      end else if (huge) begin
        sum[16*half+:16] = {s3_sign, 5'h1F, 10'b0};
      end else if (tiny) begin
        sum[16*half+:16] = {s3_sign, 15'b0};
      end else begin
        sum[16*half+:16] = {s3_sign, exp_field, rounded[9:0]};
      end
    end
  end

endmodule
