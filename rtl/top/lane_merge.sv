// Deskews the four lanes on their markers and merges them into one character stream.
module lane_merge (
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
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,     // stream character 4k+l of the step in [16l+15:16l]
  output logic [3:0]   out_ctrl,
  output logic [3:0]   out_mark,
  output logic         flush,        // clears the stream path behind the merge
  output logic         merge_flush
);

  typedef enum logic [1:0] {
    FLUSH,
    ALIGN,
    MERGE
  } merge_state_t;

  localparam logic [15:0] GAP = 16'hC3C3;

  // LANE WORD QUEUES
  // Three words a lane against the four-cycle read latency, so that a step of
  // GAPs can be passed every other cycle. The words shift towards slot 0, the
  // head, so that the head needs no read multiplexer.
  logic [76:0] slot [4][3];          // {marker, GAP characters, mark, ctrl, data}
  logic [3:0]  arriving_good;
  logic [3:0]  arriving_gap [4];
  logic [1:0]  landing [4];          // slot that an arriving word takes
  logic [1:0]  count [4];
  logic [3:0]  flight [4];           // accepted requests, one bit per cycle of latency
  logic [3:0]  request;

  // MERGE CONTROL
  merge_state_t state;
  merge_state_t next_state;
  logic [3:0]   lane_up_q;
  logic         started;
  logic         failed;              // the previous marker check failed
  logic         at_marker;           // the next step is a marker position
  logic [4:0]   block_word;
  logic         last_word;           // the step is the last word of its block
  logic [1:0]   block;
  logic [1:0]   slice;
  logic         compare_valid;
  logic         seq_equal_q;
  logic [3:0]   behind_q;
  logic [8:0]   marker_wait;         // cycles that a marker head has waited for the other lanes
  logic         compared;            // the heads' seq values were compared in this ALIGN

  logic [71:0]  head [4];
  logic [7:0]   head_seq [4];
  logic [3:0]   head_valid;
  logic [3:0]   head_good;
  logic [3:0]   head_gap [4];
  logic [3:0]   group_gap;           // group s of the step is four GAPs
  logic [3:0]   useful;              // groups of the step with a character to pass
  logic [3:0]   later;               // useful groups after the current one
  logic [1:0]   next_slice;
  logic         step_end;
  logic         advance;
  logic [3:0]   behind;
  logic         seq_equal;
  logic         all_valid;
  logic         lanes_up;
  logic         load;
  logic         check_pass;
  logic [3:0]   accept;
  logic [3:0]   pop;
  logic         emit;
  logic         marker_step;
  logic         align_done;
  logic         waiting;
  logic         wait_over;
  logic         enter_flush;

  assign rd_req = request;
  assign accept = request & rd_ready;

  // HEAD EVALUATION
  // Marker words and GAP characters are recognized as they arrive, which keeps
  // the compares out of the pop and request paths. A word at a marker position
  // counts as a marker whatever its payload, since the aligner tolerates missed
  // markers.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      arriving_good[i] = rd_marker[i];
      for (int c = 0; c < 4; c++) begin
        arriving_gap[i][c] = rd_ctrl[4*i + c] && rd_data[64*i + 16*c +: 16] == GAP;
      end
      head[i]       = slot[i][0][71:0];
      head_good[i]  = slot[i][0][76];
      head_gap[i]   = slot[i][0][75:72];
      head_seq[i]   = slot[i][0][55:48];
      head_valid[i] = count[i] != 2'd0;
      landing[i]    = count[i] - {1'b0, pop[i]};
    end
  end

  always_comb begin
    logic [7:0] lead;
    for (int i = 0; i < 4; i++) begin
      behind[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        lead = head_seq[j] - head_seq[i];
        if (j != i && lead != 8'd0 && !lead[7]) begin
          behind[i] = 1'b1;
        end
      end
    end
  end

  assign seq_equal  = head_seq[0] == head_seq[1] && head_seq[0] == head_seq[2] && head_seq[0] == head_seq[3];
  assign check_pass = &head_good && seq_equal;
  assign all_valid  = &head_valid;
  assign lanes_up   = &lane_up_q;
  assign waiting    = |(head_valid & head_good) && !(all_valid && &head_good);
  assign wait_over  = waiting && !compared && marker_wait[8];
  assign load       = !out_valid || out_ready;

  // GROUP SELECTION
  // Groups of four GAPs are skipped, and a step ends with its last group that
  // has a character to pass, so runs of GAPs cost the raster path no cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      group_gap[s] = head_gap[0][s] & head_gap[1][s] & head_gap[2][s] & head_gap[3][s];
    end
    useful     = ~group_gap & (last_word ? 4'b0011 : 4'b1111);
    later      = useful & (4'b1110 << slice);
    next_slice = later[1] ? 2'd1 : later[2] ? 2'd2 : 2'd3;
  end

  assign step_end = later == 4'b0000;

  // STATE DECISION
  always_comb begin
    next_state  = state;
    pop         = 4'b0000;
    emit        = 1'b0;
    advance     = 1'b0;
    marker_step = 1'b0;
    align_done  = 1'b0;
    enter_flush = 1'b0;
    case (state)
      FLUSH: begin
        pop = head_valid;
        if (lanes_up) begin
          next_state = ALIGN;
        end
      end

      ALIGN: begin
        if (!lanes_up) begin
          enter_flush = 1'b1;
        end else if (compare_valid) begin
          // Lanes that no other lane leads are already at the newest marker;
          // if none is behind (a damaged seq), all move on together.
          if (seq_equal_q) begin
            pop        = 4'b1111;
            align_done = 1'b1;
            next_state = MERGE;
          end else if (behind_q != 4'b0000) begin
            pop = behind_q;
          end else begin
            pop = 4'b1111;
          end
        end else if (wait_over) begin
          // Until the first compare, a marker head waits at most 256 cycles for
          // the others, about twice the 64-character skew. Lanes that resumed
          // writing a super-block before the rest (a core reset released inside
          // the skew) then drop it instead of filling their buffers with it.
          pop = head_valid;
        end else begin
          pop = head_valid & ~head_good;
        end
      end

      MERGE: begin
        if (!lanes_up) begin
          enter_flush = 1'b1;
        end else if (all_valid && at_marker) begin
          marker_step = 1'b1;
          pop         = 4'b1111;
          if (!check_pass && failed) begin
            enter_flush = 1'b1;
          end
        end else if (all_valid && (load || !useful[slice])) begin
          advance = 1'b1;
          emit    = useful[slice];
          if (step_end) begin
            pop = 4'b1111;
          end
        end
      end

      default: begin
        enter_flush = 1'b1;
      end
    endcase
    if (enter_flush) begin
      next_state = FLUSH;
    end
  end

  // READ REQUESTS AND QUEUES
  always_ff @(posedge clk) begin
    logic [1:0] count_next;
    logic [3:0] flight_next;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (pop[i] && count[i] > 2'(k + 1)) begin
          slot[i][k] <= slot[i][k + 1];
        end
      end
      if (rd_valid[i]) begin
        slot[i][landing[i]] <= {arriving_good[i], arriving_gap[i], rd_mark[4*i +: 4], rd_ctrl[4*i +: 4],
                                rd_data[64*i +: 64]};
      end
    end
    if (!rst_n) begin
      request <= 4'b0000;
      for (int i = 0; i < 4; i++) begin
        count[i]  <= 2'd0;
        flight[i] <= 4'b0000;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        count_next  = count[i] + {1'b0, rd_valid[i]} - {1'b0, pop[i]};
        flight_next = {flight[i][2:0], accept[i]};
        count[i]    <= count_next;
        flight[i]   <= flight_next;
        request[i]  <= {1'b0, count_next} + flight_next[0] + flight_next[1] + flight_next[2] + flight_next[3] < 3'd3;
      end
    end
  end

  // STATE AND POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= FLUSH;
      lane_up_q     <= 4'b0000;
      started       <= 1'b0;
      flush         <= 1'b0;
      merge_flush   <= 1'b0;
      failed        <= 1'b0;
      at_marker     <= 1'b0;
      block_word    <= 5'd0;
      last_word     <= 1'b0;
      block         <= 2'd0;
      slice         <= 2'd0;
      compare_valid <= 1'b0;
      seq_equal_q   <= 1'b0;
      behind_q      <= 4'b0000;
      marker_wait   <= 9'd0;
      compared      <= 1'b0;
    end else begin
      state         <= next_state;
      lane_up_q     <= lane_up;
      started       <= 1'b1;
      flush         <= enter_flush || !started;
      merge_flush   <= flush;
      compare_valid <= state == ALIGN && all_valid && &head_good && pop == 4'b0000;
      seq_equal_q   <= seq_equal;
      behind_q      <= behind;
      marker_wait   <= (state == ALIGN && waiting && !wait_over) ? marker_wait + 9'd1 : 9'd0;
      compared      <= state == ALIGN && (compared || compare_valid);

      if (align_done) begin
        failed     <= 1'b0;
        at_marker  <= 1'b0;
        block_word <= 5'd0;
        last_word  <= 1'b0;
        block      <= 2'd0;
        slice      <= 2'd0;
      end

      if (marker_step) begin
        failed    <= !check_pass;
        at_marker <= 1'b0;
      end

      if (advance) begin
        slice <= step_end ? 2'd0 : next_slice;
        if (step_end) begin
          block_word <= (block_word == 5'd24) ? 5'd0 : block_word + 5'd1;
          last_word  <= block_word == 5'd23;
          if (block_word == 5'd24) begin
            block     <= block + 2'd1;
            at_marker <= block == 2'd3;
          end
        end
      end
    end
  end

  // OUTPUT SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enter_flush) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= emit;
    end
    if (emit) begin
      for (int l = 0; l < 4; l++) begin
        out_data[16*l +: 16] <= head[l][16*slice +: 16];
        out_ctrl[l]          <= head[l][7'd64 + {5'd0, slice}];
        out_mark[l]          <= head[l][7'd68 + {5'd0, slice}];
      end
    end
  end

endmodule
