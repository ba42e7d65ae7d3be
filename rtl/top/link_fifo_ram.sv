// Link FIFO storage: 32 words of 46 bits, written in the core domain, read in the SDI domain.
module link_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        test_mode
);

  // test_mode holds both enables off while the chains shift.
  logic macro_write_enable;
  logic macro_read_enable;

  assign macro_write_enable = write_enable && !test_mode;
  assign macro_read_enable  = read_enable && !test_mode;

  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
