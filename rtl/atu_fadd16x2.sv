// Two independent binary16 adders in three stages for the HADD op, one on bits
// [15:0] and one on bits [31:16]. Each half follows the binary32 adder: flush,
// order and exponent difference first, then alignment with sticky, the add and
// the leading zero anticipation, then normalize with a one-place fix, round to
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

    logic s2_sign;
    logic s2_subtract;
    logic [4:0] s2_exp;
    logic [PREC-1:0] s2_greater;
    logic [PREC-1:0] s2_lesser;
    logic [3:0] s2_shift;
    logic s2_nan;
    logic s2_inf;

    always_ff @(posedge clk) begin
      s2_sign <= greater[15];
      s2_subtract <= a_half[15] ^ b_half[15];
      s2_exp <= greater[14:10];
      s2_greater <= greater_zero ? '0 : {1'b1, greater[9:0]};
      s2_lesser <= lesser_zero ? '0 : {1'b1, lesser[9:0]};
      s2_shift <= shift;
      s2_nan <= a_nan | b_nan | (a_inf & b_inf & (a_half[15] ^ b_half[15]));
      s2_inf <= a_inf | b_inf;
    end

    // stage 2: align with sticky, then add or subtract
    logic [2*PREC+1:0] aligned;
    logic sticky;
    logic [WIDE-1:0] greater_ext;
    logic [WIDE-1:0] lesser_ext;
    logic [WIDE-1:0] lesser_signed;
    logic [WIDE:0] total_carry;

    assign aligned = {s2_lesser, (PREC + 2)'(0)} >> s2_shift;
    assign sticky = aligned[PREC-1:0] != '0;
    assign greater_ext = {1'b0, s2_greater, 3'b000};
    assign lesser_ext = {1'b0, aligned[2*PREC+1:PREC], sticky};
    assign lesser_signed = lesser_ext ^ {WIDE{s2_subtract}};
    assign total_carry = {greater_ext, 1'b1} + {lesser_signed, s2_subtract};

    // leading zero anticipation, exact or one place short
    logic [WIDE-1:0] differ;
    logic [WIDE-1:0] no_borrow;
    logic [15:0] mark;
    logic [3:0] zero4;
    logic [7:0] zero2;
    logic lead8;
    logic lead4;
    logic lead2;
    logic lead1;
    logic [3:0] lead;

    assign differ = greater_ext ^ lesser_ext;
    assign no_borrow = {greater_ext[WIDE-2:0] | ~lesser_ext[WIDE-2:0], 1'b1};
    assign mark = {differ & no_borrow, 1'b0};

    // count bits from zero flags of the unshifted marks
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        zero4[i] = mark[4*i+:4] == '0;
      end
      for (int i = 0; i < 8; i++) begin
        zero2[i] = mark[2*i+:2] == '0;
      end
    end

    assign lead8 = mark[15:8] == '0;
    assign lead4 = zero4[{~lead8, 1'b1}];
    assign lead2 = zero2[{~lead8, ~lead4, 1'b1}];
    assign lead1 = !mark[{~lead8, ~lead4, ~lead2, 1'b1}];
    assign lead = s2_subtract ? {lead8, lead4, lead2, lead1} : '0;

    logic s3_sign;
    logic s3_subtract;
    logic [4:0] s3_exp;
    logic [WIDE-1:0] s3_total;
    logic [3:0] s3_lead;
    logic s3_nan;
    logic s3_inf;

    always_ff @(posedge clk) begin
      s3_sign <= s2_sign;
      s3_subtract <= s2_subtract;
      s3_exp <= s2_exp;
      s3_total <= total_carry[WIDE:1];
      s3_lead <= lead;
      s3_nan <= s2_nan;
      s3_inf <= s2_inf;
    end

    // stage 3: normalize by the anticipated count, then fix by one place
    logic [15:0] norm0;
    logic [15:0] norm1;
    logic [15:0] norm2;
    logic [15:0] norm3;
    logic [15:0] norm4;
    logic [15:0] norm5;
    logic fix;

    assign norm0 = {s3_total, 1'b0};
    assign norm1 = s3_lead[3] ? {norm0[7:0], 8'b0} : norm0;
    assign norm2 = s3_lead[2] ? {norm1[11:0], 4'b0} : norm1;
    assign norm3 = s3_lead[1] ? {norm2[13:0], 2'b0} : norm2;
    assign norm4 = s3_lead[0] ? {norm3[14:0], 1'b0} : norm3;
    assign fix = !norm4[15];
    assign norm5 = fix ? {norm4[14:0], 1'b0} : norm4;

    // round to nearest even, both increments ready before the decision
    logic guard;
    logic rest;
    logic round_up;
    logic carry;
    logic [PREC-1:0] significand;
    logic [PREC-1:0] significand_up;
    logic [PREC-1:0] rounded;

    assign significand = norm5[15:5];
    assign guard = norm5[4];
    assign rest = norm5[3:0] != '0;
    assign round_up = guard & (rest | significand[0]);
    assign significand_up = significand + 1'b1;
    assign rounded = round_up ? significand_up : significand;
    assign carry = round_up & (&significand);

    // exponent, signed, with room for tiny and overflowed sums
    // A tiny sum is exact, so it never carries. A carry out of exponent 30
    // packs as infinity by itself, so only an exponent of 31 needs the flag.
    logic [6:0] exp_keep;
    logic [6:0] exp_less;
    logic [6:0] exp_norm;
    logic [4:0] exp_field_up;
    logic [4:0] exp_field;
    logic total_zero;
    logic tiny;
    logic huge;

    assign exp_keep = {2'b00, s3_exp} + 7'd1 - {3'b0, s3_lead};
    assign exp_less = exp_keep - 7'd1;
    assign exp_norm = fix ? exp_less : exp_keep;
    assign exp_field_up = exp_norm[4:0] + 5'd1;
    assign exp_field = carry ? exp_field_up : exp_norm[4:0];
    assign total_zero = s3_total == '0;
    assign tiny = exp_norm[6] | (exp_norm == '0);
    assign huge = !exp_norm[6] && (exp_norm >= 7'd31);

    // pack
    always_comb begin
      if (s3_nan) begin
        sum[16*half+:16] = CANONICAL_NAN;
      end else if (s3_inf) begin
        sum[16*half+:16] = {s3_sign, 5'h1F, 10'b0};
      end else if (total_zero) begin
        sum[16*half+:16] = {s3_sign & ~s3_subtract, 15'b0};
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
