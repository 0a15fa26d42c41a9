// Four to two compressor

module trellis_compress #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic             transfer_in,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] transfer;
  logic [WIDTH-1:0] select;

  // Pass the majority of a, b and c one column up, independent of d
  assign transfer = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), transfer_in};

  // Sum in three exclusive-or levels
  assign parity = (a ^ b) ^ (c ^ d);
  assign sum = parity ^ transfer;

  // Keep d or the transfer as the carry
  assign select = (parity & transfer) | (~parity & d);
  assign carry = {select[WIDTH-2:0], carry_in};

endmodule
