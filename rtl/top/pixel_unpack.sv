// Packs video characters into 240-bit line store words.
module pixel_unpack #(
  parameter int PIXELS_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic [PIXELS_PER_CYCLE-1:0]   in_valid,      // thermometer
  input  logic [16*PIXELS_PER_CYCLE-1:0] in_data,
  input  logic                          in_first,      // slot 0 starts a line
  input  logic [12:0]                   in_line,
  input  logic                          in_short,
  input  logic                          in_early,
  output logic                          wr_valid,
  output logic [239:0]                  wr_data,
  output logic [12:0]                   wr_line,
  output logic [8:0]                    wr_word,
  output logic                          rq_short_line,
  output logic                          rq_early_fs
);

  localparam int WORD_CHARS = 15;
  localparam int SPILL      = PIXELS_PER_CYCLE > 1 ? PIXELS_PER_CYCLE - 1 : 1;

  // WORD ASSEMBLY
  logic [15:0]           word_char [WORD_CHARS];
  logic [15:0]           spill [SPILL];         // characters past a completed word
  logic [SPILL-1:0]      spill_valid;
  logic [WORD_CHARS-1:0] position;              // one-hot, next free character of the word
  logic [8:0]            word_count;
  logic                  short_wait;
  logic                  early_wait;

  logic [WORD_CHARS-1:0] base;
  logic [WORD_CHARS-1:0] base_next;
  logic [SPILL-1:0]      spill_next;
  logic                  complete;

  function automatic logic [WORD_CHARS-1:0] rotate(logic [WORD_CHARS-1:0] hot, int step);
    logic [WORD_CHARS-1:0] turned;
    for (int b = 0; b < WORD_CHARS; b++) begin
      turned[(b + step) % WORD_CHARS] = hot[b];
    end
    return turned;
  endfunction

  always_comb begin
    base       = in_first ? WORD_CHARS'(1) : position;
    base_next  = base;
    complete   = 1'b0;
    spill_next = '0;
    for (int j = 0; j < PIXELS_PER_CYCLE; j++) begin
      if (in_valid[j]) begin
        base_next = rotate(base, j + 1);
        complete  = complete || base[WORD_CHARS - 1 - j];
      end
      for (int k = 0; k < j; k++) begin
        spill_next[k] = spill_next[k] || (in_valid[j] && base[WORD_CHARS + k - j]);
      end
    end
  end

  // A completed word stays in place for its write cycle, so characters past
  // its end wait in the spill register and move to the front one cycle later.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPILL; i++) begin
      if (!in_first && spill_valid[i]) begin
        word_char[i] <= spill[i];
      end
    end
    for (int i = 0; i < WORD_CHARS; i++) begin
      for (int j = 0; j < PIXELS_PER_CYCLE && j <= i; j++) begin
        if (in_valid[j] && base[i - j]) begin
          word_char[i] <= in_data[16*j +: 16];
        end
      end
    end
    for (int j = 1; j < PIXELS_PER_CYCLE; j++) begin
      for (int k = 0; k < j; k++) begin
        if (in_valid[j] && base[WORD_CHARS + k - j]) begin
          spill[k] <= in_data[16*j +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      position      <= WORD_CHARS'(1);
      spill_valid   <= '0;
      word_count    <= 9'd0;
      wr_valid      <= 1'b0;
      short_wait    <= 1'b0;
      early_wait    <= 1'b0;
      rq_short_line <= 1'b0;
      rq_early_fs   <= 1'b0;
    end else begin
      position    <= base_next;
      spill_valid <= spill_next;
      wr_valid    <= complete;
      if (in_first) begin
        word_count <= 9'd0;
      end else if (complete) begin
        word_count <= word_count + 9'd1;
      end
      // Restart requests follow every word that came before them.
      short_wait    <= in_short;
      early_wait    <= in_early;
      rq_short_line <= short_wait;
      rq_early_fs   <= early_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      wr_line <= in_line;
    end
    if (complete) begin
      wr_word <= word_count;
    end
  end

  always_comb begin
    for (int i = 0; i < WORD_CHARS; i++) begin
      wr_data[16*i +: 16] = word_char[i];
    end
  end

endmodule
