// Binary32 adder in three stages for the FADD op. Stage 1 flushes subnormal
// inputs, orders the operands by magnitude and finds the exponent difference.
// Stage 2 aligns the smaller operand with guard, round and sticky bits, adds or
// subtracts, and beside the add anticipates the leading zero count to within
// one place. Stage 3 normalizes by that count with a one-place fix, rounds to
// nearest even and packs, with zero, tiny, overflow and NaN handled there; the
// sum leaves unregistered.
module atu_fadd32 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam int PREC = 24;
  localparam int WIDE = PREC + 4;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // stage 1: unpack and flush
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == '0;
  assign b_zero = b[30:23] == '0;
  assign a_top = a[30:23] == '1;
  assign b_top = b[30:23] == '1;
  assign a_nan = a_top & (a[22:0] != '0);
  assign b_nan = b_top & (b[22:0] != '0);
  assign a_inf = a_top & (a[22:0] == '0);
  assign b_inf = b_top & (b[22:0] == '0);

  // order by magnitude
  logic swap;
  logic [31:0] greater;
  logic [31:0] lesser;
  logic greater_zero;
  logic lesser_zero;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] exp_diff;
  logic [4:0] shift;

  assign swap = b[30:0] > a[30:0];
  assign greater = swap ? b : a;
  assign lesser = swap ? a : b;
  assign greater_zero = swap ? b_zero : a_zero;
  assign lesser_zero = swap ? a_zero : b_zero;
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign exp_diff = swap ? b_minus_a : a_minus_b;
  assign shift = (exp_diff > 8'(PREC + 2)) ? 5'(PREC + 2) : exp_diff[4:0];

  logic s2_sign;
  logic s2_subtract;
  logic [7:0] s2_exp;
  logic [PREC-1:0] s2_greater;
  logic [PREC-1:0] s2_lesser;
  logic [4:0] s2_shift;
  logic s2_nan;
  logic s2_inf;

  always_ff @(posedge clk) begin
    s2_sign <= greater[31];
    s2_subtract <= a[31] ^ b[31];
    s2_exp <= greater[30:23];
    s2_greater <= greater_zero ? '0 : {1'b1, greater[22:0]};
    s2_lesser <= lesser_zero ? '0 : {1'b1, lesser[22:0]};
    s2_shift <= shift;
    s2_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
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

  // subtract as greater + ~lesser + 1, the carry-in riding in an extra low bit
  assign total_carry = {greater_ext, 1'b1} + {lesser_signed, s2_subtract};

  // leading zero anticipation
  // A place is marked where the operand bits differ and the place below cannot
  // borrow. The difference is never negative, so its leading one is at the
  // highest mark or one place lower. A sum counts 0 and lands in the same range.
  logic [WIDE-1:0] differ;
  logic [WIDE-1:0] no_borrow;
  logic [31:0] mark;
  logic [7:0] zero4;
  logic [15:0] zero2;
  logic lead16;
  logic lead8;
  logic lead4;
  logic lead2;
  logic lead1;
  logic [4:0] lead;

  assign differ = greater_ext ^ lesser_ext;
  assign no_borrow = {greater_ext[WIDE-2:0] | ~lesser_ext[WIDE-2:0], 1'b1};
  assign mark = {differ & no_borrow, 4'b0};

  // count bits from zero flags of the unshifted marks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      zero4[i] = mark[4*i+:4] == '0;
    end
    for (int i = 0; i < 16; i++) begin
      zero2[i] = mark[2*i+:2] == '0;
    end
  end

  assign lead16 = mark[31:16] == '0;
  assign lead8 = lead16 ? (mark[15:8] == '0) : (mark[31:24] == '0);
  assign lead4 = zero4[{~lead16, ~lead8, 1'b1}];
  assign lead2 = zero2[{~lead16, ~lead8, ~lead4, 1'b1}];
  assign lead1 = !mark[{~lead16, ~lead8, ~lead4, ~lead2, 1'b1}];
  assign lead = s2_subtract ? {lead16, lead8, lead4, lead2, lead1} : '0;

  logic s3_sign;
  logic s3_subtract;
  logic [7:0] s3_exp;
  logic [WIDE-1:0] s3_total;
  logic [4:0] s3_lead;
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
  logic [31:0] norm0;
  logic [31:0] norm1;
  logic [31:0] norm2;
  logic [31:0] norm3;
  logic [31:0] norm4;
  logic [31:0] norm5;
  logic [31:0] norm6;
  logic fix;

  assign norm0 = {s3_total, 4'b0000};
  assign norm1 = s3_lead[4] ? {norm0[15:0], 16'b0} : norm0;
  assign norm2 = s3_lead[3] ? {norm1[23:0], 8'b0} : norm1;
  assign norm3 = s3_lead[2] ? {norm2[27:0], 4'b0} : norm2;
  assign norm4 = s3_lead[1] ? {norm3[29:0], 2'b0} : norm3;
  assign norm5 = s3_lead[0] ? {norm4[30:0], 1'b0} : norm4;
  assign fix = !norm5[31];
  assign norm6 = fix ? {norm5[30:0], 1'b0} : norm5;

  // round to nearest even, both increments ready before the decision
  logic guard;
  logic rest;
  logic round_up;
  logic carry;
  logic [PREC-1:0] significand;
  logic [PREC-1:0] significand_up;
  logic [PREC-1:0] rounded;

  assign significand = norm6[31:8];
  assign guard = norm6[7];
  assign rest = norm6[6:0] != '0;
  assign round_up = guard & (rest | significand[0]);
  assign significand_up = significand + 1'b1;
  assign rounded = round_up ? significand_up : significand;
  assign carry = round_up & (&significand);

  // exponent, signed, with room for tiny and overflowed sums
  // A tiny sum is exact, so it never carries. A carry out of exponent 254
  // packs as infinity by itself, so only an exponent of 255 needs the flag.
  logic [9:0] exp_keep;
  logic [9:0] exp_less;
  logic [9:0] exp_norm;
  logic [7:0] exp_field_up;
  logic [7:0] exp_field;
  logic total_zero;
  logic tiny;
  logic huge;

  assign exp_keep = {2'b00, s3_exp} + 10'd1 - {5'b0, s3_lead};
  assign exp_less = exp_keep - 10'd1;
  assign exp_norm = fix ? exp_less : exp_keep;
  assign exp_field_up = exp_norm[7:0] + 8'd1;
  assign exp_field = carry ? exp_field_up : exp_norm[7:0];
  assign total_zero = s3_total == '0;
  assign tiny = exp_norm[9] | (exp_norm == '0);
  assign huge = !exp_norm[9] && (exp_norm >= 10'd255);

  // pack
  always_comb begin
    if (s3_nan) begin
      sum = CANONICAL_NAN;
    end else if (s3_inf) begin
      sum = {s3_sign, 8'hFF, 23'b0};
    end else if (total_zero) begin
      sum = {s3_sign & ~s3_subtract, 31'b0};
    end else if (huge) begin
      sum = {s3_sign, 8'hFF, 23'b0};
    end else if (tiny) begin
      sum = {s3_sign, 31'b0};
    end else begin
      sum = {s3_sign, exp_field, rounded[22:0]};
    end
  end

endmodule
