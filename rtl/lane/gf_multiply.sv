// GF(2^8) product modulo x^8 + x^4 + x^3 + x^2 + 1.
module gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [7:0] partial [8]; // a times x^i, reduced

  always_comb begin
    partial[0] = a;
    for (int i = 1; i < 8; i++) begin
      partial[i] = {partial[i-1][6:0], 1'b0} ^ (partial[i-1][7] ? 8'h1D : 8'h00);
    end
  end

  always_comb begin
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (b[i] ? partial[i] : 8'h00);
    end
  end

endmodule
