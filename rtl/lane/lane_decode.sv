// Header check and payload split of an aligned lane word.
module lane_decode (
  input  logic [71:0] word,
  output logic [63:0] payload,   // character c at 16c+15:16c
  output logic [7:0]  flags      // bit 2c control header, bit 2c+1 invalid header
);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      payload[16*c +: 16] = word[18*c +: 16];
      flags[2*c]          = word[18*c+16 +: 2] == 2'b10;
      flags[2*c+1]        = word[18*c+16] == word[18*c+17];
    end
  end

endmodule
