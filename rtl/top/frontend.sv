// Front of the top: lane merge, gap removal, parsing, configuration and pixel packing.
module frontend (
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   rd_req,
  input  logic [3:0]   rd_ready,
  input  logic [3:0]   rd_valid,
  input  logic [255:0] rd_data,
  input  logic [15:0]  rd_ctrl,
  input  logic [15:0]  rd_mark,
  input  logic [3:0]   rd_marker,
  input  logic [3:0]   lane_up,
  output logic         wr_valid,
  output logic [239:0] wr_data,
  output logic [12:0]  wr_line,
  output logic [8:0]   wr_word,
  output logic         merge_flush,
  output logic         rq_short_line,
  output logic         rq_early_fs,
  output logic [1:0]   ev_pkt_drop,
  output logic [1:0]   ev_stray,
  output logic [2:0]   ev_cfg_write,
  output logic [71:0]  cfg_active
);

  // MERGED STREAM
  logic        flush;
  logic        merged_valid;
  logic        merged_ready;
  logic [63:0] merged_data;
  logic [3:0]  merged_ctrl;
  logic [3:0]  merged_mark;

  lane_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_req      (rd_req),
    .rd_ready    (rd_ready),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ctrl     (rd_ctrl),
    .rd_mark     (rd_mark),
    .rd_marker   (rd_marker),
    .lane_up     (lane_up),
    .out_valid   (merged_valid),
    .out_ready   (merged_ready),
    .out_data    (merged_data),
    .out_ctrl    (merged_ctrl),
    .out_mark    (merged_mark),
    .flush       (flush),
    .merge_flush (merge_flush)
  );

  // GAP REMOVAL
  logic [1:0]  char_valid;
  logic [31:0] char_data;
  logic [1:0]  char_ctrl;
  logic [1:0]  char_mark;

  gap_filter u_gap (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_data),
    .in_ctrl   (merged_ctrl),
    .in_mark   (merged_mark),
    .out_valid (char_valid),
    .out_data  (char_data),
    .out_ctrl  (char_ctrl),
    .out_mark  (char_mark)
  );

  // PARSING
  logic [1:0]  video_valid;
  logic [31:0] video_data;
  logic        video_first;
  logic [12:0] video_line;
  logic        line_short;
  logic        frame_early;
  logic [1:0]  cfg_write;
  logic [31:0] cfg_data;
  logic        cfg_commit;
  logic        cfg_discard;
  logic        cfg_load;

  packet_parse u_parse (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (char_valid),
    .in_data     (char_data),
    .in_ctrl     (char_ctrl),
    .in_mark     (char_mark),
    .video_valid (video_valid),
    .video_data  (video_data),
    .video_first (video_first),
    .video_line  (video_line),
    .line_short  (line_short),
    .frame_early (frame_early),
    .cfg_write   (cfg_write),
    .cfg_data    (cfg_data),
    .cfg_commit  (cfg_commit),
    .cfg_discard (cfg_discard),
    .cfg_load    (cfg_load),
    .ev_pkt_drop (ev_pkt_drop),
    .ev_stray    (ev_stray)
  );

  config_regs u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .write        (cfg_write),
    .write_data   (cfg_data),
    .commit       (cfg_commit),
    .discard      (cfg_discard),
    .load         (cfg_load),
    .cfg_active   (cfg_active),
    .ev_cfg_write (ev_cfg_write)
  );

  // LINE STORE WORDS
  pixel_unpack u_unpack (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (video_valid),
    .in_data       (video_data),
    .in_first      (video_first),
    .in_line       (video_line),
    .in_short      (line_short),
    .in_early      (frame_early),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_line       (wr_line),
    .wr_word       (wr_word),
    .rq_short_line (rq_short_line),
    .rq_early_fs   (rq_early_fs)
  );

endmodule
