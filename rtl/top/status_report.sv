// Core-side status counts, frame snapshot and the crossings to and from the SDI domain.
module status_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sdi_clk,
  input  logic         sdi_rst_n,

  input  logic [1:0]   ev_pkt_drop,      // events in this cycle
  input  logic [1:0]   ev_stray,
  input  logic [2:0]   ev_cfg_write,
  input  logic         merge_flush,
  input  logic         path_restart,
  input  logic         frame_start,
  input  logic         frame_new,
  input  logic [71:0]  cfg_active,

  input  logic [3:0]   lane_up,
  input  logic [63:0]  st_code_err,
  input  logic [31:0]  st_corrected,
  input  logic [31:0]  st_uncorr,
  input  logic [23:0]  st_overflow,
  input  logic [31:0]  st_peak,
  output logic         st_clear,

  input  logic [4:0]   peak_segments,
  input  logic [15:0]  line_cycles,
  input  logic [12:0]  frame_lines,

  output logic         rq_underrun,

  input  logic [3:0]   sdi_underrun,     // SDI-domain pulses, one per link
  input  logic [3:0]   sdi_realign,
  output logic         sdi_frame_start,
  output logic         sdi_frame_new,
  output logic         sdi_core_down,
  output logic [71:0]  sdi_cfg,
  output logic [295:0] sdi_status
);

  localparam logic [71:0] CFG_RESET = 72'h03_0B_0A_01_50_01_00_CA_CE;

  function automatic logic [7:0] count_add(input logic [7:0] count, input logic [2:0] events);
    logic [8:0] sum;
    sum = {1'b0, count} + {6'd0, events};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // RESET CROSSING
  logic sdi_up;
  logic cross_clear;

  sync_cell u_sdi_up (
    .clk   (clk),
    .clear (1'b0),
    .d     (sdi_rst_n),
    .q     (sdi_up)
  );

  assign cross_clear = !rst_n || !sdi_up;

  // EVENTS FROM THE SDI DOMAIN
  logic [3:0] underrun_toggle;
  logic [3:0] realign_toggle;
  logic [3:0] underrun_seen;
  logic [3:0] realign_seen;
  logic [3:0] underrun_last;
  logic [3:0] realign_last;
  logic [3:0] underrun_event;
  logic [3:0] realign_event;

  for (genvar n = 0; n < 4; n++) begin : g_event
    sync_cell u_underrun (
      .clk   (clk),
      .clear (cross_clear),
      .d     (underrun_toggle[n]),
      .q     (underrun_seen[n])
    );

    sync_cell u_realign (
      .clk   (clk),
      .clear (cross_clear),
      .d     (realign_toggle[n]),
      .q     (realign_seen[n])
    );
  end

  always_ff @(posedge clk) begin
    if (cross_clear) begin
      underrun_last <= '0;
      realign_last  <= '0;
    end else begin
      underrun_last <= underrun_seen;
      realign_last  <= realign_seen;
    end
  end

  assign underrun_event = underrun_seen ^ underrun_last;
  assign realign_event  = realign_seen ^ realign_last;

  // Link events are registered once before they reach the counters, to keep the adders short.
  logic [3:0] underrun_pulse;
  logic [3:0] realign_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_pulse <= '0;
      realign_pulse  <= '0;
      rq_underrun    <= 1'b0;
    end else begin
      underrun_pulse <= underrun_event;
      realign_pulse  <= realign_event;
      rq_underrun    <= |underrun_event;
    end
  end

  // EVENT COUNTS
  // An event in the snapshot cycle counts towards the next frame.
  logic [7:0] pkt_drop_count;
  logic [7:0] stray_count;
  logic [7:0] cfg_write_count;
  logic [7:0] flush_count;
  logic [7:0] restart_count;
  logic [7:0] underrun_count;
  logic [7:0] realign_count;
  logic [7:0] frame_count;
  logic [2:0] underrun_events;
  logic [2:0] realign_events;

  assign underrun_events = 3'(underrun_pulse[0]) + 3'(underrun_pulse[1]) +
                           3'(underrun_pulse[2]) + 3'(underrun_pulse[3]);
  assign realign_events  = 3'(realign_pulse[0]) + 3'(realign_pulse[1]) +
                           3'(realign_pulse[2]) + 3'(realign_pulse[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_drop_count  <= '0;
      stray_count     <= '0;
      cfg_write_count <= '0;
      flush_count     <= '0;
      restart_count   <= '0;
      underrun_count  <= '0;
      realign_count   <= '0;
      frame_count     <= '0;
    end else if (frame_start) begin
      pkt_drop_count  <= {6'd0, ev_pkt_drop};
      stray_count     <= {6'd0, ev_stray};
      cfg_write_count <= {5'd0, ev_cfg_write};
      flush_count     <= {7'd0, merge_flush};
      restart_count   <= {7'd0, path_restart};
      underrun_count  <= {5'd0, underrun_events};
      realign_count   <= {5'd0, realign_events};
      frame_count     <= frame_count + 8'd1;
    end else begin
      pkt_drop_count  <= count_add(pkt_drop_count, {1'b0, ev_pkt_drop});
      stray_count     <= count_add(stray_count, {1'b0, ev_stray});
      cfg_write_count <= count_add(cfg_write_count, ev_cfg_write);
      flush_count     <= count_add(flush_count, {2'd0, merge_flush});
      restart_count   <= count_add(restart_count, {2'd0, path_restart});
      underrun_count  <= count_add(underrun_count, underrun_events);
      realign_count   <= count_add(realign_count, realign_events);
    end
  end

  // SNAPSHOT
  // The partitions clear their counts in the cycle after st_clear, so they are sampled in the
  // frame_start cycle together with the line store metrics.
  logic [295:0] snap_status;
  logic [71:0]  snap_cfg;
  logic [295:0] status_words;

  assign st_clear = frame_start;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      status_words[48*n +: 8]      = {lane_up[n], 1'b0, st_overflow[6*n +: 6]};
      status_words[48*n + 8 +: 16] = st_code_err[16*n +: 16];
      status_words[48*n + 24 +: 8] = st_corrected[8*n +: 8];
      status_words[48*n + 32 +: 8] = st_uncorr[8*n +: 8];
      status_words[48*n + 40 +: 8] = st_peak[8*n +: 8];
    end
    status_words[199:192] = pkt_drop_count;
    status_words[207:200] = stray_count;
    status_words[215:208] = cfg_write_count;
    status_words[223:216] = flush_count;
    status_words[231:224] = restart_count;
    status_words[239:232] = {3'd0, peak_segments};
    status_words[247:240] = underrun_count;
    status_words[255:248] = realign_count;
    status_words[271:256] = line_cycles;
    status_words[279:272] = frame_count + 8'd1;
    status_words[295:280] = {3'd0, frame_lines};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_status <= '0;
      snap_cfg    <= CFG_RESET;
    end else if (frame_start) begin
      snap_status <= status_words;
      snap_cfg    <= cfg_active;
    end
  end

  // SNAPSHOT HANDSHAKE
  // A snapshot taken while a transfer is in flight marks the data dirty, and a second transfer
  // then carries the newest snapshot.
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic dirty;

  sync_cell u_acknowledge (
    .clk   (clk),
    .clear (cross_clear),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      dirty   <= 1'b0;
    end else if (!sdi_up) begin
      request <= 1'b0;
      dirty   <= dirty || request || frame_start;
    end else if (!request && !acknowledge_seen && (dirty || frame_start)) begin
      request <= 1'b1;
      dirty   <= 1'b0;
    end else begin
      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
      dirty <= dirty || frame_start;
    end
  end

  // FRAME START TOGGLE
  logic frame_toggle;
  logic frame_new_held;

  always_ff @(posedge clk) begin
    if (cross_clear) begin
      frame_toggle   <= 1'b0;
      frame_new_held <= 1'b0;
    end else if (frame_start) begin
      frame_toggle   <= !frame_toggle;
      frame_new_held <= frame_new;
    end
  end

  // SDI SIDE
  status_sdi u_sdi (
    .sdi_clk         (sdi_clk),
    .sdi_rst_n       (sdi_rst_n),
    .core_rst_n      (rst_n),
    .frame_toggle    (frame_toggle),
    .frame_new_held  (frame_new_held),
    .request         (request),
    .acknowledge     (acknowledge),
    .snap_status     (snap_status),
    .snap_cfg        (snap_cfg),
    .underrun        (sdi_underrun),
    .realign         (sdi_realign),
    .underrun_toggle (underrun_toggle),
    .realign_toggle  (realign_toggle),
    .frame_start     (sdi_frame_start),
    .frame_new       (sdi_frame_new),
    .core_down       (sdi_core_down),
    .cfg             (sdi_cfg),
    .status          (sdi_status)
  );

endmodule
