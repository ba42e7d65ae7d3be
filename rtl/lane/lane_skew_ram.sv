// Lane buffer of 128 words: written on the lane clock, read on the core clock.
module lane_skew_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,     // registered in the macro, held while idle
  input  logic        test_mode
);

  // test_mode holds both enables off while the chains shift.
  logic macro_write_enable;
  logic macro_read_enable;

  assign macro_write_enable = write_enable && !test_mode;
  assign macro_read_enable  = read_enable && !test_mode;

  fakeregfile_128x64 u_regfile (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
