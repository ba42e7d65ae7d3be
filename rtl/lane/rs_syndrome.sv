// Syndromes S0 to S3 of each RS(200,196) block, eight bytes per lane word.
module rs_syndrome (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_marker,
  input  logic [63:0] payload,
  output logic        block_last,     // this word ends a block
  output logic        block_first,    // the block is the first after a marker
  output logic [31:0] syndromes       // S_j at 8j+7:8j, valid the cycle after block_last
);

  localparam logic [4:0] LAST_WORD = 5'd24;

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  logic        data_word;
  logic [4:0]  word_index;
  logic [1:0]  block_index;
  logic [63:0] code_byte;              // B[8w+m] at 8m+7:8m, in time order
  logic [31:0] syndromes_next;

  assign data_word = word_valid & ~word_marker;

  // BLOCK POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index  <= 5'd0;
      block_index <= 2'd0;
    end else if (word_valid) begin
      if (word_marker) begin
        word_index  <= 5'd0;
        block_index <= 2'd0;
      end else if (word_index == LAST_WORD) begin
        word_index  <= 5'd0;
        block_index <= block_index + 2'd1;
      end else begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  assign block_last  = data_word & (word_index == LAST_WORD);
  assign block_first = block_index == 2'd0;

  // BYTE ORDER: high byte of each character first
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      code_byte[8*k +: 8] = payload[8*(k^1) +: 8];
    end
  end

  // HORNER STEP OVER EIGHT BYTES
  for (genvar j = 0; j < 4; j++) begin : g_syndrome
    localparam logic [7:0] CARRY_FACTOR = alpha_power(8 * j);

    logic [7:0]  carried;
    logic [71:0] terms;                // byte terms, carried syndrome on top

    assign carried = (word_index == 5'd0) ? 8'h00 : syndromes[8*j +: 8];

    gf_multiply u_carry (
      .a       (carried),
      .b       (CARRY_FACTOR),
      .product (terms[64 +: 8])
    );

    for (genvar m = 0; m < 8; m++) begin : g_byte
      localparam logic [7:0] BYTE_FACTOR = alpha_power(j * (7 - m));

      gf_multiply u_byte (
        .a       (code_byte[8*m +: 8]),
        .b       (BYTE_FACTOR),
        .product (terms[8*m +: 8])
      );
    end

    always_comb begin
      syndromes_next[8*j +: 8] = 8'h00;
      for (int t = 0; t < 9; t++) begin
        syndromes_next[8*j +: 8] = syndromes_next[8*j +: 8] ^ terms[8*t +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndromes <= 32'd0;
    end else if (data_word) begin
      syndromes <= syndromes_next;
    end
  end

endmodule
