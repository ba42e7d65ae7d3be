// Free list and segment table of the line store.
module segment_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         path_restart,
  input  logic         frame_start,
  input  logic         allocate,
  input  logic [4:0]   allocate_slot,      // line mod 8, quarter
  output logic         segment_available,
  output logic [7:0]   segment_row,        // first bank row of the lowest free segment
  input  logic [3:0]   reader_pass,        // a reader left the last word of a quarter
  output logic [159:0] segment_table,
  output logic [20:0]  segment_free,
  output logic [4:0]   peak_segments
);

  localparam int SEGMENTS = 21;

  // LOWEST FREE SEGMENT
  logic [20:0] lowest;
  logic [4:0]  lowest_index;
  logic        lower_free;

  always_comb begin
    lower_free   = 1'b0;
    lowest       = '0;
    lowest_index = '0;
    segment_row  = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      lowest[s]  = segment_free[s] && !lower_free;
      lower_free = lower_free || segment_free[s];
      if (lowest[s]) begin
        lowest_index = lowest_index | 5'(s);
        segment_row  = segment_row | 8'(12 * s);
      end
    end
  end

  assign segment_available = lower_free;

  // SEGMENT TABLE
  logic [4:0] table_entry [32];

  always_ff @(posedge clk) begin
    if (allocate) begin
      table_entry[allocate_slot] <= lowest_index;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      segment_table[5*i +: 5] = table_entry[i];
    end
  end

  // RELEASE
  // Quarters are counted as {group mod 2, quarter}, so the count also names the four table slots.
  logic [2:0]  passed [4];
  logic [2:0]  freed;
  logic        release_now;
  logic [20:0] release_mask;

  always_comb begin
    release_now = 1'b1;
    for (int r = 0; r < 4; r++) begin
      release_now = release_now && passed[r] != freed;
    end
  end

  always_comb begin
    release_mask = '0;
    for (int k = 0; k < 4; k++) begin
      release_mask[table_entry[{freed[2], 2'(k), freed[1:0]}]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || path_restart) begin
      for (int r = 0; r < 4; r++) begin
        passed[r] <= '0;
      end
      freed <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        passed[r] <= passed[r] + 3'(reader_pass[r]);
      end
      freed <= freed + 3'(release_now);
    end
  end

  // FREE MAP
  always_ff @(posedge clk) begin
    if (!rst_n || path_restart) begin
      segment_free <= '1;
    end else begin
      segment_free <= (segment_free & ~(allocate ? lowest : '0)) | (release_now ? release_mask : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !path_restart) begin
      assert (!allocate || segment_available);
      assert (!release_now || (release_mask & segment_free) == '0);
    end
  end

  // SEGMENTS IN USE
  logic [4:0] used;

  always_ff @(posedge clk) begin
    if (!rst_n || path_restart) begin
      used <= '0;
    end else begin
      used <= used + 5'(allocate) - (release_now ? 5'd4 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_segments <= '0;
    end else if (frame_start) begin
      peak_segments <= used;
    end else if (used > peak_segments) begin
      peak_segments <= used;
    end
  end

endmodule
