// Integer and logic op unit of a bank
module atu_alu_int
  import atu_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [31:0] old_value,
  input  logic [31:0] operand,
  input  logic [31:0] compare,
  output logic [31:0] result,
  output logic        write
);

  logic [31:0] total;
  logic unsigned_less;
  logic signed_less;
  logic compare_equal;

  // all candidates in parallel, picked by op
  assign total = old_value + operand;
  assign unsigned_less = old_value < operand;
  assign compare_equal = old_value == compare;

  // with different signs the negative one is smaller
  assign signed_less = (old_value[31] ^ operand[31]) ? old_value[31] : unsigned_less;

  always_comb begin
    result = old_value;
    write = 1'b1;
    case (op)
      OP_STORE, OP_EXCH: begin
        result = operand;
      end
      OP_CAS: begin
        if (compare_equal) begin
          result = operand;
        end
        write = compare_equal;
      end
      OP_ADD, OP_ADDU: begin
        result = total;
      end
      OP_SMIN: begin
        if (!signed_less) begin
          result = operand;
        end
      end
      OP_SMAX: begin
        if (signed_less) begin
          result = operand;
        end
      end
      OP_UMIN: begin
        if (!unsigned_less) begin
          result = operand;
        end
      end
      OP_UMAX: begin
        if (unsigned_less) begin
          result = operand;
        end
      end
      OP_AND: begin
        result = old_value & operand;
      end
      OP_OR: begin
        result = old_value | operand;
      end
      OP_XOR: begin
        result = old_value ^ operand;
      end
      // the sum itself comes from the FP adders
      OP_FADD, OP_HADD: begin
        write = 1'b1;
      end
      default: begin
        write = 1'b0;
      end
    endcase
  end

endmodule
