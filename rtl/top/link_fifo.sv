// Link FIFO: 32 words from the core domain to the SDI domain, first word fall through.
module link_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_request,
  output logic        flush_ack,
  output logic        sdi_down,           // SDI side in reset, seen in the core domain
  input  logic        write,
  input  logic [45:0] write_word,
  output logic [5:0]  read_count,         // SDI read pointer, seen in the core domain
  input  logic        sdi_clk,
  input  logic        sdi_rst_n,
  output logic        sdi_flush,
  output logic        fifo_valid,
  output logic [45:0] fifo_data,
  input  logic        fifo_pop,
  input  logic        test_mode
);

  // RESET CROSSINGS
  logic core_reset;
  logic core_down_sdi;
  logic sdi_reset;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  always_ff @(posedge sdi_clk) begin
    sdi_reset <= !sdi_rst_n;
  end

  sync_cell u_core_down (
    .clk   (sdi_clk),
    .clear (1'b0),
    .d     (core_reset),
    .q     (core_down_sdi)
  );

  sync_cell u_sdi_down (
    .clk   (clk),
    .clear (1'b0),
    .d     (sdi_reset),
    .q     (sdi_down)
  );

  // FLUSH HANDSHAKE
  logic flush_seen;                       // SDI view of the request, returned as the acknowledge
  logic core_stop;
  logic core_hold;
  logic sdi_hold;
  logic [5:0] write_gray;
  logic [5:0] read_gray;

  sync_cell u_flush_request (
    .clk   (sdi_clk),
    .clear (!sdi_rst_n || core_down_sdi),
    .d     (flush_request),
    .q     (flush_seen)
  );

  sync_cell u_flush_ack (
    .clk   (clk),
    .clear (!rst_n),
    .d     (flush_seen),
    .q     (flush_ack)
  );

  // The write side stops at the request but keeps its pointer until the acknowledge, so the
  // SDI side sees the flush before it could see an emptied pointer and read stale words.
  assign core_stop = !rst_n || sdi_down || flush_request || flush_ack;
  assign core_hold = !rst_n || sdi_down || flush_ack;
  assign sdi_hold  = !sdi_rst_n || core_down_sdi || flush_seen;

  // WRITE SIDE
  logic [5:0] write_pointer;
  logic [5:0] read_gray_core;
  logic [5:0] read_binary_core;
  logic       store;

  assign store = write && !core_stop;

  always_ff @(posedge clk) begin
    if (core_hold) begin
      write_pointer <= '0;
      write_gray    <= '0;
      read_count    <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(store);
      write_gray    <= write_pointer ^ (write_pointer >> 1);
      read_count    <= read_binary_core;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_cell u_sync (
      .clk   (clk),
      .clear (core_hold),
      .d     (read_gray[i]),
      .q     (read_gray_core[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_binary_core[i] = ^(read_gray_core >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      assert (6'(write_pointer - read_binary_core) < 6'd32);
    end
  end

  // READ SIDE
  logic [5:0] read_pointer;
  logic [5:0] write_gray_sdi;
  logic [5:0] read_next;
  logic [5:0] read_next_gray;
  logic       fetch;

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    sync_cell u_sync (
      .clk   (sdi_clk),
      .clear (sdi_hold),
      .d     (write_gray[i]),
      .q     (write_gray_sdi[i])
    );
  end

  // The macro output register is the head of the FIFO: the head address is read again every cycle
  assign read_next      = read_pointer + 6'(fifo_pop && fifo_valid);
  assign read_next_gray = read_next ^ (read_next >> 1);
  assign fetch          = !sdi_hold && read_next_gray != write_gray_sdi;

  always_ff @(posedge sdi_clk) begin
    if (sdi_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
      fifo_valid   <= 1'b0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_pointer ^ (read_pointer >> 1);
      fifo_valid   <= fetch;
    end
  end

  always_ff @(posedge sdi_clk) begin
    sdi_flush <= sdi_hold;
  end

  link_fifo_ram u_ram (
    .write_clk     (clk),
    .write_enable  (store),
    .write_address (write_pointer[4:0]),
    .write_data    (write_word),
    .read_clk      (sdi_clk),
    .read_enable   (fetch),
    .read_address  (read_next[4:0]),
    .read_data     (fifo_data),
    .test_mode     (test_mode)
  );

endmodule
