// Link reader: the four lines of each HD line group into one link FIFO, in the link's word order.
module link_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   link_id,
  input  logic         path_restart,
  input  logic         frame_start,
  input  logic         frame_new,
  input  logic         written_frame,
  input  logic [12:0]  written_line,
  input  logic [9:0]   written_position,
  input  logic [159:0] segment_table,
  output logic         request_valid,
  output logic         request_first,     // first of the four reads of a store word
  output logic         request_last,      // last read of a quarter line
  output logic [9:0]   request_bank,
  output logic [7:0]   request_row,
  input  logic         grant,
  input  logic [239:0] read_word,
  output logic         fifo_write,
  output logic [45:0]  fifo_word
);

  localparam logic [10:0] LAST_GROUP = 11'd1079;

  logic begin_path;

  assign begin_path = path_restart || (frame_start && frame_new);

  // READ POSITION
  // The position moves on in the cycle after a grant, from the registered grant. The next request is
  // formed in that cycle too: within a store word only the line changes, and the first read of the
  // next store word waits a cycle, which costs nothing since its hold registers are still busy.
  logic        active;
  logic        granted;            // the request was granted in the previous cycle
  logic        frame_wait;         // HD line 1079 done, writer not yet in the next frame
  logic        frame_parity;
  logic [10:0] group;              // HD line
  logic [10:0] group_following;
  logic        group_final;
  logic [1:0]  quarter;
  logic [3:0]  row_index;
  logic [3:0]  bank;
  logic [1:0]  line_index;         // line of the group
  logic [1:0]  line_index_next;
  logic        word_last;

  assign word_last       = quarter == 2'd3 && row_index == 4'd11 && bank == 4'd9;
  assign line_index_next = line_index + 2'(granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      granted <= 1'b0;
    end else begin
      if (begin_path) begin
        active <= !path_restart;
      end
      granted <= grant && !begin_path;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_path) begin
      frame_wait   <= 1'b0;
      frame_parity <= written_frame;
      group        <= '0;
      quarter      <= '0;
      row_index    <= '0;
      bank         <= '0;
      line_index   <= '0;
    end else if (granted) begin
      line_index <= line_index_next;
      if (line_index == 2'd3) begin
        bank <= bank == 4'd9 ? 4'd0 : bank + 4'd1;
        if (bank == 4'd9) begin
          row_index <= row_index == 4'd11 ? 4'd0 : row_index + 4'd1;
          if (row_index == 4'd11) begin
            quarter <= quarter + 2'd1;
          end
        end
        if (word_last) begin
          group      <= group_following;
          frame_wait <= group_final;
        end
      end
    end else if (frame_wait && written_frame != frame_parity) begin
      frame_wait   <= 1'b0;
      frame_parity <= !frame_parity;
    end
  end

  // The next HD line is registered ahead, so that the grant only loads it and stays off the carry
  // chain of the increment.
  always_ff @(posedge clk) begin
    group_following <= group == LAST_GROUP ? 11'd0 : group + 11'd1;
    group_final     <= group == LAST_GROUP;
  end

  // WRITTEN CHECK
  logic [9:0]  position;
  logic [12:0] last_line;
  logic [12:0] read_line;
  logic        group_written;
  logic        word_written;

  assign position  = {quarter, row_index, bank};
  assign last_line = {group, 2'b11};
  assign read_line = {group, line_index};

  // Word q of line 4j+3 written means the whole group is written up to word q
  assign group_written = written_frame != frame_parity
                      || written_line > last_line
                      || (written_line == last_line && written_position >= position);

  assign word_written = written_frame != frame_parity
                     || written_line > read_line
                     || (written_line == read_line && written_position >= position);

  always_ff @(posedge clk) begin
    if (rst_n && active) begin
      assert (!grant || word_written);
    end
  end

  // REQUEST
  logic       group0_busy;         // hold registers of lines 4j, 4j+1 still to be sent
  logic       group1_busy;         // hold registers of lines 4j+2, 4j+3 still to be sent
  logic       request_ready;
  logic [4:0] segment;
  logic [5:0] segment_triple;

  assign segment        = segment_table[5*{group[0], line_index_next, quarter} +: 5];
  assign segment_triple = {1'b0, segment} + {segment, 1'b0};

  always_comb begin
    case (line_index_next)
      2'd0:    request_ready = !granted && group_written && !group0_busy;
      2'd2:    request_ready = !group1_busy;
      default: request_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= active && !frame_wait && !begin_path && !grant && request_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_first <= line_index_next == 2'd0;
    request_last  <= line_index_next == 2'd3 && row_index == 4'd11 && bank == 4'd9;
    request_bank  <= 10'b1 << bank;
    request_row   <= {segment_triple + {4'd0, row_index[3:2]}, row_index[1:0]};
  end

  // READ DATA
  // Data lands three cycles after the grant: bank request register, SRAM, then the hold registers.
  logic        landing_valid;
  logic [1:0]  landing_line;
  logic [79:0] arriving_luma;
  logic [39:0] arriving_chroma;
  logic [39:0] chroma_blue [2];
  logic [39:0] chroma_red  [2];
  logic [79:0] luma        [2];
  logic        landing_group;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_path) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    landing_line <= line_index;
  end

  // Pairs of this link alternate with those of its neighbour: pair 2i + (link mod 2)
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arriving_luma[20*i +: 20]   = read_word[30*(2*i + int'(link_id[0])) +: 20];
      arriving_chroma[10*i +: 10] = read_word[30*(2*i + int'(link_id[0])) + 20 +: 10];
    end
  end

  assign landing_group = landing_line[1];

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      if (landing_line[0]) begin
        chroma_red[landing_group] <= arriving_chroma;
      end else begin
        chroma_blue[landing_group] <= arriving_chroma;
      end
      if (landing_line[0] == link_id[1]) begin
        luma[landing_group] <= arriving_luma;
      end
    end
  end

  // FIFO WORDS
  // Word e of a store word is HD word 2q + e[2] of sub-image e[1:0].
  logic       group0_ready;
  logic       group1_ready;
  logic [2:0] emit_index;
  logic       emit_group;
  logic [1:0] emit_pair;
  logic       emit;
  logic       line_first;
  logic       frame_first;

  assign emit_group = emit_index[1];
  assign emit_pair  = {emit_index[2], emit_index[0]};
  assign emit       = emit_group ? group1_ready : group0_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_path) begin
      group0_busy  <= 1'b0;
      group1_busy  <= 1'b0;
      group0_ready <= 1'b0;
      group1_ready <= 1'b0;
      emit_index   <= '0;
    end else begin
      if (granted && line_index == 2'd0) begin
        group0_busy <= 1'b1;
      end else if (emit && emit_index == 3'd5) begin
        group0_busy <= 1'b0;
      end
      if (granted && line_index == 2'd2) begin
        group1_busy <= 1'b1;
      end else if (emit && emit_index == 3'd7) begin
        group1_busy <= 1'b0;
      end
      if (landing_valid && landing_line == 2'd1) begin
        group0_ready <= 1'b1;
      end else if (emit && emit_index == 3'd5) begin
        group0_ready <= 1'b0;
      end
      if (landing_valid && landing_line == 2'd3) begin
        group1_ready <= 1'b1;
      end else if (emit && emit_index == 3'd7) begin
        group1_ready <= 1'b0;
      end
      emit_index <= emit_index + 3'(emit);
    end
  end

  always_ff @(posedge clk) begin
    if (granted && line_index == 2'd0) begin
      line_first  <= position == 10'd0;
      frame_first <= group == 11'd0;
    end
  end

  // The hold registers sit near the banks and the FIFO at the east spine, so the selected word is
  // registered once on the way; the fill counts from the grant and does not see the extra cycle.
  logic        staged_valid;
  logic [41:0] staged_word;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_path) begin
      staged_valid <= 1'b0;
      fifo_write   <= 1'b0;
    end else begin
      staged_valid <= emit;
      fifo_write   <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_word[39:30] <= chroma_red[emit_group][10*emit_pair +: 10];
    staged_word[29:20] <= chroma_blue[emit_group][10*emit_pair +: 10];
    staged_word[19:0]  <= luma[emit_group][20*emit_pair +: 20];
    staged_word[40]    <= line_first && emit_index == 3'd0;
    staged_word[41]    <= line_first && frame_first && emit_index == 3'd0;
    fifo_word          <= {4'd0, staged_word};
  end

endmodule
