// One 12G-SDI link: raster, TRS, line numbers, CRCs, ancillary packets, scrambler and NRZI.
module sdi_formatter (
  input  logic         sdi_clk,
  input  logic         sdi_rst_n,
  input  logic [1:0]   link_id,
  input  logic         frame_start,    // SDI-domain pulse
  input  logic         frame_new,      // valid with frame_start
  input  logic         sdi_flush,
  input  logic         core_down,
  input  logic         fifo_valid,
  input  logic [45:0]  fifo_data,
  output logic         fifo_pop,
  input  logic [71:0]  cfg,
  input  logic [295:0] status,
  output logic [39:0]  sdi_data,
  output logic         underrun,
  output logic         realign
);

  localparam logic [10:0] LINES        = 11'd1125;
  localparam logic [12:0] CYCLES       = 13'd4400;
  localparam logic [11:0] ALIGN_DELAY  = 12'd3480;
  localparam logic [10:0] ALIGN_LINE   = 11'd42;
  localparam logic [10:0] LAST_ACTIVE  = 11'd1121;
  localparam logic [12:0] ACTIVE_CYCLE = 13'd560;
  localparam logic [12:0] WINDOW_LATE  = 13'd511;
  localparam logic [12:0] WINDOW_EARLY = 13'd3887;

  // CRC of words 140 to 1099 of a blanking line
  localparam logic [17:0] CRC_BLANK_Y      = 18'h01fcd;
  localparam logic [17:0] CRC_BLANK_CHROMA = 18'h0fe68;
  localparam logic [71:0] CRC_BLANK        = {CRC_BLANK_CHROMA, CRC_BLANK_CHROMA, CRC_BLANK_Y, CRC_BLANK_Y};

  localparam logic [5:0]  PID_COUNT    = 6'd4;
  localparam logic [5:0]  STATUS_COUNT = 6'd37;

  function automatic logic [17:0] crc_word(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] c;
    logic        feedback;
    c = crc;
    for (int b = 0; b < 10; b++) begin
      feedback = word[b] ^ c[0];
      c = c >> 1;
      if (feedback) begin
        c = c ^ 18'h23000;
      end
    end
    return c;
  endfunction

  // Chain bits 8 to 0 hold the previous nine scrambled bits, bit 9 + k the scrambled bit k.
  function automatic logic [39:0] scramble(input logic [8:0] state, input logic [39:0] data);
    logic [48:0] chain;
    chain[8:0] = state;
    for (int k = 0; k < 40; k++) begin
      chain[9 + k] = data[k] ^ chain[5 + k] ^ chain[k];
    end
    return chain[48:9];
  endfunction

  function automatic logic [39:0] nrzi_encode(input logic last, input logic [39:0] data);
    logic [39:0] line_bits;
    logic        level;
    level = last;
    for (int k = 0; k < 40; k++) begin
      level        = level ^ data[k];
      line_bits[k] = level;
    end
    return line_bits;
  endfunction

  function automatic logic [9:0] anc_byte(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  // RASTER AND ALIGNMENT
  logic [10:0] line;             // 1 to 1125
  logic [12:0] cycle;            // 0 to 4399
  logic [10:0] word;
  logic [1:0]  phase;
  logic        aligned;
  logic        pending;
  logic        pending_align;
  logic [11:0] delay_count;
  logic        fresh;            // word 0 of the first line after a reset or an alignment
  logic        cancel;
  logic        expire;
  logic        near_target;
  logic        must_align;
  logic        set_raster;
  logic        fault;

  assign word  = cycle[12:2];
  assign phase = cycle[1:0];

  assign cancel      = sdi_flush || core_down;
  assign expire      = pending && !cancel && delay_count == ALIGN_DELAY - 12'd1;

  // The check runs in the cycle before the raster would be set, so both edges of the
  // 512-cycle window around line 42 cycle 0 sit one cycle early.
  assign near_target = (line == ALIGN_LINE && cycle <= WINDOW_LATE) ||
                       (line == ALIGN_LINE - 11'd1 && cycle >= WINDOW_EARLY);

  assign must_align  = pending_align || !aligned;
  assign set_raster  = expire && (must_align || !near_target);

  // The pulse cycle counts as the first of the delay, so the raster shows line 42 cycle 0
  // exactly ALIGN_DELAY cycles after the pulse.
  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n || cancel) begin
      pending       <= 1'b0;
      pending_align <= 1'b0;
      delay_count   <= '0;
    end else if (frame_start) begin
      pending       <= 1'b1;
      pending_align <= frame_new || !aligned || (pending && pending_align);
      delay_count   <= 12'd1;
    end else if (expire) begin
      pending       <= 1'b0;
      pending_align <= 1'b0;
    end else if (pending) begin
      delay_count   <= delay_count + 12'd1;
    end
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n || cancel || fault) begin
      aligned <= 1'b0;
    end else if (expire) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n) begin
      line  <= 11'd1;
      cycle <= '0;
    end else if (set_raster) begin
      line  <= ALIGN_LINE;
      cycle <= '0;
    end else if (cycle == CYCLES - 13'd1) begin
      cycle <= '0;
      line  <= (line == LINES) ? 11'd1 : line + 11'd1;
    end else begin
      cycle <= cycle + 13'd1;
    end
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n || set_raster) begin
      fresh <= 1'b1;
    end else if (cycle == 13'd3) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n) begin
      realign    <= 1'b0;
      underrun   <= 1'b0;
    end else begin
      realign    <= expire && !must_align && !near_target;
      underrun   <= fault;
    end
  end

  // FIFO TAKE AND POSITION CHECK
  logic active_line;
  logic take;
  logic first_word;
  logic misplaced;
  logic good;

  assign active_line = line >= ALIGN_LINE && line <= LAST_ACTIVE;
  assign take        = aligned && !sdi_flush && active_line && cycle >= ACTIVE_CYCLE;
  assign first_word  = cycle == ACTIVE_CYCLE;
  assign misplaced   = fifo_data[40] != first_word || fifo_data[41] != (first_word && line == ALIGN_LINE);
  assign fault       = take && (!fifo_valid || misplaced);
  assign good        = take && fifo_valid && !misplaced;
  assign fifo_pop    = take && fifo_valid;

  // PACKET COPY OF CONFIGURATION AND STATUS
  // Packets are built from a copy taken at word 0 of each line, so that a configuration or snapshot arriving
  // mid-line waits for the next line. The copy needs no reset of its own: sdi_rst_n holds the raster at cycle 0
  // and the status side at its reset values, which the copy then takes.
  // verilator lint_off UNUSEDSIGNAL
  logic [71:0]  packet_cfg;         // PID3 bits 7 and 6 and CONTROL bits 7 to 2 unused
  // verilator lint_on UNUSEDSIGNAL
  logic [295:0] packet_status;

  always_ff @(posedge sdi_clk) begin
    if (cycle == 13'd0) begin
      packet_cfg    <= cfg;
      packet_status <= status;
    end
  end

  // ANCILLARY PACKET POSITION
  logic [7:0] pid_line;
  logic [7:0] status_line;
  logic       pid_enable;
  logic       status_enable;
  logic       pid_here;
  logic       status_here;
  logic [10:0] status_first;
  logic [5:0] pid_offset;
  logic [5:0] status_offset;
  logic       anc_valid;
  logic       anc_status;
  logic [5:0] anc_index;
  logic [5:0] anc_count;
  logic [5:0] user_index;
  logic [7:0] status_value;
  logic [7:0] anc_value;
  logic [9:0] anc_word;
  logic       anc_summed;
  logic [8:0] anc_sum;

  assign pid_line    = packet_cfg[55:48];
  assign status_line = packet_cfg[63:56];
  assign pid_enable    = packet_cfg[64];
  assign status_enable = packet_cfg[65];

  assign pid_here      = pid_enable && pid_line != 8'd0 && line == {3'd0, pid_line};
  assign status_here   = status_enable && link_id == 2'd0 && status_line != 8'd0 && line == {3'd0, status_line};
  assign status_first  = pid_here ? 11'd19 : 11'd8;
  assign pid_offset    = word[5:0] - 6'd8;
  assign status_offset = word[5:0] - status_first[5:0];

  always_comb begin
    anc_valid  = 1'b0;
    anc_status = 1'b0;
    anc_index  = '0;
    if (pid_here && word >= 11'd8 && word <= 11'd18) begin
      anc_valid = 1'b1;
      anc_index = pid_offset;
    end else if (status_here && word >= status_first && word <= status_first + 11'd43) begin
      anc_valid  = 1'b1;
      anc_status = 1'b1;
      anc_index  = status_offset;
    end
  end

  assign anc_count = anc_status ? STATUS_COUNT : PID_COUNT;

  // ANCILLARY PACKET CONTENT
  assign user_index = anc_index - 6'd6;

  always_comb begin
    status_value = '0;
    for (int n = 0; n < 37; n++) begin
      if (user_index == 6'(n)) begin
        status_value = packet_status[8*n +: 8];
      end
    end
  end

  always_comb begin
    anc_value = '0;
    if (anc_index == 6'd3) begin
      anc_value = anc_status ? packet_cfg[39:32] : 8'h41;
    end else if (anc_index == 6'd4) begin
      anc_value = anc_status ? packet_cfg[47:40] : 8'h01;
    end else if (anc_index == 6'd5) begin
      anc_value = {2'd0, anc_count};
    end else if (anc_status) begin
      anc_value = status_value;
    end else if (anc_index == 6'd6) begin
      anc_value = packet_cfg[7:0];
    end else if (anc_index == 6'd7) begin
      anc_value = packet_cfg[15:8];
    end else if (anc_index == 6'd8) begin
      anc_value = packet_cfg[23:16];
    end else begin
      anc_value = {link_id, packet_cfg[29:24]};
    end
  end

  assign anc_summed = anc_index >= 6'd3 && anc_index <= anc_count + 6'd5;

  always_comb begin
    if (anc_index == 6'd0) begin
      anc_word = 10'h000;
    end else if (anc_index <= 6'd2) begin
      anc_word = 10'h3ff;
    end else if (anc_summed) begin
      anc_word = anc_byte(anc_value);
    end else begin
      anc_word = {~anc_sum[8], anc_sum};
    end
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n) begin
      anc_sum <= '0;
    end else if (phase == 2'd0 && anc_valid) begin
      if (anc_index == 6'd0) begin
        anc_sum <= '0;
      end else if (anc_summed) begin
        anc_sum <= anc_sum + anc_word[8:0];
      end
    end
  end

  // STREAM WORDS
  logic       vertical;
  logic [9:0] xyz_eav;
  logic [9:0] xyz_sav;
  logic [9:0] line_number0;
  logic [9:0] line_number1;
  logic [39:0] words;

  assign vertical     = !active_line;
  assign xyz_eav      = {1'b1, 1'b0, vertical, 1'b1, !vertical, 1'b1, vertical, !vertical, 2'b00};
  assign xyz_sav      = {1'b1, 1'b0, vertical, 1'b0, vertical, 1'b0, vertical, vertical, 2'b00};
  assign line_number0 = {~line[6], line[6:0], 2'b00};
  assign line_number1 = {4'b1000, line[10:7], 2'b00};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [9:0] blank;
      blank = (i < 2) ? 10'h040 : 10'h200;
      if (word == 11'd0 || word == 11'd136) begin
        words[10*i +: 10] = 10'h3ff;
      end else if (word <= 11'd2 || word == 11'd137 || word == 11'd138) begin
        words[10*i +: 10] = 10'h000;
      end else if (word == 11'd3) begin
        words[10*i +: 10] = xyz_eav;
      end else if (word == 11'd139) begin
        words[10*i +: 10] = xyz_sav;
      end else if (word == 11'd4) begin
        words[10*i +: 10] = line_number0;
      end else if (word == 11'd5) begin
        words[10*i +: 10] = line_number1;
      end else if (word <= 11'd7) begin
        words[10*i +: 10] = 10'h000;   // CR0 and CR1, filled in after the CRC
      end else if (i == 0 && phase == 2'd0 && anc_valid) begin
        words[10*i +: 10] = anc_word;
      end else if (good) begin
        words[10*i +: 10] = fifo_data[10*i +: 10];
      end else begin
        words[10*i +: 10] = blank;
      end
    end
  end

  // WORD REGISTER
  logic [39:0] stage_words;
  logic        stage_preset;
  logic        stage_clear;    // word 140
  logic        stage_covered;
  logic        stage_crc0;
  logic        stage_crc1;
  logic        stage_trs;
  logic        stage_stream0;

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n) begin
      stage_words   <= '0;
      stage_preset  <= 1'b1;
      stage_clear   <= 1'b0;
      stage_covered <= 1'b0;
      stage_crc0    <= 1'b0;
      stage_crc1    <= 1'b0;
      stage_trs     <= 1'b0;
      stage_stream0 <= 1'b0;
    end else begin
      stage_words   <= words;
      stage_preset  <= fresh;
      stage_clear   <= word == 11'd140;
      stage_covered <= word <= 11'd5 || word >= 11'd140;
      stage_crc0    <= word == 11'd6;
      stage_crc1    <= word == 11'd7;
      stage_trs     <= word <= 11'd2 || (word >= 11'd136 && word <= 11'd138);
      stage_stream0 <= phase == 2'd0;
    end
  end

  // CRC AND SYNC BITS
  // The sixteen CRCs rotate through four groups, so the group of the current phase is always
  // at crc_group[0]. Each group is preset as it passes word 0 of a fresh line, which also gives
  // the CRCs their reset value, so the rotation needs neither a phase index nor a reset.
  logic [71:0] crc_group [4];
  logic [71:0] crc_next;
  logic [39:0] link_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [17:0] base;
      logic [17:0] held;
      logic [9:0]  value;
      held = crc_group[0][18*i +: 18];
      if (stage_preset) begin
        base = CRC_BLANK[18*i +: 18];
      end else if (stage_clear) begin
        base = '0;
      end else begin
        base = held;
      end
      crc_next[18*i +: 18] = stage_covered ? crc_word(base, stage_words[10*i +: 10]) : base;

      value = stage_words[10*i +: 10];
      if (stage_crc0) begin
        value = {~held[8], held[8:0]};
      end else if (stage_crc1) begin
        value = {~held[17], held[17:9]};
      end else if (stage_trs && !(i == 0 && stage_stream0)) begin
        value = (value == 10'h3ff) ? 10'h3fd : 10'h002;
      end
      link_word[10*i +: 10] = value;
    end
  end

  always_ff @(posedge sdi_clk) begin
    for (int g = 0; g < 3; g++) begin
      crc_group[g] <= crc_group[g + 1];
    end
    crc_group[3] <= crc_next;
  end

  // SCRAMBLER AND NRZI
  logic [8:0]  scramble_state;   // last nine scrambled bits, newest at the top
  logic [39:0] scrambled;
  logic [39:0] nrzi;

  always_comb begin
    scrambled = scramble(scramble_state, link_word);
    nrzi      = nrzi_encode(sdi_data[39], scrambled);
  end

  always_ff @(posedge sdi_clk) begin
    if (!sdi_rst_n) begin
      scramble_state <= '0;
      sdi_data       <= '0;
    end else begin
      scramble_state <= scrambled[39:31];
      sdi_data       <= nrzi;
    end
  end

endmodule
