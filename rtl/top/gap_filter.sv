// Removes GAP characters from the merged stream and passes the rest on two a cycle.
module gap_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_ctrl,
  input  logic [3:0]  in_mark,
  output logic [1:0]  out_valid,    // the older character in slot 0
  output logic [31:0] out_data,
  output logic [1:0]  out_ctrl,
  output logic [1:0]  out_mark
);

  localparam logic [15:0] GAP = 16'hC3C3;

  // SLICE QUEUE
  // Entries are packed vectors, since Yosys read a two-dimensional unpacked array of characters
  // here as zeros.
  logic [71:0] entry_char [2];      // four {mark, ctrl, data}, kept characters first, head in entry 0
  logic [3:0]  entry_fill [2];      // thermometer of kept characters
  logic [1:0]  entries;

  // CHARACTER QUEUE
  logic [17:0] queue [6];
  logic [5:0]  fill;

  logic [17:0] inserted [6];
  logic [5:0]  insert;
  logic [71:0] kept_char;
  logic [3:0]  kept_fill;
  logic        slice_write;
  logic        slice_move;
  logic [1:0]  entries_next;
  logic [5:0]  remain_fill;
  logic [4:0]  remain;              // one-hot count of characters left behind
  logic [5:0]  moved_fill;

  // COMPACTION
  logic [3:0] keep;
  logic [1:0] slot [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      keep[j] = !(in_ctrl[j] && in_data[16*j +: 16] == GAP);
    end
    slot[0] = 2'd0;
    slot[1] = 2'(keep[0]);
    slot[2] = 2'(keep[0]) + 2'(keep[1]);
    slot[3] = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);
    for (int p = 0; p < 4; p++) begin
      kept_char[18*p +: 18] = 18'd0;
      for (int j = p; j < 4; j++) begin
        if (keep[j] && slot[j] == 2'(p)) begin
          kept_char[18*p +: 18] = {in_mark[j], in_ctrl[j], in_data[16*j +: 16]};
        end
      end
    end
    kept_fill = 4'b1111 >> (3'd4 - (3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3])));
  end

  // QUEUE ADVANCE
  // Slots 0 and 1 leave every cycle; the rest move down two and the head
  // slice lands behind them. The count left behind is kept one-hot.
  always_comb begin
    remain_fill = {2'b00, fill[5:2]};
    remain[0]   = !fill[2];
    remain[1]   = fill[2] && !fill[3];
    remain[2]   = fill[3] && !fill[4];
    remain[3]   = fill[4] && !fill[5];
    remain[4]   = fill[5];
    slice_move = entries != 2'd0
              && !(remain[3] && entry_fill[0][3])
              && !(remain[4] && entry_fill[0][2]);
    moved_fill = 6'd0;
    for (int r = 0; r < 5; r++) begin
      if (remain[r]) begin
        moved_fill = moved_fill | 6'({2'b00, entry_fill[0]} << r);
      end
    end
  end

  assign slice_write  = in_valid && in_ready;
  assign entries_next = entries + {1'b0, slice_write} - {1'b0, slice_move};

  always_ff @(posedge clk) begin
    if (slice_move) begin
      entry_char[0] <= entry_char[1];
      entry_fill[0] <= entry_fill[1];
    end
    if (slice_write && entries_next == 2'd1) begin
      entry_char[0] <= kept_char;
      entry_fill[0] <= kept_fill;
    end
    if (slice_write && entries_next == 2'd2) begin
      entry_char[1] <= kept_char;
      entry_fill[1] <= kept_fill;
    end
    if (!rst_n || flush) begin
      entries  <= 2'd0;
      in_ready <= 1'b1;
    end else begin
      entries  <= entries_next;
      in_ready <= entries_next != 2'd2;
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      inserted[s] = 18'd0;
      insert[s]   = 1'b0;
      for (int r = 0; r < 5; r++) begin
        if (remain[r] && s >= r && s - r < 4) begin
          inserted[s] = inserted[s] | entry_char[0][18*(s - r) +: 18];
          insert[s]   = slice_move;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (remain_fill[s]) begin
        queue[s] <= queue[s + 2];
      end else if (insert[s]) begin
        queue[s] <= inserted[s];
      end
    end
    for (int s = 4; s < 6; s++) begin
      if (insert[s]) begin
        queue[s] <= inserted[s];
      end
    end
    if (!rst_n || flush) begin
      fill <= 6'd0;
    end else begin
      fill <= remain_fill | (slice_move ? moved_fill : 6'd0);
    end
  end

  // OUTPUT
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      out_valid[j]         = fill[j];
      out_data[16*j +: 16] = queue[j][15:0];
      out_ctrl[j]          = queue[j][16];
      out_mark[j]          = queue[j][17];
    end
  end

endmodule
