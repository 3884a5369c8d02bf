// Predicate array: 32 masked compares on selected 16-bit fields of the frame.
module acu_predicates (
  input  logic [127:0] frame_data,
  input  logic [95:0]  predicate_field,   // p at [3p+2:3p]
  input  logic [63:0]  predicate_op,      // p at [2p+1:2p]
  input  logic [511:0] predicate_mask,    // p at [16p+15:16p]
  input  logic [511:0] predicate_value,   // p at [16p+15:16p]
  output logic [31:0]  predicate_vector
);

  logic [15:0] fields [8];

  for (genvar field = 0; field < 8; field++) begin : g_field
    assign fields[field] = frame_data[16*field +: 16];
  end

  for (genvar p = 0; p < 32; p++) begin : g_predicate
    logic [2:0]  select;
    logic [1:0]  op;
    logic [15:0] masked;
    logic [15:0] value;
    logic        equal;
    logic        less;

    assign select = predicate_field[3*p +: 3];
    assign op = predicate_op[2*p +: 2];
    assign value = predicate_value[16*p +: 16];
    assign masked = fields[select] & predicate_mask[16*p +: 16];
    assign equal = (masked == value);
    assign less = (masked < value);

    // EQ, NE, LT, GE: bit 1 picks the compare, bit 0 inverts it
    assign predicate_vector[p] = (op[1] ? less : equal) ^ op[0];
  end

endmodule
