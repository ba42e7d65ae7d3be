// Store path: line store, four link readers, four link FIFOs and the restart control.
module store_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sdi_clk,
  input  logic         sdi_rst_n,
  input  logic         wr_valid,
  input  logic [239:0] wr_data,
  input  logic [12:0]  wr_line,
  input  logic [8:0]   wr_word,
  input  logic         merge_flush,
  input  logic         rq_short_line,
  input  logic         rq_early_fs,
  input  logic         rq_underrun,
  output logic         path_restart,
  output logic         frame_start,
  output logic         frame_new,
  output logic [4:0]   peak_segments,
  output logic [15:0]  line_cycles,
  output logic [12:0]  frame_lines,
  output logic [3:0]   fifo_valid,
  output logic [183:0] fifo_data,
  input  logic [3:0]   fifo_pop,
  output logic         sdi_flush,
  input  logic         test_mode
);

  logic         rq_overflow;
  logic         frame_written;
  logic         written_frame;
  logic [12:0]  written_line;
  logic [9:0]   written_position;
  logic [159:0] segment_table;
  logic [3:0]   request_valid;
  logic [3:0]   request_first;
  logic [3:0]   request_last;
  logic [39:0]  request_bank;
  logic [31:0]  request_row;
  logic [3:0]   grant;
  logic [959:0] read_word;
  logic [23:0]  read_count;
  logic [3:0]   fifo_write;
  logic [183:0] fifo_word;
  logic         flush_request;
  logic [3:0]   flush_ack;
  logic [3:0]   sdi_down;
  logic [3:0]   link_flush;

  // LINE STORE
  line_store u_line_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .path_restart     (path_restart),
    .frame_start      (frame_start),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_line          (wr_line),
    .wr_word          (wr_word),
    .rq_overflow      (rq_overflow),
    .frame_written    (frame_written),
    .peak_segments    (peak_segments),
    .line_cycles      (line_cycles),
    .frame_lines      (frame_lines),
    .written_frame    (written_frame),
    .written_line     (written_line),
    .written_position (written_position),
    .segment_table    (segment_table),
    .request_valid    (request_valid),
    .request_first    (request_first),
    .request_last     (request_last),
    .request_bank     (request_bank),
    .request_row      (request_row),
    .grant            (grant),
    .read_word        (read_word),
    .read_count       (read_count),
    .test_mode        (test_mode)
  );

  // LINKS
  for (genvar l = 0; l < 4; l++) begin : g_link
    link_reader u_reader (
      .clk              (clk),
      .rst_n            (rst_n),
      .link_id          (2'(l)),
      .path_restart     (path_restart),
      .frame_start      (frame_start),
      .frame_new        (frame_new),
      .written_frame    (written_frame),
      .written_line     (written_line),
      .written_position (written_position),
      .segment_table    (segment_table),
      .request_valid    (request_valid[l]),
      .request_first    (request_first[l]),
      .request_last     (request_last[l]),
      .request_bank     (request_bank[10*l +: 10]),
      .request_row      (request_row[8*l +: 8]),
      .grant            (grant[l]),
      .read_word        (read_word[240*l +: 240]),
      .fifo_write       (fifo_write[l]),
      .fifo_word        (fifo_word[46*l +: 46])
    );

    link_fifo u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush_request (flush_request),
      .flush_ack     (flush_ack[l]),
      .sdi_down      (sdi_down[l]),
      .write         (fifo_write[l]),
      .write_word    (fifo_word[46*l +: 46]),
      .read_count    (read_count[6*l +: 6]),
      .sdi_clk       (sdi_clk),
      .sdi_rst_n     (sdi_rst_n),
      .sdi_flush     (link_flush[l]),
      .fifo_valid    (fifo_valid[l]),
      .fifo_data     (fifo_data[46*l +: 46]),
      .fifo_pop      (fifo_pop[l]),
      .test_mode     (test_mode)
    );
  end

  // The four SDI views of one flush differ by at most a synchronizer cycle
  assign sdi_flush = link_flush != 4'd0;

  // RESTART
  path_control u_path_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .merge_flush   (merge_flush),
    .rq_short_line (rq_short_line),
    .rq_early_fs   (rq_early_fs),
    .rq_overflow   (rq_overflow),
    .rq_underrun   (rq_underrun),
    .sdi_down      (sdi_down),
    .flush_ack     (flush_ack),
    .frame_written (frame_written),
    .path_restart  (path_restart),
    .flush_request (flush_request),
    .frame_start   (frame_start),
    .frame_new     (frame_new)
  );

endmodule
