// Line store: writer, segment list, ten banks and the pacing of the four link readers.
module line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         path_restart,
  input  logic         frame_start,
  input  logic         wr_valid,
  input  logic [239:0] wr_data,
  input  logic [12:0]  wr_line,
  input  logic [8:0]   wr_word,
  output logic         rq_overflow,
  output logic         frame_written,        // word 0 of line 0 written
  output logic [4:0]   peak_segments,
  output logic [15:0]  line_cycles,
  output logic [12:0]  frame_lines,
  output logic         written_frame,        // frame parity of the last written word
  output logic [12:0]  written_line,
  output logic [9:0]   written_position,     // {quarter, bank row in segment, bank}
  output logic [159:0] segment_table,
  input  logic [3:0]   request_valid,
  input  logic [3:0]   request_first,
  input  logic [3:0]   request_last,
  input  logic [39:0]  request_bank,
  input  logic [31:0]  request_row,
  output logic [3:0]   grant,
  output logic [959:0] read_word,
  input  logic [23:0]  read_count,          // words popped from each link FIFO
  input  logic         test_mode
);

  localparam int BANKS = 10;

  // WRITE POSITION
  logic         running;
  logic [9:0]   next_bank;            // position of the next word in its line, bank one-hot
  logic [3:0]   next_bank_number;
  logic [3:0]   next_row_index;
  logic [1:0]   next_quarter;
  logic [7:0]   next_row;
  logic [239:0] write_word;

  logic         line_begin;
  logic         frame_begin;
  logic         take;
  logic         quarter_begin;
  logic         line_end;
  logic         overflow;
  logic         store;
  logic         allocate;
  logic         segment_available;
  logic [7:0]   segment_row;
  logic [7:0]   write_row;
  logic [20:0]  segment_free;
  logic [3:0]   granted_first;      // registered grants, so that the counters stay off the grant path
  logic [3:0]   granted_last;

  // The position counters return to zero after word 479 and at every restart, and the front sends
  // the words of a line in order, so every accepted line starts at zero.
  assign line_begin    = wr_word == 9'd0;
  assign frame_begin   = line_begin && wr_line == 13'd0;
  assign take          = wr_valid && !path_restart && (running || frame_begin);
  assign quarter_begin = next_bank[0] && next_row_index == 4'd0;
  assign line_end      = next_quarter == 2'd3 && next_row_index == 4'd11 && next_bank[9];
  assign overflow      = take && quarter_begin && !segment_available;
  assign store         = take && !overflow;
  assign allocate      = store && quarter_begin;
  assign write_row     = quarter_begin ? segment_row : next_row;

  always_ff @(posedge clk) begin
    if (!rst_n || path_restart || overflow) begin
      running <= 1'b0;
    end else if (store && frame_begin) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || path_restart) begin
      next_bank      <= 10'd1;
      next_row_index <= '0;
      next_quarter   <= '0;
    end else if (store) begin
      next_bank <= {next_bank[8:0], next_bank[9]};
      if (next_bank[9]) begin
        next_row_index <= next_row_index == 4'd11 ? 4'd0 : next_row_index + 4'd1;
        next_quarter   <= next_row_index == 4'd11 ? next_quarter + 2'd1 : next_quarter;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      written_line     <= wr_line;
      written_position <= {next_quarter, next_row_index, next_bank_number};
      next_row         <= next_bank[9] ? write_row + 8'd1 : write_row;
    end
  end

  // Only words that are stored reach a bank, so the word register loads on every valid word
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_word <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_frame <= 1'b0;
      frame_written <= 1'b0;
      rq_overflow   <= 1'b0;
    end else begin
      written_frame <= written_frame ^ (store && frame_begin);
      frame_written <= store && frame_begin;
      rq_overflow   <= overflow;
    end
  end

  always_comb begin
    next_bank_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (next_bank[b]) begin
        next_bank_number = next_bank_number | 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && store) begin
      assert (line_begin == (quarter_begin && next_quarter == 2'd0));
    end
  end

  // SEGMENTS
  segment_list u_segments (
    .clk               (clk),
    .rst_n             (rst_n),
    .path_restart      (path_restart),
    .frame_start       (frame_start),
    .allocate          (allocate),
    .allocate_slot     ({wr_line[2:0], next_quarter}),
    .segment_available (segment_available),
    .segment_row       (segment_row),
    .reader_pass       (granted_last),
    .segment_table     (segment_table),
    .segment_free      (segment_free),
    .peak_segments     (peak_segments)
  );

  // LINE METRICS
  logic [15:0] cycle_count;
  logic [15:0] line_cycles_base;
  logic [12:0] frame_lines_base;

  always_ff @(posedge clk) begin
    if (store && line_begin) begin
      cycle_count <= 16'd1;
    end else if (cycle_count != 16'hFFFF) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Samples are taken in the frame_start cycle, so a line ending then counts towards the next frame
  assign line_cycles_base = frame_start ? 16'd0 : line_cycles;
  assign frame_lines_base = frame_start ? 13'd0 : frame_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_cycles <= '0;
      frame_lines <= '0;
    end else if (store && line_end) begin
      line_cycles <= cycle_count > line_cycles_base ? cycle_count : line_cycles_base;
      frame_lines <= frame_lines_base + 13'd1;
    end else begin
      line_cycles <= line_cycles_base;
      frame_lines <= frame_lines_base;
    end
  end

  // PACING
  // The fill counts words committed at each reader's first read of a store word, so reads in flight
  // never need a separate count; a stale popped count only makes the fill look higher.
  // Only the comparison of the fill is registered, so that the decision starts from one flop a reader.
  logic [5:0] committed  [4];
  logic [5:0] count_copy [4];
  logic [3:0] fill_low;             // fill of at most 24 words, room for one more store word
  logic [3:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n || path_restart) begin
      granted_first <= '0;
      granted_last  <= '0;
    end else begin
      granted_first <= grant & request_first;
      granted_last  <= grant & request_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      count_copy[r] <= read_count[6*r +: 6];
      fill_low[r]   <= committed[r] - count_copy[r] <= 6'd24;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!rst_n || path_restart) begin
        committed[r] <= '0;
      end else if (granted_first[r]) begin
        committed[r] <= committed[r] + 6'd8;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      eligible[r] = request_valid[r] && (!request_first[r] || fill_low[r]);
    end
  end

  // BANKS
  logic [239:0] bank_read  [BANKS];
  logic [3:0]   bank_owner [BANKS];
  logic [3:0]   bank_grant [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0] bank_request;

    for (genvar r = 0; r < 4; r++) begin : g_reader
      assign bank_request[r] = eligible[r] && request_bank[10*r + b];
    end

    // A valid word claims its bank even if it is then dropped, which keeps the claim off the long path
    store_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .writer_claim   (wr_valid && next_bank[b]),
      .writer_request (store && next_bank[b]),
      .writer_row     (write_row),
      .write_data     (write_word),
      .reader_request (bank_request),
      .reader_row     (request_row),
      .reader_grant   (bank_grant[b]),
      .read_data      (bank_read[b]),
      .read_owner     (bank_owner[b]),
      .test_mode      (test_mode)
    );
  end

  // READ RETURN
  always_comb begin
    grant     = '0;
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | bank_grant[b];
      for (int r = 0; r < 4; r++) begin
        if (bank_owner[b][r]) begin
          read_word[240*r +: 240] = read_word[240*r +: 240] | bank_read[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !path_restart) begin
      for (int r = 0; r < 4; r++) begin
        assert (!grant[r] || !segment_free[5'(request_row[8*r +: 8] / 8'd12)]);
      end
    end
  end

endmodule
