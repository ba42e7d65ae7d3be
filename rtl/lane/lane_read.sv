// Core-side read of released words: corrections, type recovery and marks, four cycles deep.
module lane_read (
  input  logic        clk,
  input  logic        rst_n,                // core reset or lane reset seen on the core side
  input  logic        rd_req,
  output logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [3:0]  rd_ctrl,
  output logic [3:0]  rd_mark,
  output logic        rd_marker,
  input  logic [3:0]  queue_pointer_gray,   // synchronized from the lane side
  output logic [2:0]  head_index,
  input  logic [46:0] head,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  input  logic [7:0]  read_flags,           // flags of the word at read_address, one cycle after read_data
  output logic [7:0]  read_pointer,
  output logic [7:0]  read_pointer_gray,
  output logic        block_corrected,
  output logic        block_uncorrectable,
  output logic [2:0]  code_errors
);

  localparam logic [15:0] CODE_GAP = 16'hC3C3;
  localparam logic [15:0] CODE_LS  = 16'h96A5;
  localparam logic [15:0] CODE_FS  = 16'h69B4;
  localparam logic [15:0] CODE_PK  = 16'hA55A;

  logic [3:0]  queue_write;          // released entries, binary
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic        accept;
  logic [46:0] head_entry;           // registered copy of the queue head
  logic [6:0]  head_last;
  logic        head_follows_marker;
  logic        head_uncorrectable;
  logic [1:0]  head_fix_valid;
  logic [6:0]  head_fix_address [2];
  logic [2:0]  head_fix_lane [2];
  logic [7:0]  head_fix_magnitude [2];
  logic [6:0]  marker_distance;      // read pointer plus the 25 words of a block
  logic        head_end;             // the next word is the last of the head block
  logic        head_marker;          // the next word is the head block's marker word
  logic [1:0]  head_fix;             // a correction of the head block hits the next word
  logic [7:0]  read_pointer_next;

  logic        fetch_valid;          // stage 1: request accepted
  logic [1:0]  fetch_fix;
  logic [2:0]  fetch_fix_lane [2];
  logic [7:0]  fetch_fix_magnitude [2];
  logic [63:0] fetch_mask;
  logic        fetch_marker;
  logic        fetch_uncorrectable;
  logic        buffer_valid;         // stage 2: buffer and flag read
  logic [63:0] buffer_mask;
  logic        buffer_marker;
  logic        buffer_uncorrectable;
  logic        fixed_valid;          // stage 3: corrected word
  logic [63:0] fixed_word;
  logic        fixed_marker;
  logic        fixed_uncorrectable;
  logic [3:0]  known_code;
  logic [3:0]  recovered_ctrl;
  logic [3:0]  recovered_mark;

  // QUEUE HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        queue_write[i] <= ^(queue_pointer_gray >> i);
      end
    end
  end

  assign queue_count = queue_write - queue_read;
  assign head_index  = queue_read[2:0];
  assign accept      = rd_req & rd_ready;

  // The head entry is taken through a register, so that the queue
  // multiplexer ends at a flop. The copy lags each pop by one cycle, which
  // costs one idle cycle per block.
  always_ff @(posedge clk) begin
    head_entry <= head;
  end

  assign head_follows_marker = head_entry[46];
  assign head_uncorrectable  = head_entry[45];
  assign head_last           = head_entry[6:0];

  for (genvar k = 0; k < 2; k++) begin : g_fix
    assign head_fix_valid[k]     = head_entry[19*k+25];
    assign head_fix_address[k]   = head_entry[19*k+18 +: 7];
    assign head_fix_lane[k]      = head_entry[19*k+15 +: 3];
    assign head_fix_magnitude[k] = head_entry[19*k+7 +: 8];
    assign head_fix[k]           = head_fix_valid[k] & (head_fix_address[k] == read_pointer[6:0]);
  end

  assign head_end    = read_pointer[6:0] == head_last;
  assign head_marker = head_follows_marker & (marker_distance == head_last);

  // REQUEST ACCEPT
  // rd_ready also marks head_entry as current: it is set when an entry was
  // present and the head was not popped in this cycle.
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready          <= 1'b0;
      read_pointer      <= 8'd0;
      marker_distance   <= 7'd25;
      read_pointer_gray <= 8'd0;
      queue_read        <= 4'd0;
    end else begin
      rd_ready <= (queue_count != 4'd0) & ~(accept & head_end);
      if (accept) begin
        read_pointer      <= read_pointer_next;
        marker_distance   <= marker_distance + 7'd1;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (accept && head_end) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start once a reset has been applied, since the state before it is arbitrary.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (queue_count <= 4'd8);
      assert (!accept || queue_count != 4'd0);
    end
  end
`endif

  // STAGE 1: CORRECTIONS OF THE WORD FROM THE HEAD ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    read_address           <= read_pointer[6:0];
    fetch_fix              <= head_fix;
    for (int k = 0; k < 2; k++) begin
      fetch_fix_lane[k]      <= head_fix_lane[k];
      fetch_fix_magnitude[k] <= head_fix_magnitude[k];
    end
    fetch_marker           <= head_marker;
    fetch_uncorrectable    <= head_uncorrectable & ~head_marker;
  end

  // STAGE 2: BUFFER READ AND WORD MASK
  assign read_enable = fetch_valid;

  always_comb begin
    fetch_mask = 64'd0;
    for (int b = 0; b < 8; b++) begin
      if (fetch_fix[0] && fetch_fix_lane[0] == 3'(b)) begin
        fetch_mask[8*b +: 8] = fetch_fix_magnitude[0];
      end
      if (fetch_fix[1] && fetch_fix_lane[1] == 3'(b)) begin
        fetch_mask[8*b +: 8] = fetch_mask[8*b +: 8] ^ fetch_fix_magnitude[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_mask          <= fetch_mask;
    buffer_marker        <= fetch_marker;
    buffer_uncorrectable <= fetch_uncorrectable;
  end

  // STAGE 3: CORRECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    fixed_word          <= read_data ^ buffer_mask;
    fixed_marker        <= buffer_marker;
    fixed_uncorrectable <= buffer_uncorrectable;
  end

  // STAGE 4: TYPE RECOVERY AND MARKS
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      known_code[c] = (fixed_word[16*c +: 16] == CODE_GAP)
                    | (fixed_word[16*c +: 16] == CODE_LS)
                    | (fixed_word[16*c +: 16] == CODE_FS)
                    | (fixed_word[16*c +: 16] == CODE_PK);
      if (fixed_marker) begin
        recovered_ctrl[c] = read_flags[2*c];
        recovered_mark[c] = 1'b0;
      end else begin
        recovered_ctrl[c] = read_flags[2*c+1] ? known_code[c] : read_flags[2*c];
        recovered_mark[c] = fixed_uncorrectable | (recovered_ctrl[c] & ~known_code[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_data   <= 64'd0;
      rd_ctrl   <= 4'd0;
      rd_mark   <= 4'd0;
      rd_marker <= 1'b0;
    end else begin
      rd_valid  <= fixed_valid;
      rd_data   <= fixed_word;
      rd_ctrl   <= recovered_ctrl;
      rd_mark   <= recovered_mark;
      rd_marker <= fixed_marker;
    end
  end

  // EVENTS FOR THE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_corrected     <= 1'b0;
      block_uncorrectable <= 1'b0;
      code_errors         <= 3'd0;
    end else begin
      block_corrected     <= accept & head_end & head_fix_valid[0];
      block_uncorrectable <= accept & head_end & head_uncorrectable;
      code_errors         <= fixed_valid ? {2'b00, read_flags[1]} + {2'b00, read_flags[3]} + {2'b00, read_flags[5]} + {2'b00, read_flags[7]} : 3'd0;
    end
  end

endmodule
