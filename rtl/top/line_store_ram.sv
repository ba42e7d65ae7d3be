// One line store bank: 256 words of 240 bits on the 256-bit SRAM macro.
module line_store_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [239:0] write_data,
  output logic [239:0] read_data,
  input  logic         test_mode
);

  // test_mode holds the chip and write enables off while the chains shift.
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable && !test_mode;
  assign macro_write  = write && !test_mode;

  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] macro_read;  // bits 255 to 240 unused
  // verilator lint_on UNUSEDSIGNAL

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   ({16'h0000, write_data}),
    .rd_out  (macro_read)
  );

  assign read_data = macro_read[239:0];

endmodule
