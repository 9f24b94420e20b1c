// Kogge-Stone adder with carry in and carry out
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [0:LEVELS];
  logic [WIDTH:0] propagate_bits [0:LEVELS];

  always_comb begin
    generate_bits[0] = {a & b, carry_in};
    propagate_bits[0] = {a ^ b, 1'b0};
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << l)) begin
          generate_bits[l + 1][i] = generate_bits[l][i]
                                  | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
          propagate_bits[l + 1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
        end else begin
          generate_bits[l + 1][i] = generate_bits[l][i];
          propagate_bits[l + 1][i] = propagate_bits[l][i];
        end
      end
    end
    sum = (a ^ b) ^ generate_bits[LEVELS][WIDTH-1:0];
    carry_out = generate_bits[LEVELS][WIDTH];
  end

endmodule
