// Root z of z^2 + z = c in GF(2^8), valid when the trace of c is zero.
module gf_quadratic (
  input  logic [7:0] c,
  output logic [7:0] root,
  output logic       solvable
);

  // For this field the trace of c is bit 5. The rows map c linearly onto the
  // root whose bit 0 is zero; the other root is root ^ 1.
  localparam logic [63:0] ROOT_ROWS = 64'h1797_5E81_1E59_1500;   // row i at 8i+7:8i

  assign solvable = ~c[5];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      root[i] = ^(c & ROOT_ROWS[8*i +: 8]);
    end
  end

endmodule
