// Binary32 comparison a > b, with both zeros equal
module float_greater (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  logic [31:0] key_a;
  logic [31:0] key_b;

  always_comb begin
    key_a = a[30:0] == 31'd0 ? 32'h80000000 : (a[31] ? ~a : {1'b1, a[30:0]});
    key_b = b[30:0] == 31'd0 ? 32'h80000000 : (b[31] ? ~b : {1'b1, b[30:0]});
    greater = key_a > key_b;
  end

endmodule
