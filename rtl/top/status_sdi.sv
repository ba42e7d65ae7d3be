// SDI side of the status crossings: snapshot copy, frame start and link events.
module status_sdi (
  input  logic         sdi_clk,
  input  logic         sdi_rst_n,
  input  logic         core_rst_n,       // core domain
  input  logic         frame_toggle,     // core domain
  input  logic         frame_new_held,   // core domain, stable while frame_toggle crosses
  input  logic         request,          // core domain
  output logic         acknowledge,
  input  logic [295:0] snap_status,      // core domain, stable while request is high
  input  logic [71:0]  snap_cfg,
  input  logic [3:0]   underrun,
  input  logic [3:0]   realign,
  output logic [3:0]   underrun_toggle,
  output logic [3:0]   realign_toggle,
  output logic         frame_start,
  output logic         frame_new,
  output logic         core_down,
  output logic [71:0]  cfg,
  output logic [295:0] status
);

  localparam logic [71:0] CFG_RESET = 72'h03_0B_0A_01_50_01_00_CA_CE;

  // RESET CROSSING
  logic core_up;
  logic cross_clear;

  sync_cell u_core_up (
    .clk   (sdi_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_up)
  );

  assign core_down   = !core_up;
  assign cross_clear = !sdi_rst_n || !core_up;

  // SNAPSHOT COPY
  logic request_seen;

  sync_cell u_request (
    .clk   (sdi_clk),
    .clear (cross_clear),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge sdi_clk) begin
    if (cross_clear) begin
      acknowledge <= 1'b0;
      cfg         <= CFG_RESET;
      status      <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      cfg         <= snap_cfg;
      status      <= snap_status;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // FRAME START
  logic frame_seen;
  logic frame_last;

  sync_cell u_frame (
    .clk   (sdi_clk),
    .clear (cross_clear),
    .d     (frame_toggle),
    .q     (frame_seen)
  );

  always_ff @(posedge sdi_clk) begin
    if (cross_clear) begin
      frame_last  <= 1'b0;
      frame_start <= 1'b0;
      frame_new   <= 1'b0;
    end else begin
      frame_last  <= frame_seen;
      frame_start <= frame_seen ^ frame_last;
      if (frame_seen ^ frame_last) begin
        frame_new <= frame_new_held;
      end
    end
  end

  // LINK EVENTS
  always_ff @(posedge sdi_clk) begin
    if (cross_clear) begin
      underrun_toggle <= '0;
      realign_toggle  <= '0;
    end else begin
      underrun_toggle <= underrun_toggle ^ underrun;
      realign_toggle  <= realign_toggle ^ realign;
    end
  end

endmodule
