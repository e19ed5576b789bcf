// REVISION register: the decode of the held request address and the value's one-bits.
module revision_register #(
  parameter logic [15:0] ADDRESS = 16'h000E,
  parameter logic [9:0]  VALUE   = 10'h201
) (
  input  logic       clk,
  input  logic [15:0] request_address,
  input  logic       lookup_found,
  input  logic [9:0] lookup_basic,
  output logic       found,
  output logic [9:0] basic
);

  // The hit loads every cycle and has no reset. The address is held from the header
  // edge to the end of the request, so in the commit stage the hit belongs to the
  // request being answered.
  logic hit_q;

  always_ff @(posedge clk) begin
    hit_q <= request_address == ADDRESS;
  end

  assign found = lookup_found || hit_q;
  assign basic = hit_q ? VALUE : lookup_basic;

endmodule
