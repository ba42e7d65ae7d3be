// Behavioural model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] storage [128];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= storage[raddr_in];
    end
  end

endmodule
