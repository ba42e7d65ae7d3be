// HDMI 2.1 FRL to quad-link 12G-SDI converter top.
module bowral_fsc (
  input  logic [71:0] frl_data_0,
  input  logic [71:0] frl_data_1,
  input  logic [71:0] frl_data_2,
  input  logic [71:0] frl_data_3,
  input  logic        lane_clk_0,
  input  logic        lane_clk_1,
  input  logic        lane_clk_2,
  input  logic        lane_clk_3,
  input  logic        lane_rst_n_0,
  input  logic        lane_rst_n_1,
  input  logic        lane_rst_n_2,
  input  logic        lane_rst_n_3,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sdi_clk,
  input  logic        sdi_rst_n,
  output logic [39:0] sdi_data_0,
  output logic [39:0] sdi_data_1,
  output logic [39:0] sdi_data_2,
  output logic [39:0] sdi_data_3,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 0 to 35 are stitched after synthesis, so their inputs stay unread until then.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [83:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [83:0] scan_out
);

  // CLOCKS
  logic [3:0] lane_clk_muxed;
  logic       clk;
  logic       sdi_clk_muxed;

  clock_mux u_lane_clk_mux0 (
    .clk_func    (lane_clk_0),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk_muxed[0])
  );

  clock_mux u_lane_clk_mux1 (
    .clk_func    (lane_clk_1),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk_muxed[1])
  );

  clock_mux u_lane_clk_mux2 (
    .clk_func    (lane_clk_2),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk_muxed[2])
  );

  clock_mux u_lane_clk_mux3 (
    .clk_func    (lane_clk_3),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk_muxed[3])
  );

  clock_mux u_core_clk_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk)
  );

  clock_mux u_sdi_clk_mux (
    .clk_func    (sdi_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (sdi_clk_muxed)
  );

  // RESETS
  // Every user of the core reset sits one register after the same synchronizer.
  logic       core_rst_sync;
  logic       rst_n;
  logic [3:0] lane_core_rst_n;
  logic       sdi_rst_sync;

  sync_cell u_core_rst (
    .clk   (clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_rst_sync)
  );

  always_ff @(posedge clk) begin
    rst_n           <= core_rst_sync;
    lane_core_rst_n <= {4{core_rst_sync}};
  end

  sync_cell u_sdi_rst (
    .clk   (sdi_clk_muxed),
    .clear (1'b0),
    .d     (sdi_rst_n),
    .q     (sdi_rst_sync)
  );

  // LANE PARTITIONS
  logic [3:0]   rd_req;
  logic [3:0]   rd_ready;
  logic [3:0]   rd_valid;
  logic [255:0] rd_data;
  logic [15:0]  rd_ctrl;
  logic [15:0]  rd_mark;
  logic [3:0]   rd_marker;
  logic [3:0]   lane_up;
  logic         st_clear;
  logic [63:0]  st_code_err;
  logic [31:0]  st_corrected;
  logic [31:0]  st_uncorr;
  logic [23:0]  st_overflow;
  logic [31:0]  st_peak;

  frl_lane u_lane0 (
    .lane_clk     (lane_clk_muxed[0]),
    .lane_rst_n   (lane_rst_n_0),
    .frl_data     (frl_data_0),
    .lane_id      (2'd0),
    .core_clk     (clk),
    .core_rst_n   (lane_core_rst_n[0]),
    .rd_req       (rd_req[0]),
    .rd_ready     (rd_ready[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[63:0]),
    .rd_ctrl      (rd_ctrl[3:0]),
    .rd_mark      (rd_mark[3:0]),
    .rd_marker    (rd_marker[0]),
    .lane_up      (lane_up[0]),
    .st_clear     (st_clear),
    .st_code_err  (st_code_err[15:0]),
    .st_corrected (st_corrected[7:0]),
    .st_uncorr    (st_uncorr[7:0]),
    .st_overflow  (st_overflow[5:0]),
    .st_peak      (st_peak[7:0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:36]),
    .scan_out     (scan_out[47:36])
  );

  frl_lane u_lane1 (
    .lane_clk     (lane_clk_muxed[1]),
    .lane_rst_n   (lane_rst_n_1),
    .frl_data     (frl_data_1),
    .lane_id      (2'd1),
    .core_clk     (clk),
    .core_rst_n   (lane_core_rst_n[1]),
    .rd_req       (rd_req[1]),
    .rd_ready     (rd_ready[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[127:64]),
    .rd_ctrl      (rd_ctrl[7:4]),
    .rd_mark      (rd_mark[7:4]),
    .rd_marker    (rd_marker[1]),
    .lane_up      (lane_up[1]),
    .st_clear     (st_clear),
    .st_code_err  (st_code_err[31:16]),
    .st_corrected (st_corrected[15:8]),
    .st_uncorr    (st_uncorr[15:8]),
    .st_overflow  (st_overflow[11:6]),
    .st_peak      (st_peak[15:8]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[59:48]),
    .scan_out     (scan_out[59:48])
  );

  frl_lane u_lane2 (
    .lane_clk     (lane_clk_muxed[2]),
    .lane_rst_n   (lane_rst_n_2),
    .frl_data     (frl_data_2),
    .lane_id      (2'd2),
    .core_clk     (clk),
    .core_rst_n   (lane_core_rst_n[2]),
    .rd_req       (rd_req[2]),
    .rd_ready     (rd_ready[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[191:128]),
    .rd_ctrl      (rd_ctrl[11:8]),
    .rd_mark      (rd_mark[11:8]),
    .rd_marker    (rd_marker[2]),
    .lane_up      (lane_up[2]),
    .st_clear     (st_clear),
    .st_code_err  (st_code_err[47:32]),
    .st_corrected (st_corrected[23:16]),
    .st_uncorr    (st_uncorr[23:16]),
    .st_overflow  (st_overflow[17:12]),
    .st_peak      (st_peak[23:16]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[71:60]),
    .scan_out     (scan_out[71:60])
  );

  frl_lane u_lane3 (
    .lane_clk     (lane_clk_muxed[3]),
    .lane_rst_n   (lane_rst_n_3),
    .frl_data     (frl_data_3),
    .lane_id      (2'd3),
    .core_clk     (clk),
    .core_rst_n   (lane_core_rst_n[3]),
    .rd_req       (rd_req[3]),
    .rd_ready     (rd_ready[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[255:192]),
    .rd_ctrl      (rd_ctrl[15:12]),
    .rd_mark      (rd_mark[15:12]),
    .rd_marker    (rd_marker[3]),
    .lane_up      (lane_up[3]),
    .st_clear     (st_clear),
    .st_code_err  (st_code_err[63:48]),
    .st_corrected (st_corrected[31:24]),
    .st_uncorr    (st_uncorr[31:24]),
    .st_overflow  (st_overflow[23:18]),
    .st_peak      (st_peak[31:24]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[83:72]),
    .scan_out     (scan_out[83:72])
  );

  assign scan_out[35:0] = '0;

  // FRONT
  logic         wr_valid;
  logic [239:0] wr_data;
  logic [12:0]  wr_line;
  logic [8:0]   wr_word;
  logic         merge_flush;
  logic         rq_short_line;
  logic         rq_early_fs;
  logic [1:0]   ev_pkt_drop;
  logic [1:0]   ev_stray;
  logic [2:0]   ev_cfg_write;
  logic [71:0]  cfg_active;

  frontend u_front (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (rd_req),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ctrl       (rd_ctrl),
    .rd_mark       (rd_mark),
    .rd_marker     (rd_marker),
    .lane_up       (lane_up),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_line       (wr_line),
    .wr_word       (wr_word),
    .merge_flush   (merge_flush),
    .rq_short_line (rq_short_line),
    .rq_early_fs   (rq_early_fs),
    .ev_pkt_drop   (ev_pkt_drop),
    .ev_stray      (ev_stray),
    .ev_cfg_write  (ev_cfg_write),
    .cfg_active    (cfg_active)
  );

  // LINE STORE, READERS AND LINK FIFOS
  logic         rq_underrun;
  logic         path_restart;
  logic         frame_start;
  logic         frame_new;
  logic [4:0]   peak_segments;
  logic [15:0]  line_cycles;
  logic [12:0]  frame_lines;
  logic [3:0]   fifo_valid;
  logic [183:0] fifo_data;
  logic [3:0]   fifo_pop;
  logic         sdi_flush;

  store_path u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .sdi_clk       (sdi_clk_muxed),
    .sdi_rst_n     (sdi_rst_sync),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_line       (wr_line),
    .wr_word       (wr_word),
    .merge_flush   (merge_flush),
    .rq_short_line (rq_short_line),
    .rq_early_fs   (rq_early_fs),
    .rq_underrun   (rq_underrun),
    .path_restart  (path_restart),
    .frame_start   (frame_start),
    .frame_new     (frame_new),
    .peak_segments (peak_segments),
    .line_cycles   (line_cycles),
    .frame_lines   (frame_lines),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .sdi_flush     (sdi_flush),
    .test_mode     (test_mode)
  );

  // STATUS
  logic [3:0]   sdi_underrun;
  logic [3:0]   sdi_realign;
  logic         sdi_frame_start;
  logic         sdi_frame_new;
  logic         sdi_core_down;
  logic [71:0]  sdi_cfg;
  logic [295:0] sdi_status;

  status_report u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .sdi_clk         (sdi_clk_muxed),
    .sdi_rst_n       (sdi_rst_sync),
    .ev_pkt_drop     (ev_pkt_drop),
    .ev_stray        (ev_stray),
    .ev_cfg_write    (ev_cfg_write),
    .merge_flush     (merge_flush),
    .path_restart    (path_restart),
    .frame_start     (frame_start),
    .frame_new       (frame_new),
    .cfg_active      (cfg_active),
    .lane_up         (lane_up),
    .st_code_err     (st_code_err),
    .st_corrected    (st_corrected),
    .st_uncorr       (st_uncorr),
    .st_overflow     (st_overflow),
    .st_peak         (st_peak),
    .st_clear        (st_clear),
    .peak_segments   (peak_segments),
    .line_cycles     (line_cycles),
    .frame_lines     (frame_lines),
    .rq_underrun     (rq_underrun),
    .sdi_underrun    (sdi_underrun),
    .sdi_realign     (sdi_realign),
    .sdi_frame_start (sdi_frame_start),
    .sdi_frame_new   (sdi_frame_new),
    .sdi_core_down   (sdi_core_down),
    .sdi_cfg         (sdi_cfg),
    .sdi_status      (sdi_status)
  );

  // SDI FORMATTERS
  sdi_formatter u_sdi0 (
    .sdi_clk     (sdi_clk_muxed),
    .sdi_rst_n   (sdi_rst_sync),
    .link_id     (2'd0),
    .frame_start (sdi_frame_start),
    .frame_new   (sdi_frame_new),
    .sdi_flush   (sdi_flush),
    .core_down   (sdi_core_down),
    .fifo_valid  (fifo_valid[0]),
    .fifo_data   (fifo_data[45:0]),
    .fifo_pop    (fifo_pop[0]),
    .cfg         (sdi_cfg),
    .status      (sdi_status),
    .sdi_data    (sdi_data_0),
    .underrun    (sdi_underrun[0]),
    .realign     (sdi_realign[0])
  );

  sdi_formatter u_sdi1 (
    .sdi_clk     (sdi_clk_muxed),
    .sdi_rst_n   (sdi_rst_sync),
    .link_id     (2'd1),
    .frame_start (sdi_frame_start),
    .frame_new   (sdi_frame_new),
    .sdi_flush   (sdi_flush),
    .core_down   (sdi_core_down),
    .fifo_valid  (fifo_valid[1]),
    .fifo_data   (fifo_data[91:46]),
    .fifo_pop    (fifo_pop[1]),
    .cfg         (sdi_cfg),
    .status      (sdi_status),
    .sdi_data    (sdi_data_1),
    .underrun    (sdi_underrun[1]),
    .realign     (sdi_realign[1])
  );

  sdi_formatter u_sdi2 (
    .sdi_clk     (sdi_clk_muxed),
    .sdi_rst_n   (sdi_rst_sync),
    .link_id     (2'd2),
    .frame_start (sdi_frame_start),
    .frame_new   (sdi_frame_new),
    .sdi_flush   (sdi_flush),
    .core_down   (sdi_core_down),
    .fifo_valid  (fifo_valid[2]),
    .fifo_data   (fifo_data[137:92]),
    .fifo_pop    (fifo_pop[2]),
    .cfg         (sdi_cfg),
    .status      (sdi_status),
    .sdi_data    (sdi_data_2),
    .underrun    (sdi_underrun[2]),
    .realign     (sdi_realign[2])
  );

  sdi_formatter u_sdi3 (
    .sdi_clk     (sdi_clk_muxed),
    .sdi_rst_n   (sdi_rst_sync),
    .link_id     (2'd3),
    .frame_start (sdi_frame_start),
    .frame_new   (sdi_frame_new),
    .sdi_flush   (sdi_flush),
    .core_down   (sdi_core_down),
    .fifo_valid  (fifo_valid[3]),
    .fifo_data   (fifo_data[183:138]),
    .fifo_pop    (fifo_pop[3]),
    .cfg         (sdi_cfg),
    .status      (sdi_status),
    .sdi_data    (sdi_data_3),
    .underrun    (sdi_underrun[3]),
    .realign     (sdi_realign[3])
  );

endmodule
