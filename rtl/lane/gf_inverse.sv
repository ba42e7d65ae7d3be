// Multiplicative inverse in GF(2^8); zero maps to zero.
module gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  typedef logic [7:0] table_t [256];

  // alpha^e and alpha^(255-e) are inverses
  function automatic table_t inverse_table();
    table_t     inverses;
    logic [7:0] powers [255];
    powers[0] = 8'h01;
    for (int e = 1; e < 255; e++) begin
      powers[e] = {powers[e-1][6:0], 1'b0} ^ (powers[e-1][7] ? 8'h1D : 8'h00);
    end
    inverses[0] = 8'h00;
    for (int e = 0; e < 255; e++) begin
      inverses[powers[e]] = powers[(255 - e) % 255];
    end
    return inverses;
  endfunction

  localparam table_t INVERSE = inverse_table();

  assign inverse = INVERSE[value];

endmodule
