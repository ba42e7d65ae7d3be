// Header flags of the 128 buffer words, in flops beside the lane buffer.
module lane_flag_array (
  input  logic       write_clk,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [7:0] write_flags,
  input  logic       read_clk,
  input  logic [6:0] read_address,     // registered here, beside the buffer's own address register
  output logic [7:0] read_flags        // three read_clk cycles after read_address
);

  logic [7:0]  flags [128];
  logic [31:0] word_select;            // one-hot word within a quarter
  logic [1:0]  select_quarter;
  logic [7:0]  quarter_word [4];
  logic [7:0]  quarter_flags [4];      // one word from each quarter of the array
  logic [1:0]  quarter;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      flags[write_address] <= write_flags;
    end
  end

  // THREE-STEP READ
  // The select tree is split over two core cycles and driven by a one-hot
  // word select, since its address lines fan out to all 1,024 flops.
  always_ff @(posedge read_clk) begin
    word_select    <= 32'd1 << read_address[4:0];
    select_quarter <= read_address[6:5];
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_word[q] = 8'd0;
      for (int w = 0; w < 32; w++) begin
        quarter_word[q] = quarter_word[q] | (word_select[w] ? flags[32*q+w] : 8'd0);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_flags[q] <= quarter_word[q];
    end
    quarter <= select_quarter;
  end

  always_ff @(posedge read_clk) begin
    read_flags <= quarter_flags[quarter];
  end

endmodule
