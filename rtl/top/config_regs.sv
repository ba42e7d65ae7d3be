// Pending and active configuration registers, written by vendor-specific packets.
module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  write,
  input  logic [31:0] write_data,   // address [15:8] and value [7:0] of each write
  input  logic        commit,
  input  logic        discard,
  input  logic        load,
  output logic [71:0] cfg_active,   // byte a holds register address a
  output logic [2:0]  ev_cfg_write  // writes applied this cycle, 0 to 7
);

  // CE CA 00 01 50 01 0A 0B 03 from address 0 up
  localparam logic [71:0] RESET_VALUES = 72'h03_0B_0A_01_50_01_00_CA_CE;
  localparam int          REGISTERS    = 9;

  logic [71:0] staged;              // pending set plus the writes of the open packet
  logic [71:0] pending;
  logic [71:0] staged_next;
  logic [1:0]  known;
  logic [2:0]  staged_writes;
  logic [2:0]  packet_writes;

  // WRITES TO THE STAGED SET
  logic [7:0] address [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      address[j] = write_data[16*j + 8 +: 8];
      known[j]   = write[j] && address[j] < 8'(REGISTERS);
    end
    staged_next = staged;
    for (int r = 0; r < REGISTERS; r++) begin
      for (int j = 0; j < 2; j++) begin
        if (known[j] && address[j] == 8'(r)) begin
          staged_next[8*r +: 8] = write_data[16*j +: 8];
        end
      end
    end
    packet_writes = staged_writes + 3'(known[0]) + 3'(known[1]);
  end

  // A packet that ends in the cycle of an FS goes into the active set with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged        <= RESET_VALUES;
      pending       <= RESET_VALUES;
      cfg_active    <= RESET_VALUES;
      staged_writes <= 3'd0;
    end else begin
      if (commit) begin
        pending <= staged_next;
      end
      staged        <= (discard || flush) && !commit ? pending : staged_next;
      staged_writes <= commit || discard || flush ? 3'd0 : packet_writes;
      if (load) begin
        cfg_active <= commit ? staged_next : pending;
      end
    end
  end

  // WRITE COUNT
  // A vendor packet carries at most seven writes, so the count of a commit fits three bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cfg_write <= 3'd0;
    end else begin
      ev_cfg_write <= commit ? packet_writes : 3'd0;
    end
  end

endmodule
