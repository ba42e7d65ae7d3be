// Keystream removal, 64 keystream bits per data word, reseeded at each marker.
module lane_descramble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        word_valid,
  input  logic        word_marker,
  input  logic [63:0] scrambled,     // payloads, character c at 16c+15:16c
  output logic [63:0] payload
);

  logic [15:0] seed;
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [63:0] keystream;

  assign seed = 16'hFFFF - {14'd0, lane_id};

  // KEYSTREAM FOR ONE WORD
  always_comb begin
    lfsr_next = lfsr;
    for (int i = 0; i < 64; i++) begin
      keystream[i] = lfsr_next[15] ^ lfsr_next[4] ^ lfsr_next[3] ^ lfsr_next[2];
      lfsr_next    = {lfsr_next[14:0], keystream[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= seed;
    end else if (word_valid) begin
      lfsr <= word_marker ? seed : lfsr_next;
    end
  end

  assign payload = word_marker ? scrambled : scrambled ^ keystream;

endmodule
