// Subtracts one, each borrow written as the NOR of every lower bit so that it builds as a shallow tree.
module decrementer #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] result
);

  assign result[0] = ~value[0];

  for (genvar i = 1; i < WIDTH; i++) begin : gen_bit
    assign result[i] = value[i] ^ ~(|value[i-1:0]);
  end

endmodule
