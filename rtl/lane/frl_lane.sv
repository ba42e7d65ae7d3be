// Lane partition: FRL lane alignment, descrambling, RS decoding and the two-clock lane buffer.
module frl_lane (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [71:0] frl_data,
  input  logic [1:0]  lane_id,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_req,
  output logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [3:0]  rd_ctrl,
  output logic [3:0]  rd_mark,
  output logic        rd_marker,
  output logic        lane_up,
  input  logic        st_clear,
  output logic [15:0] st_code_err,
  output logic [7:0]  st_corrected,
  output logic [7:0]  st_uncorr,
  output logic [5:0]  st_overflow,
  output logic [7:0]  st_peak,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic lane_reset_n;           // lane reset in the lane domain
  logic core_reset_lane_n;      // core reset in the lane domain
  logic lane_reset_core_n;      // lane reset in the core domain
  logic lane_crossing_rst_n;
  logic core_crossing_rst_n;

  sync_cell u_lane_reset_sync (
    .clk   (lane_clk),
    .clear (1'b0),
    .d     (lane_rst_n),
    .q     (lane_reset_n)
  );

  sync_cell u_core_reset_lane_sync (
    .clk   (lane_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_reset_lane_n)
  );

  sync_cell u_lane_reset_core_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (lane_rst_n),
    .q     (lane_reset_core_n)
  );

  assign lane_crossing_rst_n = lane_reset_n & core_reset_lane_n;
  assign core_crossing_rst_n = core_rst_n & lane_reset_core_n;

  // ALIGNMENT
  logic [71:0] aligned_word;
  logic        word_valid;
  logic        word_marker;
  logic        lock_lost;
  logic        locked;
  logic        overflow;

  lane_align u_align (
    .clk         (lane_clk),
    .rst_n       (lane_reset_n),
    .frl_data    (frl_data),
    .drop_lock   (overflow),
    .word        (aligned_word),
    .word_valid  (word_valid),
    .word_marker (word_marker),
    .lock_lost   (lock_lost),
    .locked      (locked)
  );

  // DECODE AND DESCRAMBLE
  logic [63:0] scrambled;
  logic [63:0] payload;
  logic [7:0]  flags;

  lane_decode u_decode (
    .word    (aligned_word),
    .payload (scrambled),
    .flags   (flags)
  );

  lane_descramble u_descramble (
    .clk         (lane_clk),
    .rst_n       (lane_reset_n),
    .lane_id     (lane_id),
    .word_valid  (word_valid),
    .word_marker (word_marker),
    .scrambled   (scrambled),
    .payload     (payload)
  );

  // REED-SOLOMON
  logic        block_last;
  logic        block_first;
  logic [31:0] syndromes;
  logic        solver_start;
  logic        solver_cancel;
  logic [6:0]  solver_last_address;
  logic        solver_follows_marker;
  logic        solver_done;
  logic [46:0] solver_entry;

  rs_syndrome u_syndrome (
    .clk         (lane_clk),
    .rst_n       (lane_reset_n),
    .word_valid  (word_valid),
    .word_marker (word_marker),
    .payload     (payload),
    .block_last  (block_last),
    .block_first (block_first),
    .syndromes   (syndromes)
  );

  rs_solver u_solver (
    .clk            (lane_clk),
    .rst_n          (lane_crossing_rst_n),
    .cancel         (solver_cancel),
    .start          (solver_start),
    .syndromes      (syndromes),
    .last_address   (solver_last_address),
    .follows_marker (solver_follows_marker),
    .done           (solver_done),
    .entry          (solver_entry)
  );

  // BUFFER WRITE CONTROL
  logic       write_enable;
  logic [6:0] write_address;
  logic       push;
  logic [2:0] push_index;
  logic [3:0] queue_pointer_gray;
  logic [7:0] write_pointer_gray;
  logic       overflow_toggle;
  logic       lane_ready;
  logic [7:0] read_pointer_gray_lane;

  lane_write_control u_write_control (
    .clk                   (lane_clk),
    .rst_n                 (lane_crossing_rst_n),
    .word_valid            (word_valid),
    .word_marker           (word_marker),
    .lock_lost             (lock_lost),
    .block_last            (block_last),
    .block_first           (block_first),
    .read_pointer_gray     (read_pointer_gray_lane),
    .solver_done           (solver_done),
    .locked                (locked),
    .overflow              (overflow),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .solver_start          (solver_start),
    .solver_cancel         (solver_cancel),
    .solver_last_address   (solver_last_address),
    .solver_follows_marker (solver_follows_marker),
    .push                  (push),
    .push_index            (push_index),
    .queue_pointer_gray    (queue_pointer_gray),
    .write_pointer_gray    (write_pointer_gray),
    .overflow_toggle       (overflow_toggle),
    .lane_ready            (lane_ready)
  );

  // LANE BUFFER, FLAGS AND CORRECTION QUEUE
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [7:0]  read_flags;
  logic [7:0]  read_pointer;
  logic [2:0]  head_index;
  logic [46:0] head;

  lane_skew_ram u_buffer (
    .write_clk     (lane_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (payload),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .test_mode     (test_mode)
  );

  lane_flag_array u_flags (
    .write_clk     (lane_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_flags   (flags),
    .read_clk      (core_clk),
    .read_address  (read_pointer[6:0]),
    .read_flags    (read_flags)
  );

  lane_correction_queue u_queue (
    .write_clk   (lane_clk),
    .push        (push),
    .write_index (push_index),
    .write_entry (solver_entry),
    .read_index  (head_index),
    .head        (head)
  );

  // CLOCK CROSSINGS
  logic [7:0] read_pointer_gray;
  logic [7:0] write_pointer_gray_core;
  logic [3:0] queue_pointer_gray_core;
  logic       overflow_toggle_core;
  logic       lane_ready_core;

  for (genvar i = 0; i < 8; i++) begin : g_pointer_sync
    sync_cell u_read_pointer_sync (
      .clk   (lane_clk),
      .clear (~lane_crossing_rst_n),
      .d     (read_pointer_gray[i]),
      .q     (read_pointer_gray_lane[i])
    );

    sync_cell u_write_pointer_sync (
      .clk   (core_clk),
      .clear (~core_crossing_rst_n),
      .d     (write_pointer_gray[i]),
      .q     (write_pointer_gray_core[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue_sync
    sync_cell u_queue_pointer_sync (
      .clk   (core_clk),
      .clear (~core_crossing_rst_n),
      .d     (queue_pointer_gray[i]),
      .q     (queue_pointer_gray_core[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (core_clk),
    .clear (~core_crossing_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  sync_cell u_lane_ready_sync (
    .clk   (core_clk),
    .clear (~core_crossing_rst_n),
    .d     (lane_ready),
    .q     (lane_ready_core)
  );

  // CORE-SIDE READ AND STATUS
  logic       block_corrected;
  logic       block_uncorrectable;
  logic [2:0] code_errors;

  lane_read u_read (
    .clk                 (core_clk),
    .rst_n               (core_crossing_rst_n),
    .rd_req              (rd_req),
    .rd_ready            (rd_ready),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_ctrl             (rd_ctrl),
    .rd_mark             (rd_mark),
    .rd_marker           (rd_marker),
    .queue_pointer_gray  (queue_pointer_gray_core),
    .head_index          (head_index),
    .head                (head),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_flags          (read_flags),
    .read_pointer        (read_pointer),
    .read_pointer_gray   (read_pointer_gray),
    .block_corrected     (block_corrected),
    .block_uncorrectable (block_uncorrectable),
    .code_errors         (code_errors)
  );

  lane_status u_status (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .crossing_rst_n      (core_crossing_rst_n),
    .st_clear            (st_clear),
    .code_errors         (code_errors),
    .block_corrected     (block_corrected),
    .block_uncorrectable (block_uncorrectable),
    .overflow_toggle     (overflow_toggle_core),
    .write_pointer_gray  (write_pointer_gray_core),
    .read_pointer        (read_pointer),
    .lane_ready          (lane_ready_core),
    .lane_up             (lane_up),
    .st_code_err         (st_code_err),
    .st_corrected        (st_corrected),
    .st_uncorr           (st_uncorr),
    .st_overflow         (st_overflow),
    .st_peak             (st_peak)
  );

  // SCAN
  // The chains are stitched after synthesis; until then the outputs are tied
  // low and scan_en and scan_in are unread.
  assign scan_out = 12'd0;

endmodule
