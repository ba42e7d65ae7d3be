// Marker search over all 72 bit offsets and the lane lock state machine.
module lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] frl_data,
  input  logic        drop_lock,      // buffer overflow in this cycle
  output logic [71:0] word,
  output logic        word_valid,
  output logic        word_marker,
  output logic        lock_lost,
  output logic        locked
);

  localparam logic [71:0] MARKER_VALUE = {2'b10, 8'h9B, 8'h00, 2'b10, 16'h72C9, 2'b10, 16'h1D2E, 2'b10, 16'hE8B4};
  localparam logic [71:0] MARKER_FIXED = {10'h3FF, 8'h00, 54'h3F_FFFF_FFFF_FFFF};
  localparam logic [6:0]  LAST_POSITION = 7'd100;

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCKED
  } align_state_t;

  // Kept in its binary encoding, so that synthesis does not recode the lock state machine and the netlist's
  // state register is the one written here.
  (* fsm_encoding = "none" *) align_state_t state;
  logic [71:0]  capture;          // input register
  logic [71:0]  previous;
  logic [143:0] window;
  logic [71:0]  match;            // marker found at offset k
  logic [6:0]   offset;
  logic [6:0]   lowest_match;
  logic         any_match;
  logic         offset_match;
  logic [6:0]   position;         // super-block position of the previous word
  logic         marker_slot;
  logic [1:0]   hits;
  logic [1:0]   misses;

  // CAPTURE AND WINDOW
  always_ff @(posedge clk) begin
    capture  <= frl_data;
    previous <= capture;
  end

  assign window = {capture, previous};

  // MARKER COMPARE AT EVERY OFFSET
  always_comb begin
    for (int k = 0; k < 72; k++) begin
      match[k] = ((window[k +: 72] ^ MARKER_VALUE) & MARKER_FIXED) == 72'd0;
    end
  end

  always_comb begin
    lowest_match = 7'd0;
    for (int k = 71; k >= 0; k--) begin
      if (match[k]) begin
        lowest_match = 7'(k);
      end
    end
  end

  assign any_match    = |match;
  assign offset_match = match[offset];
  assign marker_slot  = position == LAST_POSITION;

  // LOCK STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SEARCH;
      offset      <= 7'd0;
      position    <= 7'd0;
      hits        <= 2'd0;
      misses      <= 2'd0;
      word_valid  <= 1'b0;
      word_marker <= 1'b0;
      lock_lost   <= 1'b0;
    end else begin
      position    <= marker_slot ? 7'd0 : position + 7'd1;
      word_valid  <= 1'b0;
      word_marker <= 1'b0;
      lock_lost   <= 1'b0;

      unique case (state)
        SEARCH: begin
          if (any_match) begin
            state    <= VERIFY;
            offset   <= lowest_match;
            position <= 7'd0;
            hits     <= 2'd1;
          end
        end

        VERIFY: begin
          if (marker_slot) begin
            if (!offset_match) begin
              state <= SEARCH;
            end else if (hits == 2'd2) begin
              state       <= LOCKED;
              misses      <= 2'd0;
              word_valid  <= 1'b1;
              word_marker <= 1'b1;
            end else begin
              hits <= hits + 2'd1;
            end
          end
        end

        LOCKED: begin
          word_valid  <= 1'b1;
          word_marker <= marker_slot;
          if (marker_slot) begin
            if (offset_match) begin
              misses <= 2'd0;
            end else if (misses == 2'd3) begin
              state       <= SEARCH;
              word_valid  <= 1'b0;
              word_marker <= 1'b0;
              lock_lost   <= 1'b1;
            end else begin
              misses <= misses + 2'd1;
            end
          end
        end

        default: begin
          state <= SEARCH;
        end
      endcase

      // An overflow in the writer drops the lock at once, so the word behind
      // it in this stage is dropped as well.
      if (drop_lock) begin
        state       <= SEARCH;
        word_valid  <= 1'b0;
        word_marker <= 1'b0;
      end
    end
  end

  // ALIGNED WORD
  always_ff @(posedge clk) begin
    word <= window[{1'b0, offset} +: 72];
  end

  assign locked = state == LOCKED;

endmodule
