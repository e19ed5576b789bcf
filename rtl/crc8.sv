// CRC-8 with polynomial x^8 + x^2 + x + 1 and a zero start, byte 0 first, each byte most significant bit first.
module crc8 #(
  parameter int BYTES = 1
) (
  input  logic [8*BYTES-1:0] data,
  output logic [7:0]         crc
);

  localparam logic [7:0] POLYNOMIAL = 8'h07;

  // The CRC is linear, so each result bit is the parity of a fixed set of data bits.
  // Writing it that way gives a balanced XOR tree instead of a chain of byte steps.
  function automatic logic [8*BYTES-1:0] term_mask(input logic [2:0] result_bit);
    logic [8*BYTES-1:0] mask;
    logic [8*BYTES-1:0] unit;
    logic [7:0]         remainder;
    logic               feedback;

    mask = '0;
    for (int input_bit = 0; input_bit < 8 * BYTES; input_bit++) begin
      unit = '0;
      unit[input_bit] = 1'b1;
      remainder = '0;
      for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          feedback = remainder[7] ^ unit[8*byte_index+bit_index];
          remainder = {remainder[6:0], 1'b0} ^ ({8{feedback}} & POLYNOMIAL);
        end
      end
      mask[input_bit] = remainder[result_bit];
    end
    return mask;
  endfunction

  for (genvar result_bit = 0; result_bit < 8; result_bit++) begin : gen_bit
    localparam logic [8*BYTES-1:0] MASK = term_mask(3'(result_bit));

    assign crc[result_bit] = ^(data & MASK);
  end

endmodule
