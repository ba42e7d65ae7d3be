// Discrete logarithm to base alpha = 2 in GF(2^8); zero maps to zero.
module gf_log (
  input  logic [7:0] value,
  output logic [7:0] exponent
);

  typedef logic [7:0] table_t [256];

  function automatic table_t log_table();
    table_t     logs;
    logic [7:0] power;
    logs[0] = 8'h00;
    power = 8'h01;
    for (int e = 0; e < 255; e++) begin
      logs[power] = 8'(e);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return logs;
  endfunction

  localparam table_t LOG = log_table();

  assign exponent = LOG[value];

endmodule
