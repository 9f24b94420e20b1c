// Carry-save reduction of N vectors to a sum and a carry vector with 3:2
// compressors. The result is exact modulo 2^W, so operands must already be
// sign-extended to W bits and only the final sum may be interpreted.
module csa_tree #(
  parameter int N = 3,
  parameter int W = 8
) (
  input  logic [N-1:0][W-1:0] operands,
  output logic [W-1:0]        sum,
  output logic [W-1:0]        carry
);

  function automatic int count_after(int levels);
    int n;
    n = N;
    for (int l = 0; l < levels; l++) begin
      n = (n / 3) * 2 + n % 3;
    end
    return n;
  endfunction

  function automatic int level_total();
    int n;
    int l;
    n = N;
    l = 0;
    while (n > 2) begin
      n = (n / 3) * 2 + n % 3;
      l++;
    end
    return l;
  endfunction

  localparam int LEVELS = level_total();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_after(l);
    logic [COUNT-1:0][W-1:0] vectors;

    if (l == 0) begin : g_input
      assign vectors = operands;
    end else begin : g_compress
      localparam int PREVIOUS = count_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int REST = PREVIOUS % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;
        // the top carry bit falls out of the modulo 2^W result
        /* verilator lint_off UNUSEDSIGNAL */
        logic [W-1:0] majority;
        /* verilator lint_on UNUSEDSIGNAL */
        assign a = g_level[l-1].vectors[3*g];
        assign b = g_level[l-1].vectors[3*g+1];
        assign c = g_level[l-1].vectors[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign vectors[2*g] = a ^ b ^ c;
        assign vectors[2*g+1] = {majority[W-2:0], 1'b0};
      end

      for (genvar r = 0; r < REST; r++) begin : g_pass
        assign vectors[2*GROUPS+r] = g_level[l-1].vectors[3*GROUPS+r];
      end
    end
  end

  // final pair
  if (count_after(LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].vectors[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].vectors[0];
    assign carry = g_level[LEVELS].vectors[1];
  end

endmodule
