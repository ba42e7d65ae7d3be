`timescale 1ns/1ps

`include "bowral_tb_pkg.svh"

module bowral_fsc_tb;
  import bowral_tb_pkg::*;

  // TIMING
  localparam real LANE_PERIOD = 6.0;
  localparam real SDI_PERIOD = 3.367;
  localparam real LINE_WORDS = 617.2839506;   // 8800 pixel clocks at 2.376 GHz, in lane words
  localparam real VIDEO_RATE = 13.365;        // video characters per lane word within a line
  localparam int SOURCE_LEAD = 17;            // lane cycles before source word 0
  localparam real ALIGN_DELAY = 3480.0 * SDI_PERIOD;
  localparam int MAX_PHY_RUN = 40;           // the model gives 22 on these pictures

  // Character kinds of the source stream
  localparam int K_GAP = 0;
  localparam int K_VIDEO = 1;
  localparam int K_LINE_CONTROL = 2;
  localparam int K_PK = 3;
  localparam int K_PACKET_HEADER = 4;
  localparam int K_PACKET_BODY = 5;
  localparam int K_STRAY = 6;
  localparam int K_BAD_CONTROL = 7;

  localparam logic [15:0] BAD_CONTROL = 16'h0F0F;   // a control payload that is none of the four codes

  // Injections
  localparam int I_BYTE1 = 0;
  localparam int I_BYTE2 = 1;
  localparam int I_UNCORRECTABLE_VIDEO = 2;
  localparam int I_WHOLE_BLOCK = 3;
  localparam int I_UNCORRECTABLE_PACKET = 4;
  localparam int I_HEADER_GAP = 5;
  localparam int I_HEADER_VIDEO = 6;
  localparam int I_HEADER_LINE = 7;
  localparam int I_HEADER_PK = 8;
  localparam int I_HEADER_PACKET_DATA = 9;

  localparam int SLOT_BLANK = 0;
  localparam int SLOT_VIDEO = 1;

  localparam int PH_DONE = 0;
  localparam int PH_CONTROL = 1;
  localparam int PH_VIDEO = 2;
  localparam int PH_PACKETS = 3;

  localparam int LINE_NORMAL = 0;
  localparam int LINE_JUMP = 1;
  localparam int LINE_FIRST = 2;

  typedef struct packed {
    logic        ctrl;
    logic [15:0] data;
    logic [3:0]  kind;
    logic [7:0]  frame;
    logic [12:0] line;
    logic [12:0] index;
    logic [7:0]  packet;
    logic [5:0]  interval;
  } char_t;

  // PINS
  logic lane_clk_0 = 1'b0;
  logic lane_clk_1 = 1'b0;
  logic lane_clk_2 = 1'b0;
  logic lane_clk_3 = 1'b0;
  logic lane_rst_n_0 = 1'b0;
  logic lane_rst_n_1 = 1'b0;
  logic lane_rst_n_2 = 1'b0;
  logic lane_rst_n_3 = 1'b0;
  logic [71:0] frl_data_0 = '0;
  logic [71:0] frl_data_1 = '0;
  logic [71:0] frl_data_2 = '0;
  logic [71:0] frl_data_3 = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sdi_clk = 1'b0;
  logic sdi_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [83:0] scan_in = '0;
  wire [39:0] sdi_data_0;
  wire [39:0] sdi_data_1;
  wire [39:0] sdi_data_2;
  wire [39:0] sdi_data_3;
  wire [83:0] scan_out;

  bowral_fsc dut (
    .frl_data_0  (frl_data_0),
    .frl_data_1  (frl_data_1),
    .frl_data_2  (frl_data_2),
    .frl_data_3  (frl_data_3),
    .lane_clk_0  (lane_clk_0),
    .lane_clk_1  (lane_clk_1),
    .lane_clk_2  (lane_clk_2),
    .lane_clk_3  (lane_clk_3),
    .lane_rst_n_0(lane_rst_n_0),
    .lane_rst_n_1(lane_rst_n_1),
    .lane_rst_n_2(lane_rst_n_2),
    .lane_rst_n_3(lane_rst_n_3),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sdi_clk     (sdi_clk),
    .sdi_rst_n   (sdi_rst_n),
    .sdi_data_0  (sdi_data_0),
    .sdi_data_1  (sdi_data_1),
    .sdi_data_2  (sdi_data_2),
    .sdi_data_3  (sdi_data_3),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real core_period = 0.8888;
  real lane_phase [4] = '{0.0, 1.45, 2.95, 4.4};

  initial begin : core_clock
    real edge_time;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : sdi_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + SDI_PERIOD / 2.0;
      #(edge_time - $realtime);
      sdi_clk = ~sdi_clk;
    end
  end

  initial begin
    #(lane_phase[0]);
    forever #(LANE_PERIOD / 2.0) lane_clk_0 = ~lane_clk_0;
  end

  initial begin
    #(lane_phase[1]);
    forever #(LANE_PERIOD / 2.0) lane_clk_1 = ~lane_clk_1;
  end

  initial begin
    #(lane_phase[2]);
    forever #(LANE_PERIOD / 2.0) lane_clk_2 = ~lane_clk_2;
  end

  initial begin
    #(lane_phase[3]);
    forever #(LANE_PERIOD / 2.0) lane_clk_3 = ~lane_clk_3;
  end

  initial forever #5.0 scan_clk = ~scan_clk;

  // CHECK ACCOUNTING
  int errors = 0;
  int checks_trs = 0;
  int checks_ln = 0;
  int checks_crc = 0;
  int checks_hanc = 0;
  int checks_packet = 0;
  int checks_video_line = 0;
  int checks_status = 0;
  int checks_step = 0;
  int checks_model = 0;
  int checks_selftest = 0;
  int checks_phase = 0;
  int lines_checked = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (t=%0.1f ns)", what, $realtime);
  endfunction

  // RANDOM
  // Own generator, so that the stimulus does not depend on the simulator's seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_next() % span);
  endfunction

  // RUN SETTINGS
  string test_name = "";
  int skew_chars [4] = '{0, 0, 0, 0};
  int bit_offset [4] = '{0, 0, 0, 0};
  bit errors_every_block = 0;
  int sweep_position [4] = '{0, 0, 0, 0};
  bit model_compare = 0;
  int model_required = 0;
  bit line_cycles_figure = 0;
  bit raster_check = 0;
  real run_end = 100000.0;
  int required_video [32];
  bit required_status [32];
  int required_pid_frame = 0;
  int required_edge_frame = 0;
  int required_jumps = 0;
  real quiet_from [8];
  real quiet_to [8];
  int quiet_count = 0;
  real cut_from [4];
  real cut_to [4];
  int cut_count = 0;
  bit expect_underrun [32];
  int lines_cut [32];
  bit required_cut = 0;

  // Uncorrectable blocks whose syndromes place an error beyond the block, at locator alpha^e
  // with e of 200 to 254: alone, or beside an error at a check byte that the decoder takes as X1
  bit beyond_sweep = 0;
  int beyond_from = 0;
  int beyond_to = 0;
  int beyond_count = 0;
  int beyond_exponent [128];
  int beyond_partner [128];            // exponent of the check byte error, -1 for none
  int beyond_next [4] = '{0, 0, 0, 0};

  // A marked control character in the next slice of the lane word that ends a packet
  bit mark_neighbours = 0;
  int neighbour_marks = 0;
  logic [3:0] neighbour_lanes = '0;

  // Two GAPs moved into slice 0 of the lane words that carry only video and GAPs
  bit scatter_gaps = 0;
  int scatter_count = 0;

  // Video of each frame sent in groups of this many characters, each once its last character is due; 0 paces
  // the characters evenly
  int group_chars [32];

  // Status packets judged by the interval that their frame count names, which is this one or the one before
  bit status_by_frame = 0;

  // Stream 0 word of a line of link 0 at which each frame start reached the formatter, and the words required
  real line_start [48];
  int landing_line [32];
  int landing_word [32];
  int landing_from [32];
  int landing_to [32];

  // Source pause within one line, in lane words
  int pause_frame = -1;
  int pause_line = 0;
  int pause_char = 0;
  real pause_words = 0.0;

  // SOURCE SCHEDULE
  int slot_count = 0;
  int slot_kind [256];
  int slot_frame [256];
  int slot_line [256];
  real slot_start [256];
  int slot_packets [256][8];
  int slot_packet_count [256];

  int packet_count = 0;
  int packet_first [256];
  int packet_length [256];
  bit packet_damaged [256];
  bit packet_stray [256];
  logic [16:0] packet_chars [4096];
  int packet_char_count = 0;

  int frame_picture [32];
  int frame_lines [32];
  real line3_time [32];

  // SOURCE STATE
  int source_slot = -1;
  int source_phase = PH_DONE;
  int source_video = 0;
  real source_video_start = 0.0;
  int source_packet_index = 0;
  int source_packet_position = 0;

  int fs_count = 0;
  real fs_time [32];
  logic [7:0] pending_config [9];
  real config_time [64];
  logic [7:0] config_value [64][9];
  int config_count = 0;

  // Expected status counts per snapshot interval (interval i ends at frame start i)
  int expect_code [32][4];
  int expect_code_near [32][4];
  int expect_corrected [32][4];
  int expect_uncorrectable [32][4];
  int expect_dropped [32];
  int expect_stray [32];
  int expect_writes [32];
  int expect_lines [32];
  int corrected_tolerance [32];
  bit loose_lane [32][4];
  bit loose_interval [32];
  bit expect_flush [32];
  bit expect_overflow [32];
  int flush_count [32];               // exact FLUSH entries and restarts, -1 where a run leaves them open
  int restart_count [32];
  int status_frame_count [32];
  bit status_seen [32];

  // Injections
  int injection_count = 0;
  int injection_kind [64];
  int injection_lane [64];
  int injection_from [64];
  int injection_target [64];
  bit injection_done [64];

  // Lane disturbances, in source words
  int garbage_count = 0;
  int garbage_lane [8];
  int garbage_from [8];
  int garbage_to [8];
  int damage_count = 0;
  int damage_lane [8];
  int damage_word [8];
  bit damage_seq [8];                 // seq one behind, instead of a broken fixed bit
  int slip_count = 0;
  int slip_lane [4];
  int slip_from [4];
  int slip_to [4];
  int slip_bits [4];

  // Video characters sent damaged by an uncorrectable block
  logic [15:0] override_mask [longint];
  bit override_line [longint];

  // Lane words before skew
  logic [71:0] lane_ring [4][64];
  int words_made = 0;
  logic [71:0] block_buffer [4][25];

  // Block under construction
  char_t work_chars [98];
  logic [15:0] work_payload [100];
  logic [1:0] work_header [100];

  function automatic real source_time(real word);
    return LANE_PERIOD * (word + real'(SOURCE_LEAD));
  endfunction

  function automatic int fs_before(real t);
    int count;
    count = 0;
    for (int k = 1; k <= fs_count; k++)
      if (fs_time[k] < t)
        count = k;
    return count;
  endfunction

  // SCHEDULE BUILDING
  function automatic int add_slot(int kind, int frame, int line, real start);
    slot_kind[slot_count] = kind;
    slot_frame[slot_count] = frame;
    slot_line[slot_count] = line;
    slot_start[slot_count] = start;
    slot_packet_count[slot_count] = 0;
    slot_count++;
    return slot_count - 1;
  endfunction

  // Frame of `lines` active lines from word `start`; returns the slot of its last line
  function automatic int add_frame(int frame, int lines, int picture, real start);
    int slot;
    frame_picture[frame] = picture;
    frame_lines[frame] = lines;
    for (int y = 0; y < lines; y++)
      slot = add_slot(SLOT_VIDEO, frame, y, start + LINE_WORDS * real'(y));
    return slot;
  endfunction

  function automatic void attach(int slot, int packet);
    slot_packets[slot][slot_packet_count[slot]] = packet;
    slot_packet_count[slot]++;
  endfunction

  function automatic int packet_open(int packet_type);
    packet_first[packet_count] = packet_char_count;
    packet_length[packet_count] = 2;
    packet_damaged[packet_count] = 0;
    packet_stray[packet_count] = 0;
    packet_chars[packet_char_count] = {1'b1, PK};
    packet_chars[packet_char_count + 1] = {1'b0, 8'(packet_type), 8'h00};
    packet_char_count += 2;
    packet_count++;
    return packet_count - 1;
  endfunction

  function automatic void packet_add(int packet, logic [15:0] value);
    packet_chars[packet_char_count] = {1'b0, value};
    packet_char_count++;
    packet_length[packet]++;
  endfunction

  function automatic void packet_close(int packet, int length_field = -1);
    int length;
    length = (length_field < 0) ? packet_length[packet] - 2 : length_field;
    packet_chars[packet_first[packet] + 1][7:0] = 8'(length);
  endfunction

  function automatic int config_packet(int count, int address [7], int value [7]);
    int packet;
    packet = packet_open(8'h81);
    packet_add(packet, 16'hB0F5);
    for (int k = 0; k < count; k++)
      packet_add(packet, {8'(address[k]), 8'(value[k])});
    packet_close(packet);
    return packet;
  endfunction

  function automatic int stray_packet(int count);
    packet_first[packet_count] = packet_char_count;
    packet_length[packet_count] = count;
    packet_damaged[packet_count] = 0;
    packet_stray[packet_count] = 1;
    for (int k = 0; k < count; k++)
      packet_chars[packet_char_count + k] = {1'b0, 16'(16'h1357 + 16'(k) * 16'h0101)};
    packet_char_count += count;
    packet_count++;
    return packet_count - 1;
  endfunction

  function automatic void inject(int kind, int lane, real from, int target = -1);
    injection_kind[injection_count] = kind;
    injection_lane[injection_count] = lane;
    injection_from[injection_count] = $rtoi(from);
    injection_target[injection_count] = target;
    injection_done[injection_count] = 0;
    injection_count++;
  endfunction

  function automatic void damage_marker(int lane, int word, bit seq);
    damage_lane[damage_count] = lane;
    damage_word[damage_count] = (word / WORDS_PER_SUPERBLOCK) * WORDS_PER_SUPERBLOCK;
    damage_seq[damage_count] = seq;
    damage_count++;
  endfunction

  function automatic void add_slip(int lane, real from, real to, int words);
    slip_lane[slip_count] = lane;
    slip_from[slip_count] = $rtoi(from);
    slip_to[slip_count] = $rtoi(to);
    slip_bits[slip_count] = 72 * words;
    slip_count++;
  endfunction

  function automatic void add_quiet(real from, real to);
    quiet_from[quiet_count] = from;
    quiet_to[quiet_count] = to;
    quiet_count++;
  endfunction

  // A window where active lines may be cut by a restart, with every word still checked
  function automatic void add_cut(real from, real to);
    cut_from[cut_count] = from;
    cut_to[cut_count] = to;
    cut_count++;
  endfunction

  function automatic void beyond_list();
    beyond_count = 0;
    for (int e = 200; e < 255; e++) begin
      beyond_exponent[beyond_count] = e;
      beyond_partner[beyond_count] = -1;
      beyond_count++;
    end
    for (int e = 200; e < 255; e++)
      for (int a = 0; a < 4; a++)
        if (first_root(gf_exp[a], gf_exp[e]) == gf_exp[a]) begin
          beyond_exponent[beyond_count] = e;
          beyond_partner[beyond_count] = a;
          beyond_count++;
          break;
        end
  endfunction

  function automatic void push_config(real t, logic [7:0] value [9]);
    config_time[config_count] = t;
    config_value[config_count] = value;
    config_count++;
  endfunction

  // SOURCE EVENTS
  function automatic int current_interval();
    return fs_count + 1;
  endfunction

  function automatic void frame_start(real word);
    fs_count++;
    fs_time[fs_count] = source_time(word);
    push_config(fs_time[fs_count], pending_config);
    $display("SOURCE frame %0d start at %0.1f ns", fs_count, fs_time[fs_count]);
  endfunction

  function automatic void packet_sent(int packet);
    int first;
    int length;
    int iv;
    logic [15:0] header;
    first = packet_first[packet];
    iv = current_interval();
    if (packet_stray[packet]) begin
      expect_stray[iv] += packet_length[packet];
      return;
    end
    header = packet_chars[first + 1][15:0];
    length = header[7:0];
    if (packet_damaged[packet]) begin
      expect_dropped[iv]++;
      return;
    end
    if (header[15:8] != 8'h81)
      return;
    if (length < 1 || length > 8 || packet_chars[first + 2][15:0] != 16'hB0F5) begin
      expect_dropped[iv]++;
      return;
    end
    for (int k = 1; k < length; k++) begin
      logic [15:0] value;
      value = packet_chars[first + 2 + k][15:0];
      if (value[15:8] < 9) begin
        pending_config[value[15:8]] = value[7:0];
        expect_writes[iv]++;
      end
    end
  endfunction

  // SOURCE STREAM
  // The character whose pixels release video character `index`: itself, or the last one of its group
  function automatic int release_index(int frame, int index);
    int last;
    if (group_chars[frame] <= 0)
      return index;
    last = (index / group_chars[frame] + 1) * group_chars[frame] - 1;
    return (last < CHARS_PER_LINE) ? last : CHARS_PER_LINE - 1;
  endfunction

  function automatic char_t next_char(real t);
    char_t ch;
    ch = '0;
    ch.ctrl = 1'b1;
    ch.data = GAP;
    ch.kind = 4'(K_GAP);
    ch.packet = 8'hFF;
    if (source_phase == PH_DONE && source_slot + 1 < slot_count && t >= slot_start[source_slot + 1]) begin
      source_slot++;
      source_packet_index = 0;
      source_packet_position = 0;
      source_phase = (slot_kind[source_slot] == SLOT_VIDEO) ? PH_CONTROL : PH_PACKETS;
    end
    if (source_phase == PH_CONTROL) begin
      if (slot_line[source_slot] == 0) begin
        frame_start(t);
        if (slot_frame[source_slot] != fs_count)
          fail("bench schedule: frame numbers out of order");
      end
      if (slot_line[source_slot] == 3)
        line3_time[slot_frame[source_slot]] = source_time(t);
      ch.data = (slot_line[source_slot] == 0) ? FS : LS;
      ch.kind = 4'(K_LINE_CONTROL);
      ch.frame = 8'(slot_frame[source_slot]);
      ch.line = 13'(slot_line[source_slot]);
      ch.interval = 6'(current_interval());
      source_phase = PH_VIDEO;
      source_video = 0;
      source_video_start = t;
      return ch;
    end
    if (source_phase == PH_VIDEO) begin
      real elapsed;
      elapsed = t - source_video_start;
      if (slot_frame[source_slot] == pause_frame && slot_line[source_slot] == pause_line && source_video >= pause_char)
        elapsed -= pause_words;
      if (real'(release_index(slot_frame[source_slot], source_video)) < (elapsed + 1.0) * VIDEO_RATE) begin
        ch.ctrl = 1'b0;
        ch.data = video_char(frame_picture[slot_frame[source_slot]], slot_frame[source_slot], slot_line[source_slot],
                             source_video);
        ch.kind = 4'(K_VIDEO);
        ch.frame = 8'(slot_frame[source_slot]);
        ch.line = 13'(slot_line[source_slot]);
        ch.index = 13'(source_video);
        source_video++;
        if (source_video == CHARS_PER_LINE) begin
          expect_lines[current_interval()]++;
          source_phase = PH_PACKETS;
        end
      end
      ch.interval = 6'(current_interval());
      return ch;
    end
    if (source_phase == PH_PACKETS) begin
      if (source_packet_index < slot_packet_count[source_slot]) begin
        int packet;
        logic [16:0] value;
        packet = slot_packets[source_slot][source_packet_index];
        value = packet_chars[packet_first[packet] + source_packet_position];
        ch.ctrl = value[16];
        ch.data = value[15:0];
        if (packet_stray[packet])
          ch.kind = 4'(K_STRAY);
        else if (source_packet_position == 0)
          ch.kind = 4'(K_PK);
        else if (source_packet_position == 1)
          ch.kind = 4'(K_PACKET_HEADER);
        else
          ch.kind = 4'(K_PACKET_BODY);
        ch.packet = 8'(packet);
        ch.index = 13'(source_packet_position);
        ch.interval = 6'(current_interval());
        source_packet_position++;
        if (source_packet_position == packet_length[packet]) begin
          packet_sent(packet);
          source_packet_index++;
          source_packet_position = 0;
        end
        return ch;
      end
      source_phase = PH_DONE;
    end
    ch.interval = 6'(current_interval());
    return ch;
  endfunction

  // INJECTION
  function automatic int work_decode();
    int block [200];
    int index [2];
    int magnitude [2];
    for (int k = 0; k < 100; k++) begin
      block[2 * k] = work_payload[k][15:8];
      block[2 * k + 1] = work_payload[k][7:0];
    end
    return rs_decode(block, index, magnitude);
  endfunction

  function automatic void flip_byte(int position, int magnitude);
    if (position % 2 == 0)
      work_payload[position / 2][15:8] ^= 8'(magnitude);
    else
      work_payload[position / 2][7:0] ^= 8'(magnitude);
  endfunction

  function automatic int find_char(int kind, int target);
    for (int k = 0; k < 98; k++) begin
      if (work_chars[k].kind != 4'(kind))
        continue;
      if (kind == K_VIDEO && is_control_code(work_chars[k].data))
        continue;
      if (target >= 0 && (kind == K_PK || kind == K_PACKET_HEADER || kind == K_PACKET_BODY)
          && work_chars[k].packet != 8'(target))
        continue;
      if (target >= 0 && kind == K_LINE_CONTROL && work_chars[k].line != 13'(target))
        continue;
      if (kind == K_PACKET_BODY && work_chars[k].index < 3)
        continue;
      return k;
    end
    return -1;
  endfunction

  function automatic void record_override(int k, logic [15:0] mask);
    longint key;
    key = (longint'(work_chars[k].frame) << 32) | (longint'(work_chars[k].line) << 16) | longint'(work_chars[k].index);
    override_mask[key] = mask;
    override_line[(longint'(work_chars[k].frame) << 16) | longint'(work_chars[k].line)] = 1'b1;
  endfunction

  // Damages the listed characters and one check byte until the decoder calls the
  // block uncorrectable; records video characters that leave with their damage.
  function automatic bit damage_uncorrectable(int count, int chars [98], bit video);
    logic [15:0] saved [100];
    logic [15:0] mask [98];
    saved = work_payload;
    for (int attempt = 0; attempt < 64; attempt++) begin
      work_payload = saved;
      for (int k = 0; k < count; k++) begin
        mask[k] = 16'(random_range(1, 65535));
        work_payload[chars[k]] ^= mask[k];
      end
      flip_byte(196 + random_range(0, 3), random_range(1, 255));
      if (work_decode() == 2) begin
        if (video)
          for (int k = 0; k < count; k++)
            record_override(chars[k], mask[k]);
        return 1;
      end
    end
    work_payload = saved;
    return 0;
  endfunction

  function automatic bit block_has_packet();
    for (int k = 0; k < 98; k++)
      if (work_chars[k].kind inside {4'(K_PK), 4'(K_PACKET_HEADER), 4'(K_PACKET_BODY), 4'(K_STRAY)})
        return 1;
    return 0;
  endfunction

  // Errors at the check bytes alone, so that the picture keeps its values; an uncorrectable
  // block also marks its packet characters, hence no packet may share it.
  function automatic void damage_beyond(int pattern);
    int s [4];
    int magnitude [4];
    int y;
    int partner;
    y = random_range(1, 255);
    partner = random_range(1, 255);
    for (int j = 0; j < 4; j++) begin
      s[j] = gf_mul(y, gf_exp[(beyond_exponent[pattern] * j) % 255]);
      if (beyond_partner[pattern] >= 0)
        s[j] = s[j] ^ gf_mul(partner, gf_exp[(beyond_partner[pattern] * j) % 255]);
    end
    check_byte_pattern(s, magnitude);
    for (int t = 0; t < 4; t++)
      flip_byte(196 + t, magnitude[t]);
    if (work_decode() != 2)
      fail($sformatf("bench: beyond pattern %0d does not decode as uncorrectable", pattern));
  endfunction

  function automatic void flip_header(int k);
    work_header[k] ^= (work_chars[k].index[0] ? 2'b01 : 2'b10);
  endfunction

  function automatic void apply_injections(int lane, int word);
    int iv;
    bit touched;
    iv = work_chars[0].interval;
    touched = errors_every_block;
    if (errors_every_block) begin
      int first;
      int second;
      int video;
      video = 0;
      for (int k = 0; k < 98; k++)
        if (work_chars[k].kind == 4'(K_VIDEO) && work_chars[k].frame == 8'd1)
          video++;
      // Single errors walk over all 200 byte positions in the video blocks of frame 1, where a
      // correction at the wrong byte shows in the picture; all other blocks take two errors.
      if (video >= 60 && sweep_position[lane] < 200) begin
        flip_byte(sweep_position[lane], random_range(1, 255));
        sweep_position[lane]++;
        expect_corrected[iv][lane]++;
      end else begin
        first = random_range(0, 199);
        second = random_range(0, 198);
        if (second >= first)
          second++;
        flip_byte(first, random_range(1, 255));
        flip_byte(second, random_range(1, 255));
        expect_corrected[iv][lane]++;
      end
    end
    for (int i = 0; i < injection_count; i++) begin
      int k;
      int chars [98];
      int count;
      if (injection_done[i] || injection_from[i] > word)
        continue;
      if (injection_lane[i] >= 0 && injection_lane[i] != lane)
        continue;
      case (injection_kind[i])
        I_BYTE1: begin
          flip_byte(random_range(0, 199), random_range(1, 255));
          if (work_decode() != 1)
            fail("bench: a single byte error did not decode as corrected");
          expect_corrected[iv][lane]++;
          injection_done[i] = 1;
        end
        I_BYTE2: begin
          int first;
          int second;
          first = random_range(0, 199);
          second = random_range(0, 198);
          if (second >= first)
            second++;
          flip_byte(first, random_range(1, 255));
          flip_byte(second, random_range(1, 255));
          if (work_decode() != 1)
            fail("bench: a double byte error did not decode as corrected");
          expect_corrected[iv][lane]++;
          injection_done[i] = 1;
        end
        I_UNCORRECTABLE_VIDEO, I_WHOLE_BLOCK: begin
          count = 0;
          for (int c = 0; c < 98; c++)
            if (work_chars[c].kind == 4'(K_VIDEO) && (injection_kind[i] == I_WHOLE_BLOCK || count < 2)) begin
              chars[count] = c;
              count++;
            end
          if (count >= ((injection_kind[i] == I_WHOLE_BLOCK) ? 60 : 2)) begin
            if (!damage_uncorrectable(count, chars, 1))
              fail("bench: no uncorrectable video pattern found");
            expect_uncorrectable[iv][lane]++;
            injection_done[i] = 1;
          end
        end
        I_UNCORRECTABLE_PACKET: begin
          k = find_char(K_PACKET_BODY, injection_target[i]);
          if (k >= 0) begin
            chars[0] = k;
            if (!damage_uncorrectable(1, chars, 0))
              fail("bench: no uncorrectable packet pattern found");
            expect_uncorrectable[iv][lane]++;
            injection_done[i] = 1;
          end
        end
        default: begin
          case (injection_kind[i])
            I_HEADER_GAP: k = find_char(K_GAP, -1);
            I_HEADER_VIDEO: k = find_char(K_VIDEO, -1);
            I_HEADER_LINE: k = find_char(K_LINE_CONTROL, injection_target[i]);
            I_HEADER_PK: k = find_char(K_PK, injection_target[i]);
            default: k = find_char(K_PACKET_HEADER, injection_target[i]);
          endcase
          if (k >= 0) begin
            flip_header(k);
            // A frame start may be counted on either side of its own snapshot
            if (injection_kind[i] == I_HEADER_LINE && work_chars[k].line == 0) begin
              expect_code_near[work_chars[k].interval - 1][lane]++;
              expect_code_near[work_chars[k].interval][lane]++;
            end else
              expect_code[work_chars[k].interval][lane]++;
            injection_done[i] = 1;
          end
        end
      endcase
      touched = touched || injection_done[i];
    end
    if (beyond_sweep && !touched && word >= beyond_from && word < beyond_to && beyond_next[lane] < beyond_count
        && !block_has_packet()) begin
      damage_beyond(beyond_next[lane]);
      beyond_next[lane]++;
      expect_uncorrectable[iv][lane]++;
    end
  endfunction

  // GAP PLACEMENT
  // The source puts the video of a lane word first and its GAPs last, so within the four characters
  // of one slice no GAP is ever followed by a kept character. This moves two GAPs into slice 0 as
  // [X GAP GAP Y], [GAP X GAP Y] or [GAP GAP X Y] and keeps the order of the video.
  function automatic void scatter(inout char_t chars [392]);
    char_t kept [16];
    char_t gap;
    int size;
    int count;
    int gaps;
    int next;
    bit video_only;
    logic [3:0] layout;
    for (int first = 0; first < 392; first += 16) begin
      size = (first + 16 <= 392) ? 16 : 392 - first;
      count = 0;
      gaps = 0;
      video_only = 1;
      for (int k = 0; k < size; k++) begin
        if (chars[first + k].kind == 4'(K_GAP)) begin
          gap = chars[first + k];
          gaps++;
        end else begin
          if (chars[first + k].kind != 4'(K_VIDEO))
            video_only = 0;
          kept[count] = chars[first + k];
          count++;
        end
      end
      if (!video_only || gaps < 2 || count < 2)
        continue;
      case (scatter_count % 3)
        0: layout = 4'b1001;
        1: layout = 4'b1010;
        default: layout = 4'b1100;
      endcase
      scatter_count++;
      next = 0;
      for (int k = 0; k < size; k++) begin
        if (k < 4 ? layout[k] : next < count) begin
          chars[first + k] = kept[next];
          next++;
        end else begin
          chars[first + k] = gap;
        end
      end
    end
  endfunction

  // LANE WORDS
  function automatic void build_block(int word);
    char_t chars [392];
    int position;
    int message [196];
    int check [4];
    logic [71:0] words [25];
    position = ((word % WORDS_PER_SUPERBLOCK) - 1) / WORDS_PER_BLOCK;
    for (int j = 0; j < 392; j++)
      chars[j] = next_char(real'(word + j / 16));
    if (scatter_gaps)
      scatter(chars);
    // Stream character j is character j / 4 of lane j % 4, in slice (j / 4) % 4 of its lane word.
    // Of the last four characters of a packet, one at least sits in slice 0 or 2, and the
    // character four places on is then a GAP after the packet in slice 1 or 3.
    if (mark_neighbours)
      for (int j = 0; j + 4 < 392; j++)
        if (chars[j].kind inside {4'(K_PACKET_HEADER), 4'(K_PACKET_BODY)} && !packet_stray[chars[j].packet]
            && int'(chars[j].index) >= packet_length[chars[j].packet] - 4 && (j / 4) % 2 == 0
            && chars[j + 4].kind == 4'(K_GAP)) begin
          chars[j + 4].data = BAD_CONTROL;
          chars[j + 4].kind = 4'(K_BAD_CONTROL);
          neighbour_marks++;
          neighbour_lanes[j % 4] = 1'b1;
        end
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 98; k++) begin
        work_chars[k] = chars[4 * k + lane];
        work_payload[k] = work_chars[k].data;
        work_header[k] = work_chars[k].ctrl ? HEADER_CONTROL : HEADER_DATA;
        message[2 * k] = work_payload[k][15:8];
        message[2 * k + 1] = work_payload[k][7:0];
      end
      rs_encode(message, check);
      work_payload[98] = {8'(check[0]), 8'(check[1])};
      work_payload[99] = {8'(check[2]), 8'(check[3])};
      work_header[98] = HEADER_DATA;
      work_header[99] = HEADER_DATA;
      apply_injections(lane, word);
      block_words(lane, position, work_payload, work_header, words);
      for (int k = 0; k < 25; k++)
        block_buffer[lane][k] = words[k];
    end
  endfunction

  function automatic void make_word();
    int n;
    int r;
    logic [71:0] w;
    n = words_made;
    r = n % WORDS_PER_SUPERBLOCK;
    if (r != 0 && (r - 1) % WORDS_PER_BLOCK == 0)
      build_block(n);
    for (int lane = 0; lane < 4; lane++) begin
      if (r == 0) begin
        w = marker_word(n / WORDS_PER_SUPERBLOCK);
        for (int d = 0; d < damage_count; d++)
          if (damage_lane[d] == lane && damage_word[d] == n) begin
            if (damage_seq[d])
              w[61:54] = w[61:54] - 8'd1;
            else
              w[5] = ~w[5];
          end
      end else begin
        w = block_buffer[lane][(r - 1) % WORDS_PER_BLOCK];
      end
      for (int g = 0; g < garbage_count; g++)
        if (garbage_lane[g] == lane && n >= garbage_from[g] && n < garbage_to[g])
          w = {8'(random_next()), random_next(), random_next()};
      lane_ring[lane][n % 64] = w;
    end
    words_made++;
  endfunction

  function automatic logic [71:0] lane_word(int lane, int cycle);
    int first_bit;
    int n;
    int offset;
    logic [143:0] window;
    first_bit = 72 * (cycle - SOURCE_LEAD) - (18 * skew_chars[lane] + bit_offset[lane]);
    for (int k = 0; k < slip_count; k++)
      if (lane == slip_lane[k] && cycle - SOURCE_LEAD >= slip_from[k] && cycle - SOURCE_LEAD < slip_to[k])
        first_bit -= slip_bits[k];
    if (first_bit < 0)
      return '0;
    n = first_bit / 72;
    offset = first_bit % 72;
    while (words_made <= n + 1)
      make_word();
    window = {lane_ring[lane][(n + 1) % 64], lane_ring[lane][n % 64]};
    return window[offset +: 72];
  endfunction

  always @(posedge lane_clk_0) begin : lane_driver_0
    static int cycle = 0;
    logic [71:0] word;
    word = lane_word(0, cycle);
    cycle++;
    #1.0;
    frl_data_0 = word;
  end

  always @(posedge lane_clk_1) begin : lane_driver_1
    static int cycle = 0;
    logic [71:0] word;
    word = lane_word(1, cycle);
    cycle++;
    #1.0;
    frl_data_1 = word;
  end

  always @(posedge lane_clk_2) begin : lane_driver_2
    static int cycle = 0;
    logic [71:0] word;
    word = lane_word(2, cycle);
    cycle++;
    #1.0;
    frl_data_2 = word;
  end

  always @(posedge lane_clk_3) begin : lane_driver_3
    static int cycle = 0;
    logic [71:0] word;
    word = lane_word(3, cycle);
    cycle++;
    #1.0;
    frl_data_3 = word;
  end

  // EXPECTED PICTURE
  function automatic logic [29:0] expected_pair(int frame, int y, int m);
    logic [29:0] pair;
    longint key;
    pair = pair_value(frame_picture[frame], frame, y, m);
    if (override_line.exists((longint'(frame) << 16) | longint'(y))) begin
      for (int c = (30 * m) / 16; c <= (30 * m + 29) / 16; c++) begin
        key = (longint'(frame) << 32) | (longint'(y) << 16) | longint'(c);
        if (override_mask.exists(key))
          for (int b = 0; b < 16; b++)
            if (16 * c + b - 30 * m >= 0 && 16 * c + b - 30 * m < 30)
              pair[16 * c + b - 30 * m] ^= override_mask[key][b];
      end
    end
    return pair;
  endfunction

  function automatic logic [39:0] expected_word(int frame, int link, int j, int w, int h);
    int y;
    int m;
    logic [29:0] luma;
    logic [29:0] blue;
    logic [29:0] red;
    y = 4 * j + 2 * (h / 2) + link / 2;
    m = 4 * w + 2 * (h % 2) + link % 2;
    luma = expected_pair(frame, y, m);
    blue = expected_pair(frame, 2 * (y / 2), m);
    red = expected_pair(frame, 2 * (y / 2) + 1, m);
    return {red[29:20], blue[29:20], luma[19:0]};
  endfunction

  // SINK STATE
  logic [8:0] sink_history [4];
  logic sink_level [4];
  logic [39:0] sink_ring [4][8192];
  longint sink_cycle = 0;
  longint sink_valid_from = 0;
  longint eav_cycle [4];
  real eav_time [4];
  bit eav_seen [4];
  int line_flag [4];
  int line_number [4];
  bit line_early_done [4];
  int previous_ln [4];
  logic [17:0] crc_state [4][16];
  bit crc_valid [4];
  int phy_run [4];
  int phy_run_max [4];
  logic phy_last [4];
  int trs_run_max = 0;
  int jumps = 0;
  longint eav_this_cycle [4];

  logic [9:0] line_streams [16][1100];
  int video_seen [32][64];
  bit pid_seen [32][4];
  int model_mismatch = 0;
  int cut_seen [4] = '{0, 0, 0, 0};
  logic [39:0] model_words [35200];
  bit selftest_mode = 0;
  logic [7:0] selftest_config [9];

  function automatic void sink_restart();
    for (int l = 0; l < 4; l++) begin
      sink_history[l] = '0;
      sink_level[l] = 1'b0;
      eav_seen[l] = 0;
      line_flag[l] = LINE_FIRST;
      line_early_done[l] = 1;
      crc_valid[l] = 0;
      previous_ln[l] = -1;
      phy_run[l] = 0;
      phy_last[l] = 1'b0;
      eav_this_cycle[l] = -1;
    end
    sink_valid_from = sink_cycle;
  endfunction

  // Window overlap with the restart and disturbance windows of the run
  function automatic bit in_restart_window(real from, real to);
    for (int k = 2; k <= fs_count; k++)
      if (from < fs_time[k] + 3000.0 && to > fs_time[k])
        return 1;
    return in_cut_window(from, to) || in_quiet_window(from, to);
  endfunction

  function automatic bit in_cut_window(real from, real to);
    for (int k = 0; k < cut_count; k++)
      if (from < cut_to[k] && to > cut_from[k])
        return 1;
    return 0;
  endfunction

  function automatic bit in_quiet_window(real from, real to);
    for (int k = 0; k < quiet_count; k++)
      if (from < quiet_to[k] && to > quiet_from[k])
        return 1;
    return 0;
  endfunction

  function automatic void config_at(real t, output logic [7:0] value [9]);
    value = RESET_CONFIG;
    for (int k = 0; k < config_count; k++)
      if (config_time[k] <= t)
        value = config_value[k];
  endfunction

  function automatic void load_streams(int link, longint start);
    logic [39:0] word;
    for (int k = 0; k < CYCLES_PER_LINE; k++) begin
      word = sink_ring[link][(start + k) % 8192];
      for (int i = 0; i < 4; i++)
        line_streams[4 * (k % 4) + i][k / 4] = word[10 * i +: 10];
    end
  endfunction

  function automatic int longest_run(int link, longint from, int count);
    int best;
    int run;
    logic last;
    logic [39:0] word;
    best = 0;
    run = 0;
    last = 1'b0;
    for (int k = 0; k < count; k++) begin
      word = sink_ring[link][(from + k) % 8192];
      for (int i = 0; i < 40; i++) begin
        if (run > 0 && word[i] == last)
          run++;
        else
          run = 1;
        last = word[i];
        if (run > best)
          best = run;
      end
    end
    return best;
  endfunction

  // STATUS PACKET
  function automatic void status_check(int user [37], real t);
    int iv;
    int value;
    int line_cycles;
    string text;
    iv = fs_before(t);
    if (status_by_frame) begin
      if (user[34] != iv && user[34] != iv - 1)
        fail($sformatf("status packet with frame count %0d after frame start %0d", user[34], iv));
      iv = user[34];
    end
    text = $sformatf("STATUS interval %0d:", iv);
    for (int n = 0; n < 4; n++)
      text = {text, $sformatf(" lane%0d locked=%0d overflow=%0d code=%0d corrected=%0d uncorrectable=%0d peak=%0d;", n,
                              user[6 * n] >> 7, user[6 * n] & 63, user[6 * n + 1] | (user[6 * n + 2] << 8),
                              user[6 * n + 3], user[6 * n + 4], user[6 * n + 5])};
    line_cycles = user[32] | (user[33] << 8);
    $display("%s", text);
    $display("STATUS interval %0d: dropped=%0d stray=%0d writes=%0d flushes=%0d restarts=%0d segments=%0d underruns=%0d realignments=%0d line_cycles=%0d frames=%0d lines=%0d",
             iv, user[24], user[25], user[26], user[27], user[28], user[29], user[30], user[31], line_cycles, user[34],
             user[35] | (user[36] << 8));
    for (int n = 0; n < 4; n++)
      $display("PEAK lane %0d buffer occupancy %0d words", n, user[6 * n + 5]);
    $display("PEAK segments %0d", user[29]);
    if (iv < 1 || iv > 30)
      return;
    status_seen[iv] = 1;
    status_frame_count[iv] = user[34];
    checks_status++;

    for (int n = 0; n < 4; n++) begin
      if ((user[6 * n] >> 7) != 1)
        fail($sformatf("status interval %0d: lane %0d not locked at the snapshot", iv, n));
      if ((user[6 * n] & 63) != 0 && !expect_overflow[iv])
        fail($sformatf("status interval %0d: lane %0d overflows %0d", iv, n, user[6 * n] & 63));
      if (user[6 * n + 5] > 128)
        fail($sformatf("status interval %0d: lane %0d peak occupancy %0d above 128", iv, n, user[6 * n + 5]));
      if (loose_lane[iv][n] || loose_interval[iv])
        continue;
      // A block is held until decoded, and the budget of the specification is 90 words
      if (iv > 1 && (user[6 * n + 5] < 25 || user[6 * n + 5] > 90))
        fail($sformatf("status interval %0d: lane %0d peak occupancy %0d outside 25 to 90", iv, n, user[6 * n + 5]));
      value = user[6 * n + 1] | (user[6 * n + 2] << 8);
      if (value != expect_code[iv][n] && value != expect_code[iv][n] + expect_code_near[iv][n])
        fail($sformatf("status interval %0d: lane %0d code errors %0d, expected %0d", iv, n, value, expect_code[iv][n]));
      value = user[6 * n + 3];
      if (value > expect_corrected[iv][n] + corrected_tolerance[iv]
          || value + corrected_tolerance[iv] < (expect_corrected[iv][n] > 255 ? 255 : expect_corrected[iv][n]))
        fail($sformatf("status interval %0d: lane %0d corrected blocks %0d, expected %0d", iv, n, value,
                       expect_corrected[iv][n]));
      if (user[6 * n + 4] != expect_uncorrectable[iv][n])
        fail($sformatf("status interval %0d: lane %0d uncorrectable blocks %0d, expected %0d", iv, n, user[6 * n + 4],
                       expect_uncorrectable[iv][n]));
    end
    // The lanes in step with a slipped lane fill together, so each of them counts its overflow
    for (int n = 0; n < 4; n++)
      if (expect_overflow[iv] && (user[6 * n] & 63) == 0)
        fail($sformatf("status interval %0d: no buffer overflow counted on lane %0d", iv, n));
    if (expect_flush[iv] && (user[27] == 0 || user[28] == 0))
      fail($sformatf("status interval %0d: no lane_merge flush or restart counted", iv));
    if (flush_count[iv] >= 0 && user[27] != flush_count[iv])
      fail($sformatf("status interval %0d: %0d lane_merge entries into FLUSH, expected %0d", iv, user[27],
                     flush_count[iv]));
    if (restart_count[iv] >= 0 && user[28] != restart_count[iv])
      fail($sformatf("status interval %0d: %0d restarts of the output path, expected %0d", iv, user[28],
                     restart_count[iv]));
    // Each link whose FIFO runs empty before the flush reaches it counts once
    if (expect_underrun[iv]) begin
      if (user[30] < 1 || user[30] > 4)
        fail($sformatf("status interval %0d: %0d FIFO underruns, expected 1 to 4", iv, user[30]));
      if (user[28] == 0)
        fail($sformatf("status interval %0d: no restart counted after the underrun", iv));
    end
    // Every frame start of these runs begins a new output frame, so none checks the raster
    if (user[31] != 0)
      fail($sformatf("status interval %0d: %0d raster realignments", iv, user[31]));
    if (user[29] > 21)
      fail($sformatf("status interval %0d: %0d segments in use", iv, user[29]));
    if (iv >= 2 && status_seen[iv - 1] && !loose_interval[iv] && user[34] != ((status_frame_count[iv - 1] + 1) & 255))
      fail($sformatf("status interval %0d: frame count %0d after %0d", iv, user[34], status_frame_count[iv - 1]));
    if (loose_interval[iv])
      return;
    if (user[24] != (expect_dropped[iv] > 255 ? 255 : expect_dropped[iv]))
      fail($sformatf("status interval %0d: packets dropped %0d, expected %0d", iv, user[24], expect_dropped[iv]));
    if (user[25] != (expect_stray[iv] > 255 ? 255 : expect_stray[iv]))
      fail($sformatf("status interval %0d: stray characters %0d, expected %0d", iv, user[25], expect_stray[iv]));
    if (user[26] != (expect_writes[iv] > 255 ? 255 : expect_writes[iv]))
      fail($sformatf("status interval %0d: configuration writes %0d, expected %0d", iv, user[26], expect_writes[iv]));
    if (user[30] != 0 && !expect_underrun[iv])
      fail($sformatf("status interval %0d: %0d FIFO underruns", iv, user[30]));
    if ((user[35] | (user[36] << 8)) != expect_lines[iv] - lines_cut[iv])
      fail($sformatf("status interval %0d: lines written %0d, expected %0d", iv, user[35] | (user[36] << 8),
                     expect_lines[iv] - lines_cut[iv]));
    if (expect_lines[iv] > 0) begin
      if (line_cycles > 4167 || line_cycles < 3000)
        fail($sformatf("status interval %0d: line_cycles %0d outside 3000 to 4167", iv, line_cycles));
      if (line_cycles_figure && iv == 2)
        $display("FIGURE line_cycles %0d", line_cycles);
      if (user[29] < 4)
        fail($sformatf("status interval %0d: peak segments %0d with video", iv, user[29]));
    end
  endfunction

  // HORIZONTAL BLANKING AND PACKETS
  function automatic bit packets_match(int link, int ln, logic [7:0] cfg [9], int found, int position [4],
                                       int did [4], int sdid [4], int dc [4], int user [4][40]);
    bit want_pid;
    bit want_status;
    int k;
    want_pid = cfg[R_CONTROL][0] && cfg[R_PID_LINE] != 0 && ln == int'(cfg[R_PID_LINE]);
    want_status = !selftest_mode && link == 0 && cfg[R_CONTROL][1] && cfg[R_STATUS_LINE] != 0
                  && ln == int'(cfg[R_STATUS_LINE]);
    if (found != int'(want_pid) + int'(want_status))
      return 0;
    k = 0;
    if (want_pid) begin
      if (position[0] != 8 || did[0] != 8'h41 || sdid[0] != 8'h01 || dc[0] != 4)
        return 0;
      if (user[0][0] != cfg[0] || user[0][1] != cfg[1] || user[0][2] != cfg[2]
          || user[0][3] != {2'(link), cfg[R_PID3][5:0]})
        return 0;
      k = 1;
    end
    if (want_status)
      if (position[k] != (want_pid ? 19 : 8) || did[k] != cfg[R_STATUS_DID] || sdid[k] != cfg[R_STATUS_SDID]
          || dc[k] != 37)
        return 0;
    return 1;
  endfunction

  function automatic void check_hanc(int link, int ln, real t);
    int found;
    int position [4];
    int did [4];
    int sdid [4];
    int dc [4];
    int user [4][40];
    int p;
    int sum;
    int bad_parity;
    logic [7:0] cfg_old [9];
    logic [7:0] cfg_new [9];
    bit ok;
    found = 0;
    p = 8;
    while (p + 6 <= 135 && line_streams[0][p] == 10'h000 && line_streams[0][p + 1] == 10'h3FF
           && line_streams[0][p + 2] == 10'h3FF && found < 4) begin
      position[found] = p;
      sum = 0;
      for (int k = 3; k < 6; k++)
        if (line_streams[0][p + k] != parity_word(line_streams[0][p + k][7:0]))
          fail($sformatf("link %0d line %0d: packet word %0d parity", link, ln, p + k));
      did[found] = line_streams[0][p + 3][7:0];
      sdid[found] = line_streams[0][p + 4][7:0];
      dc[found] = line_streams[0][p + 5][7:0];
      if (p + 6 + dc[found] > 135) begin
        fail($sformatf("link %0d line %0d: packet at word %0d runs past the blanking", link, ln, p));
        return;
      end
      bad_parity = 0;
      for (int k = 0; k < dc[found]; k++) begin
        logic [9:0] word;
        word = line_streams[0][p + 6 + k];
        if (word != parity_word(word[7:0]))
          bad_parity++;
        if (word != parity_word(word[7:0]) && bad_parity == 1)
          fail($sformatf("link %0d line %0d: user word %0d parity", link, ln, k));
        if (k < 40)
          user[found][k] = word[7:0];
      end
      if (bad_parity > 1)
        $display("SINK link %0d line %0d: %0d user words with bad parity", link, ln, bad_parity);
      for (int k = 3; k < 6 + dc[found]; k++)
        sum += line_streams[0][p + k][8:0];
      sum = sum & 511;
      if (line_streams[0][p + 6 + dc[found]] != {~sum[8], sum[8:0]})
        fail($sformatf("link %0d line %0d: packet checksum", link, ln));
      checks_packet++;
      p += 7 + dc[found];
      found++;
    end
    for (int w = p; w < 136; w++)
      if (line_streams[0][w] != BLANK_Y) begin
        fail($sformatf("link %0d line %0d: stream 0 word %0d is %03x in blanking", link, ln, w, line_streams[0][w]));
        break;
      end
    for (int s = 1; s < 16; s++)
      for (int w = 8; w < 136; w++)
        if (line_streams[s][w] != blank_value(s)) begin
          fail($sformatf("link %0d line %0d: stream %0d word %0d is %03x in blanking", link, ln, s, w,
                         line_streams[s][w]));
          break;
        end
    checks_hanc++;

    if (selftest_mode) begin
      cfg_old = selftest_config;
      cfg_new = selftest_config;
    end else begin
      config_at(t - 2500.0, cfg_old);
      config_at(t, cfg_new);
    end
    ok = packets_match(link, ln, cfg_old, found, position, did, sdid, dc, user)
         || packets_match(link, ln, cfg_new, found, position, did, sdid, dc, user);
    if (!ok)
      fail($sformatf("link %0d line %0d: %0d packets found, not those of the active configuration", link, ln, found));
    for (int k = 0; k < found; k++) begin
      if (did[k] == 8'h41 && sdid[k] == 8'h01 && dc[k] == 4 && ok && !selftest_mode)
        pid_seen[fs_before(t)][link] = 1;
      if (k < found && did[k] != 8'h41 && dc[k] == 37 && link == 0 && ok && !selftest_mode) begin
        int words [37];
        for (int i = 0; i < 37; i++)
          words[i] = user[k][i];
        status_check(words, t);
      end
    end
  endfunction

  // EARLY LINE CHECKS: TRS, line number, CRC and blanking, once SAV has arrived
  function automatic void early_check(int link, longint start, int flag, real t);
    logic [9:0] ln0;
    logic [9:0] ln1;
    int ln;
    logic [17:0] c;
    load_streams(link, start);
    ln0 = line_streams[0][4];
    ln1 = line_streams[0][5];
    ln = {ln1[5:2], ln0[8:2]};
    line_number[link] = ln;
    if (link == 0 && ln < 48 && !selftest_mode)
      line_start[ln] = t;
    checks_ln++;
    if (ln0[9] != ~ln0[8] || ln0[1:0] != 2'b00 || ln1[9:6] != 4'b1000 || ln1[1:0] != 2'b00 || ln < 1 || ln > 1125)
      fail($sformatf("link %0d: line number words %03x %03x", link, ln0, ln1));
    for (int s = 0; s < 16; s++) begin
      logic [9:0] ones;
      logic [9:0] zeros;
      ones = (s == 0) ? 10'h3FF : 10'h3FD;
      zeros = (s == 0) ? 10'h000 : 10'h002;
      if (line_streams[s][0] != ones || line_streams[s][1] != zeros || line_streams[s][2] != zeros
          || line_streams[s][3] != xyz_word(ln, 1'b1))
        fail($sformatf("link %0d line %0d stream %0d: EAV %03x %03x %03x %03x", link, ln, s, line_streams[s][0],
                       line_streams[s][1], line_streams[s][2], line_streams[s][3]));
      if (line_streams[s][136] != ones || line_streams[s][137] != zeros || line_streams[s][138] != zeros
          || line_streams[s][139] != xyz_word(ln, 1'b0))
        fail($sformatf("link %0d line %0d stream %0d: SAV %03x %03x %03x %03x", link, ln, s, line_streams[s][136],
                       line_streams[s][137], line_streams[s][138], line_streams[s][139]));
      if (line_streams[s][4] != ln0 || line_streams[s][5] != ln1)
        fail($sformatf("link %0d line %0d stream %0d: line number differs from stream 0", link, ln, s));
    end
    checks_trs++;

    if (flag == LINE_NORMAL && previous_ln[link] > 0 && ln != previous_ln[link] % LINK_FRAME_LINES + 1)
      fail($sformatf("link %0d: line %0d follows line %0d", link, ln, previous_ln[link]));
    if (flag == LINE_JUMP) begin
      if (ln != 42)
        fail($sformatf("link %0d: raster moved to line %0d, not to line 42", link, ln));
      for (int s = 0; s < 16; s++)
        crc_state[link][s] = blank_crc[s];
      crc_valid[link] = 1;
      if (link == 0 && !selftest_mode)
        raster_aligned(t);
    end
    if (flag == LINE_FIRST && !selftest_mode)
      $display("SINK link %0d first line %0d after reset", link, ln);
    previous_ln[link] = ln;

    if (crc_valid[link]) begin
      for (int s = 0; s < 16; s++) begin
        c = crc_state[link][s];
        // The CRC covers EAV as sent before the sync bits
        c = crc_step(c, 10'h3FF);
        c = crc_step(c, 10'h000);
        c = crc_step(c, 10'h000);
        for (int w = 3; w < 6; w++)
          c = crc_step(c, line_streams[s][w]);
        if (line_streams[s][6] != {~c[8], c[8:0]} || line_streams[s][7] != {~c[17], c[17:9]})
          fail($sformatf("link %0d line %0d stream %0d: CRC %03x %03x, expected %03x %03x", link, ln, s,
                         line_streams[s][6], line_streams[s][7], {~c[8], c[8:0]}, {~c[17], c[17:9]}));
      end
      checks_crc++;
    end

    check_hanc(link, ln, t);

    begin
      int run;
      run = longest_run(link, start, 17);
      if (run > trs_run_max)
        trs_run_max = run;
      run = longest_run(link, start + 543, 18);
      if (run > trs_run_max)
        trs_run_max = run;
      if (trs_run_max > 20)
        fail($sformatf("link %0d line %0d: run of %0d equal bits at the scrambler input around TRS", link, ln,
                       trs_run_max));
    end
  endfunction

  function automatic void raster_aligned(real t);
    int k;
    real delay;
    real phase;
    jumps++;
    k = fs_before(t - ALIGN_DELAY);
    if (k < 1) begin
      fail("raster aligned with no frame start before it");
      return;
    end
    delay = t - fs_time[k] - ALIGN_DELAY;
    // The formatter saw the frame start exactly 3480 cycles before line 42
    if (landing_from[k] >= 0 && line_start[landing_line[k]] >= 0.0 && t - ALIGN_DELAY >= line_start[landing_line[k]]
        && t - ALIGN_DELAY < line_start[landing_line[k]] + real'(CYCLES_PER_LINE) * SDI_PERIOD) begin
      landing_word[k] = $rtoi((t - ALIGN_DELAY - line_start[landing_line[k]]) / SDI_PERIOD + 0.5) / 4;
      $display("HANC frame %0d start reached the formatter at stream word %0d of link line %0d", k, landing_word[k],
               landing_line[k]);
    end
    $display("RASTER aligned to line 42 at %0.1f ns, %0.1f ns after frame %0d start plus 3480 sdi cycles", t, delay, k);
    if (delay < 0.0 || delay > 2500.0)
      fail($sformatf("raster aligned %0.1f ns from the expected time", delay));
    if (frame_lines[k] > 3) begin
      phase = (t + 560.0 * SDI_PERIOD - line3_time[k]) / core_period;
      $display("PHASE frame %0d: first active word of link line 42 is %0d core cycles after the source starts line 3",
               k, $rtoi(phase));
      checks_phase++;
      if (phase < 0.0 || phase > 5650.0)
        fail($sformatf("phase %0.0f core cycles outside the window 0 to 5650", phase));
    end
  endfunction

  // LATE LINE CHECKS: active part, at the end of the line
  function automatic void late_check(int link, longint start, real t);
    int ln;
    int j;
    int frame;
    int state;
    bit bad;
    bit wrong;
    logic [39:0] got;
    logic [39:0] blank;
    logic [39:0] want;
    load_streams(link, start);
    ln = line_number[link];
    lines_checked++;
    blank = {BLANK_C, BLANK_C, BLANK_Y, BLANK_Y};
    for (int s = 0; s < 16; s++) begin
      logic [17:0] c;
      c = '0;
      for (int w = 140; w < 1100; w++)
        c = crc_step(c, line_streams[s][w]);
      crc_state[link][s] = c;
    end
    crc_valid[link] = 1;

    if (ln < 42 || ln > 1121) begin
      for (int s = 0; s < 16; s++)
        for (int w = 140; w < 1100; w++)
          if (line_streams[s][w] != blank_value(s)) begin
            fail($sformatf("link %0d blanking line %0d: stream %0d word %0d is %03x", link, ln, s, w,
                           line_streams[s][w]));
            return;
          end
      return;
    end

    // Active line: all video of one frame, all blanking, or video cut by a restart
    j = ln - 42;
    frame = 0;
    for (int k = 0; k < 3840 && frame == 0; k++) begin
      got = {line_streams[4 * (k % 4) + 3][140 + k / 4], line_streams[4 * (k % 4) + 2][140 + k / 4],
             line_streams[4 * (k % 4) + 1][140 + k / 4], line_streams[4 * (k % 4)][140 + k / 4]};
      if (got == blank)
        continue;
      for (int f = (selftest_mode ? 1 : fs_count); f >= 1 && frame == 0; f--)
        if (4 * j + 3 < frame_lines[f] && got == expected_word(f, link, j, k / 4, k % 4))
          frame = f;
      if (frame == 0)
        break;
    end
    state = 0;
    bad = 0;
    wrong = 0;
    for (int k = 0; k < 3840; k++) begin
      got = {line_streams[4 * (k % 4) + 3][140 + k / 4], line_streams[4 * (k % 4) + 2][140 + k / 4],
             line_streams[4 * (k % 4) + 1][140 + k / 4], line_streams[4 * (k % 4)][140 + k / 4]};
      want = (frame > 0) ? expected_word(frame, link, j, k / 4, k % 4) : blank;
      if (frame > 0 && got == want) begin
        if (state == 2)
          bad = 1;
        state = 1;
      end else if (got == blank) begin
        if (state == 1)
          state = 2;
        else if (state == 0)
          state = 3;
      end else begin
        if (!wrong && !in_quiet_window(t, t + 4400.0 * SDI_PERIOD))
          fail($sformatf("link %0d line %0d word %0d sub-image %0d: got %010x, expected %010x (frame %0d)", link, ln,
                         k / 4, k % 4, got, want, frame));
        wrong = 1;
      end
    end
    checks_video_line++;
    if (wrong || bad) begin
      if (!in_quiet_window(t, t + 4400.0 * SDI_PERIOD) && !wrong)
        fail($sformatf("link %0d line %0d: video and blanking mixed", link, ln));
      $display("SINK link %0d line %0d: damaged active line", link, ln);
      return;
    end
    if (state == 2) begin
      if (!in_restart_window(t, t + 4400.0 * SDI_PERIOD))
        fail($sformatf("link %0d line %0d: video cut short with no restart", link, ln));
      $display("SINK link %0d line %0d: frame %0d video cut by a restart", link, ln, frame);
      if (!selftest_mode && in_cut_window(t, t + 4400.0 * SDI_PERIOD))
        cut_seen[link]++;
      return;
    end
    if (state == 1) begin
      if (!selftest_mode) begin
        if (j < 64)
          video_seen[frame][j] |= (1 << link);
        if (link == 0)
          $display("SINK line %0d: frame %0d HD line %0d video", ln, frame, j);
      end
      if (model_compare && frame == 1 && j < 2)
        compare_model(link, j, start);
    end
  endfunction

  // MODEL COMPARISON
  function automatic void compare_model(int link, int j, longint start);
    logic [39:0] got;
    logic [39:0] want;
    logic [39:0] mask;
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < CYCLES_PER_LINE; k++) begin
      got = sink_ring[link][(start + k) % 8192];
      want = model_words[(link * 2 + j) * CYCLES_PER_LINE + k];
      mask = '1;
      // Stream 0 of the status line carries counts that the model does not know
      if (k % 4 == 0 && ((j == 0 && k / 4 >= 8 && k / 4 < 136) || (j == 1 && (k / 4 == 6 || k / 4 == 7))))
        mask[9:0] = '0;
      if (((got ^ want) & mask) != 0)
        mismatches++;
    end
    checks_model++;
    $display("MODEL link %0d line %0d: %0d of 4400 words differ from the model", link, 42 + j, mismatches);
    if (mismatches != 0) begin
      model_mismatch += mismatches;
      fail($sformatf("link %0d line %0d: %0d words differ from the model", link, 42 + j, mismatches));
    end
  endfunction

  // SINK
  function automatic void sink_word(int link, logic [39:0] n);
    logic [39:0] s;
    logic [48:0] combined;
    logic [39:0] d;
    longint c;
    s = n ^ {n[38:0], sink_level[link]};
    sink_level[link] = n[39];
    combined = {s, sink_history[link]};
    d = combined[48:9] ^ combined[44:5] ^ combined[39:0];
    sink_history[link] = s[39:31];
    if (sink_cycle - sink_valid_from > 8) begin
      for (int i = 0; i < 40; i++) begin
        if (n[i] == phy_last[link])
          phy_run[link]++;
        else
          phy_run[link] = 1;
        phy_last[link] = n[i];
        if (phy_run[link] > phy_run_max[link])
          phy_run_max[link] = phy_run[link];
      end
    end
    c = sink_cycle;
    sink_ring[link][c % 8192] = d;
    if (c - sink_valid_from >= 13 && sink_ring[link][(c - 12) % 8192][9:0] == 10'h3FF
        && sink_ring[link][(c - 8) % 8192][9:0] == 10'h000 && sink_ring[link][(c - 4) % 8192][9:0] == 10'h000
        && d[9] == 1'b1 && d[6] == 1'b1)
      eav_detected(link, c - 12);
    if (eav_seen[link] && !line_early_done[link] && c == eav_cycle[link] + 572) begin
      line_early_done[link] = 1;
      early_check(link, eav_cycle[link], line_flag[link], eav_time[link]);
    end
  endfunction

  function automatic void eav_detected(int link, longint e);
    eav_this_cycle[link] = e;
    if (eav_seen[link]) begin
      if (e - eav_cycle[link] == CYCLES_PER_LINE && line_early_done[link]) begin
        late_check(link, eav_cycle[link], eav_time[link]);
        line_flag[link] = LINE_NORMAL;
      end else begin
        if (!selftest_mode)
          $display("SINK link %0d: raster moved after %0d cycles of a line", link, e - eav_cycle[link]);
        line_flag[link] = LINE_JUMP;
        crc_valid[link] = 0;
      end
    end
    eav_seen[link] = 1;
    eav_cycle[link] = e;
    eav_time[link] = $realtime - 12.5 * SDI_PERIOD;
    line_early_done[link] = 0;
  endfunction

  always @(negedge sdi_clk) begin : sink
    if (!sdi_rst_n) begin
      sink_restart();
    end else if (!selftest_mode) begin
      logic [39:0] words [4];
      words = '{sdi_data_0, sdi_data_1, sdi_data_2, sdi_data_3};
      sink_cycle++;
      for (int l = 0; l < 4; l++)
        sink_word(l, words[l]);
      if (eav_this_cycle[0] >= 0 || eav_this_cycle[1] >= 0 || eav_this_cycle[2] >= 0 || eav_this_cycle[3] >= 0) begin
        checks_step++;
        if (eav_this_cycle[0] != eav_this_cycle[1] || eav_this_cycle[0] != eav_this_cycle[2]
            || eav_this_cycle[0] != eav_this_cycle[3])
          fail("the four links are not in step");
      end
      for (int l = 0; l < 4; l++)
        eav_this_cycle[l] = -1;
    end
  end

  // SELF-TESTS AGAINST THE MODEL
  logic [71:0] case_lane [404];
  logic [7:0] case_rs [4120];
  logic [39:0] case_sdi [48];

  function automatic void selftest_lane();
    logic [15:0] payload [100];
    logic [1:0] header [100];
    logic [71:0] words [25];
    int message [196];
    int check [4];
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (marker_word(8'hFE) != case_lane[lane * 101])
        mismatches++;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 98; k++) begin
          int i;
          i = 98 * b + k;
          payload[k] = (i % 7 == 3) ? GAP : 16'(i * 16'h3A1F + lane * 16'h1234 + 16'h55);
          header[k] = (i % 7 == 3) ? HEADER_CONTROL : HEADER_DATA;
          message[2 * k] = payload[k][15:8];
          message[2 * k + 1] = payload[k][7:0];
        end
        rs_encode(message, check);
        payload[98] = {8'(check[0]), 8'(check[1])};
        payload[99] = {8'(check[2]), 8'(check[3])};
        header[98] = HEADER_DATA;
        header[99] = HEADER_DATA;
        block_words(lane, b, payload, header, words);
        for (int k = 0; k < 25; k++)
          if (words[k] != case_lane[lane * 101 + 1 + 25 * b + k])
            mismatches++;
      end
    end
    checks_selftest++;
    if (mismatches != 0)
      fail($sformatf("self-test: %0d lane words differ from the model encoder", mismatches));
  endfunction

  function automatic void selftest_rs();
    int block [200];
    int index [2];
    int magnitude [2];
    int status;
    int base;
    for (int n = 0; n < 20; n++) begin
      base = 206 * n;
      for (int k = 0; k < 200; k++)
        block[k] = case_rs[base + k];
      status = rs_decode(block, index, magnitude);
      if (status != case_rs[base + 200])
        fail($sformatf("self-test: RS case %0d decodes as %0d, model %0d", n, status, case_rs[base + 200]));
      else if (status == 1 && (index[0] != case_rs[base + 202] || magnitude[0] != case_rs[base + 203]))
        fail($sformatf("self-test: RS case %0d corrects byte %0d, model %0d", n, index[0], case_rs[base + 202]));
      checks_selftest++;
    end
  endfunction

  function automatic void selftest_sdi();
    int mismatches;
    mismatches = 0;
    for (int l = 0; l < 4; l++) begin
      sink_history[l] = '0;
      sink_level[l] = 1'b0;
    end
    sink_valid_from = 0;
    for (int k = 0; k < 24; k++) begin
      sink_cycle = k;
      sink_word(0, case_sdi[24 + k]);
      if (sink_ring[0][k] != case_sdi[k])
        mismatches++;
    end
    checks_selftest++;
    if (mismatches != 0)
      fail($sformatf("self-test: %0d SDI words descramble differently from the model", mismatches));
  endfunction

  // The sink checks the model's own link lines 42 and 43 of frame 1
  function automatic void selftest_sink();
    int errors_before;
    errors_before = errors;
    selftest_config = '{8'h8A, 8'h5C, 8'h13, 8'h2D, 8'h5A, 8'h07, 8'd43, 8'd42, 8'h03};
    frame_picture[1] = 0;
    frame_lines[1] = 8;
    for (int link = 0; link < 4; link++) begin
      for (int k = 0; k < CYCLES_PER_LINE; k++)
        sink_ring[link][k] = model_words[link * 2 * CYCLES_PER_LINE + k];
      previous_ln[link] = -1;
      early_check(link, 0, LINE_JUMP, 0.0);
      late_check(link, 0, 0.0);
      for (int k = 0; k < CYCLES_PER_LINE; k++)
        sink_ring[link][(CYCLES_PER_LINE + k) % 8192] = model_words[(link * 2 + 1) * CYCLES_PER_LINE + k];
      early_check(link, CYCLES_PER_LINE, LINE_NORMAL, 0.0);
      late_check(link, CYCLES_PER_LINE, 0.0);
    end
    checks_selftest++;
    if (errors != errors_before)
      fail("self-test: the sink rejects the model's link lines");
  endfunction

  // RUNS
  int pre_word = 330;
  int fs1_word = 420;

  function automatic int standard_config(int pid_line);
    int address [7];
    int value [7];
    address = '{0, 1, 2, 3, 4, 5, 6};
    value = '{8'h8A, 8'h5C, 8'h13, 8'h2D, 8'h5A, 8'h07, pid_line};
    return config_packet(7, address, value);
  endfunction

  // Writes to unknown addresses only, which change nothing but count as a packet
  function automatic int probe_config(int count);
    int address [7];
    int value [7];
    for (int k = 0; k < 7; k++) begin
      address[k] = 8'h40 + k;
      value[k] = 8'h11 * k;
    end
    return config_packet(count, address, value);
  endfunction

  function automatic int line_config(int status_line, int control);
    int address [7];
    int value [7];
    address = '{7, 8, 0, 0, 0, 0, 0};
    value = '{status_line, control, 0, 0, 0, 0, 0};
    return config_packet(2, address, value);
  endfunction

  function automatic void preamble(int pid_line, int status_line, int control);
    int slot;
    slot = add_slot(SLOT_BLANK, 0, 0, real'(pre_word));
    attach(slot, standard_config(pid_line));
    attach(slot, line_config(status_line, control));
  endfunction

  function automatic real word_time(int frame_start_word, real lines);
    return real'(frame_start_word) + LINE_WORDS * lines;
  endfunction

  // Frame starts come either between two link lines (SAFE_FS lines after a frame of four or
  // eight lines), or inside the active part of a link line, where they cut it.
  localparam real SAFE_FS_4 = 7.45;
  localparam real SAFE_FS_8 = 11.6;
  localparam real SAFE_FS_12 = 15.45;

  function automatic void setup_workload();
    int last;
    int fs2;
    int other;
    scatter_gaps = 1;
    skew_chars = '{0, 2, 5, 1};
    bit_offset = '{5, 23, 41, 67};
    model_compare = 1;
    model_required = 8;
    line_cycles_figure = 1;
    preamble(43, 42, 3);
    other = packet_open(8'h20);
    packet_add(other, 16'h1234);
    packet_add(other, 16'hB0F5);
    packet_close(other);
    attach(0, other);
    last = add_frame(1, 8, 0, real'(fs1_word));
    attach(last, standard_config(43));
    attach(last, line_config(42, 3));
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_8));
    void'(add_frame(2, 4, 0, real'(fs2)));
    required_video[1] = 2;
    required_status[1] = 1;
    required_status[2] = 1;
    run_end = source_time(fs2) + ALIGN_DELAY + 6000.0;
  endfunction

  // The frame start of frame 2 cuts link line 43 about 1 us into its active part. In line 3 of
  // frame 3 the source stops for 8 us, so the readers catch up with the writer and the link FIFOs
  // run empty within the active part of link line 42; frame 4 brings the output back.
  function automatic void setup_raster();
    int last;
    int fs2;
    int fs3;
    int fs4;
    scatter_gaps = 1;
    skew_chars = '{7, 0, 3, 12};
    bit_offset = '{40, 0, 71, 9};
    model_compare = 1;
    model_required = 4;
    raster_check = 1;
    preamble(43, 42, 3);
    last = add_frame(1, 8, 0, real'(fs1_word));
    attach(last, line_config(42, 8'hFE));
    fs2 = $rtoi(word_time(fs1_word, 8.0));
    void'(add_frame(2, 4, 0, real'(fs2)));
    fs3 = $rtoi(word_time(fs2, SAFE_FS_4));
    void'(add_frame(3, 4, 0, real'(fs3)));
    pause_frame = 3;
    pause_line = 3;
    pause_char = 1800;
    pause_words = 1333.0;
    fs4 = $rtoi(word_time(fs3, SAFE_FS_4));
    void'(add_frame(4, 4, 0, real'(fs4)));
    add_cut(source_time(word_time(fs3, 3.0)), source_time(fs4));
    expect_underrun[4] = 1;
    lines_cut[4] = 1;
    required_cut = 1;
    required_video[1] = 1;
    required_video[2] = 1;
    required_video[4] = 1;
    required_status[1] = 1;
    required_status[2] = 1;
    required_status[3] = 1;
    required_status[4] = 1;
    required_jumps = 4;
    run_end = source_time(fs4) + ALIGN_DELAY + 2.0 * 4400.0 * SDI_PERIOD;
  endfunction

  function automatic void setup_rs_errors();
    int fs2;
    int bad;
    int good;
    int address [7];
    int value [7];
    skew_chars = '{3, 0, 9, 4};
    bit_offset = '{17, 60, 33, 1};
    preamble(42, 42, 3);
    void'(add_frame(1, 4, 0, real'(fs1_word)));
    beyond_list();
    beyond_sweep = 1;
    beyond_from = $rtoi(word_time(fs1_word, 0.3));
    beyond_to = $rtoi(word_time(fs1_word, SAFE_FS_4 - 0.4));
    for (int lane = 0; lane < 4; lane++) begin
      inject(I_BYTE1, lane, word_time(fs1_word, 1.2));
      inject(I_BYTE2, lane, word_time(fs1_word, 2.1));
      inject(I_BYTE1, lane, word_time(fs1_word, 5.5));
    end
    inject(I_UNCORRECTABLE_VIDEO, 1, word_time(fs1_word, 1.3));
    inject(I_WHOLE_BLOCK, 2, word_time(fs1_word, 2.3));
    inject(I_UNCORRECTABLE_VIDEO, 0, word_time(fs1_word, 3.4));
    inject(I_HEADER_GAP, 0, word_time(fs1_word, 1.4));
    inject(I_HEADER_GAP, 3, word_time(fs1_word, 4.6));
    inject(I_HEADER_VIDEO, 3, word_time(fs1_word, 2.2));
    inject(I_HEADER_VIDEO, 1, word_time(fs1_word, 3.1));
    inject(I_HEADER_LINE, -1, word_time(fs1_word, 2.95), 3);
    // The first marker written on lane 1 is one super-block behind the others; one
    // marker of lane 3 fails the merge check once
    damage_marker(1, 2 * WORDS_PER_SUPERBLOCK, 1);
    damage_marker(3, $rtoi(word_time(fs1_word, 2.6)), 1);
    address = '{0, 2, 0, 0, 0, 0, 0};
    value = '{8'h11, 8'h66, 0, 0, 0, 0, 0};
    bad = config_packet(2, address, value);
    packet_damaged[bad] = 1;
    attach(1 + 1, bad);
    inject(I_UNCORRECTABLE_PACKET, -1, word_time(fs1_word, 1.5), bad);
    address = '{1, 0, 0, 0, 0, 0, 0};
    value = '{8'h77, 0, 0, 0, 0, 0, 0};
    good = config_packet(1, address, value);
    attach(1 + 2, good);
    inject(I_HEADER_PK, -1, word_time(fs1_word, 2.5), good);
    inject(I_HEADER_PACKET_DATA, -1, word_time(fs1_word, 2.5), good);
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_4));
    inject(I_HEADER_LINE, -1, real'(fs2 - 30), 0);
    void'(add_frame(2, 4, 0, real'(fs2)));
    required_video[1] = 1;
    required_status[1] = 1;
    required_status[2] = 1;
    run_end = source_time(fs2) + ALIGN_DELAY + 6000.0;
  endfunction

  function automatic void setup_skew();
    int last;
    int fs2;
    int address [7];
    int value [7];
    scatter_gaps = 1;
    skew_chars = '{0, 21, 42, 64};
    bit_offset = '{13, 50, 2, 71};
    errors_every_block = 1;
    preamble(43, 42, 3);
    last = add_frame(1, 12, 0, real'(fs1_word));
    address = '{6, 0, 0, 0, 0, 0, 0};
    value = '{0, 0, 0, 0, 0, 0, 0};
    attach(last, config_packet(1, address, value));
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_12));
    void'(add_frame(2, 4, 0, real'(fs2)));
    // Blocks before lock are counted by the bench but never reach the counters
    corrected_tolerance[1] = 255;
    for (int k = 2; k < 32; k++)
      corrected_tolerance[k] = 2;
    required_video[1] = 3;
    required_status[2] = 1;
    run_end = source_time(fs2) + ALIGN_DELAY + 6000.0;
  endfunction

  function automatic void setup_lock_loss();
    int last;
    int fs2;
    skew_chars = '{0, 6, 64, 30};
    bit_offset = '{31, 7, 66, 44};
    preamble(42, 42, 3);
    last = add_frame(1, 6, 0, real'(fs1_word));
    attach(last, standard_config(42));
    attach(last, line_config(42, 3));
    garbage_lane[0] = 2;
    garbage_from[0] = $rtoi(word_time(fs1_word, 1.2));
    garbage_to[0] = garbage_from[0] + 1667;
    garbage_count = 1;
    fs2 = $rtoi(word_time(fs1_word, 6.0));
    // A broken marker in VERIFY while lane 2 relocks, then two markers of lane 0 with a
    // wrong seq in a row after the relock, and one broken marker of lane 0 in frame 2
    damage_marker(2, garbage_to[0] + 2 * WORDS_PER_SUPERBLOCK, 0);
    damage_marker(0, garbage_to[0] + 8 * WORDS_PER_SUPERBLOCK, 1);
    damage_marker(0, garbage_to[0] + 9 * WORDS_PER_SUPERBLOCK, 1);
    damage_marker(0, $rtoi(word_time(fs2, 1.5)), 0);
    void'(add_frame(2, 4, 0, real'(fs2)));
    add_quiet(source_time(garbage_from[0]), source_time(fs2) + 3000.0);
    loose_lane[2][2] = 1;
    loose_interval[2] = 1;
    expect_flush[2] = 1;
    required_video[2] = 1;
    required_status[2] = 1;
    run_end = source_time(fs2) + ALIGN_DELAY + 4.0 * 4400.0 * SDI_PERIOD;
  endfunction

  // One bit of character 0's fixed payload broken in two markers in a row on lane 1 during frame 1, and in
  // three in a row on lane 3 during frame 2; the aligners stay locked through up to three misses.
  function automatic void setup_marker_miss();
    int fs2;
    int fs3;
    skew_chars = '{5, 0, 9, 2};
    bit_offset = '{12, 47, 3, 66};
    preamble(42, 42, 3);
    void'(add_frame(1, 8, 0, real'(fs1_word)));
    for (int k = 0; k < 2; k++)
      damage_marker(1, $rtoi(word_time(fs1_word, 1.3)) + k * WORDS_PER_SUPERBLOCK, 0);
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_8));
    void'(add_frame(2, 8, 0, real'(fs2)));
    for (int k = 0; k < 3; k++)
      damage_marker(3, $rtoi(word_time(fs2, 2.2)) + k * WORDS_PER_SUPERBLOCK, 0);
    fs3 = $rtoi(word_time(fs2, SAFE_FS_8));
    void'(add_frame(3, 4, 0, real'(fs3)));
    for (int k = 2; k <= 3; k++) begin
      required_video[k - 1] = 2;
      required_status[k] = 1;
      flush_count[k] = 0;
      restart_count[k] = 1;
    end
    run_end = source_time(fs3) + ALIGN_DELAY + 6000.0;
  endfunction

  // Video of every line in groups at the lane rate, each group once its last character is due, with GAPs in
  // between and up to 60 characters of lane skew: groups of 250 characters in frame 1, and of 392, one block on
  // each lane, in frame 2
  function automatic void setup_source_groups();
    int fs2;
    int fs3;
    skew_chars = '{0, 60, 25, 41};
    bit_offset = '{33, 8, 61, 20};
    group_chars[1] = 250;
    group_chars[2] = 392;
    preamble(42, 42, 3);
    void'(add_frame(1, 12, 0, real'(fs1_word)));
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_12));
    void'(add_frame(2, 12, 0, real'(fs2)));
    fs3 = $rtoi(word_time(fs2, SAFE_FS_12));
    void'(add_frame(3, 4, 0, real'(fs3)));
    for (int k = 2; k <= 3; k++) begin
      required_video[k - 1] = 3;
      required_status[k] = 1;
      flush_count[k] = 0;
      restart_count[k] = 1;
    end
    run_end = source_time(fs3) + ALIGN_DELAY + 6000.0;
  endfunction

  // A run of characters that ends three lane words before a frame start, at 15.5 characters a lane word
  function automatic void run_before(int frame_start_word, int packets [], int chars);
    int slot;
    slot = add_slot(SLOT_BLANK, 0, 0, real'(frame_start_word - chars * 2 / 31 - 3));
    foreach (packets[k])
      attach(slot, packets[k]);
  endfunction

  // Stray characters, configuration writes and dropped packets in runs at the lane rate just before frame starts
  // 3 to 6, each to be counted in the frame where it was sent
  function automatic void setup_late_events();
    int fs [7];
    int packets [];
    int count;
    skew_chars = '{3, 8, 0, 5};
    bit_offset = '{50, 19, 7, 38};
    preamble(42, 42, 3);
    fs[1] = fs1_word;
    for (int f = 1; f <= 6; f++) begin
      if (f > 1)
        fs[f] = $rtoi(word_time(fs[f - 1], SAFE_FS_4));
      case (f)
        3, 4: begin
          count = (f == 3) ? random_range(500, 700) : random_range(10, 110);
          packets = new [1];
          packets[0] = stray_packet(count);
          run_before(fs[f], packets, count);
          $display("SOURCE %0d stray characters before frame %0d start", count, f);
        end
        5: begin
          packets = new [30];
          foreach (packets[k])
            packets[k] = standard_config(42);
          run_before(fs[f], packets, 9 * 30);
        end
        6: begin
          // Type 81 with length 0, dropped
          packets = new [120];
          foreach (packets[k]) begin
            packets[k] = packet_open(8'h81);
            packet_close(packets[k]);
          end
          run_before(fs[f], packets, 2 * 120);
        end
        default: ;
      endcase
      void'(add_frame(f, 4, 0, real'(fs[f])));
      if (f > 1) begin
        required_video[f] = 1;
        required_status[f] = 1;
        flush_count[f] = 0;
        restart_count[f] = 1;
      end
    end
    run_end = source_time(fs[6]) + ALIGN_DELAY + 2.0 * 4400.0 * SDI_PERIOD;
  endfunction

  // Early frame starts placed so that each reaches the formatter while link 0 sends an ancillary packet. Frames 1
  // to 5 have STATUS_LINE 43 and 42 in turn, written 1 us before each frame start. Frames 5 to 9 keep 43, and
  // consecutive snapshots differ in their stray count (1 to 4 and 9 to 12). Frames 1 to 9 have one HD line, and the
  // frame start after each reaches the status packet in line 43. Frames 10 to 13 have two HD lines, STATUS_LINE 42
  // and PID_LINE 44 and 42 in turn, and the frame start after each reaches the payload ID in line 44.
  // Consecutive frame starts are whole super-blocks and blocks apart, so each sits at the same place in its RS
  // block and reaches the formatter after the same delay. The raster of one frame then meets the next frame start
  // at a word that depends on the spacing alone: 101 n + 25 b lane words less 7,880 or 12,280 sdi_clk cycles.
  localparam int HANC_FS_STATUS = 44 * WORDS_PER_SUPERBLOCK + 2 * WORDS_PER_BLOCK;   // stream word 32 of line 43
  localparam int HANC_FS_STRAY = 44 * WORDS_PER_SUPERBLOCK + 3 * WORDS_PER_BLOCK;    // word 43, between user words 25 and 34
  localparam int HANC_FS_PID = 68 * WORDS_PER_SUPERBLOCK + 2 * WORDS_PER_BLOCK;      // word 12 of line 44

  function automatic void setup_hanc_change();
    int fs [14];
    int slot;
    int address [7];
    int value [7];
    status_by_frame = 1;
    skew_chars = '{2, 0, 6, 3};
    bit_offset = '{44, 15, 69, 30};
    preamble(0, 43, 3);
    fs[1] = fs1_word;
    for (int f = 1; f <= 13; f++) begin
      void'(add_frame(f, (f < 10) ? 4 : 8, 0, real'(fs[f])));
      required_video[f] = (f < 10) ? 1 : 2;
      required_status[f] = 1;
      if (f > 1) begin
        flush_count[f] = 0;
        restart_count[f] = 1;
        landing_line[f] = (f <= 10) ? 43 : 44;
        landing_from[f] = (f <= 5) ? 11 : (f <= 9) ? 40 : (f == 10) ? 11 : 9;
        landing_to[f] = (f <= 5) ? 50 : (f <= 9) ? 47 : (f == 10) ? 50 : 17;
      end
      if (f == 13)
        break;
      fs[f + 1] = fs[f] + ((f < 5) ? HANC_FS_STATUS : (f < 10) ? HANC_FS_STRAY : HANC_FS_PID);
      slot = add_slot(SLOT_BLANK, 0, 0, real'(fs[f + 1]) - 1000.0 / LANE_PERIOD);
      if (f < 5) begin
        attach(slot, line_config((f % 2 == 1) ? 42 : 43, 3));
      end else if (f < 9) begin
        attach(slot, stray_packet((f % 2 == 1) ? random_range(1, 4) : random_range(9, 12)));
      end else begin
        address = '{6, 7, 0, 0, 0, 0, 0};
        value = '{(f % 2 == 1) ? 44 : 42, 42, 0, 0, 0, 0, 0};
        attach(slot, config_packet(2, address, value));
      end
    end
    run_end = source_time(fs[13]) + ALIGN_DELAY + 3.0 * 4400.0 * SDI_PERIOD;
  endfunction

  function automatic void setup_config();
    int fs2;
    int packet;
    int address [7];
    int value [7];
    scatter_gaps = 1;
    skew_chars = '{11, 2, 0, 6};
    bit_offset = '{3, 36, 58, 20};
    mark_neighbours = 1;
    preamble(43, 42, 3);
    void'(add_frame(1, 4, 0, real'(fs1_word)));
    address = '{0, 6, 3, 8'h20, 0, 0, 0};
    value = '{8'h21, 42, 8'hFF, 8'h55, 8'h22, 0, 0};
    attach(2, config_packet(5, address, value));
    packet = packet_open(8'h81);
    packet_add(packet, 16'hB0F4);
    packet_add(packet, 16'h0033);
    packet_close(packet);
    attach(2, packet);
    packet = packet_open(8'h81);
    packet_add(packet, 16'hB0F5);
    for (int k = 0; k < 8; k++)
      packet_add(packet, 16'h0144);
    packet_close(packet);
    attach(2, packet);
    packet = packet_open(8'h82);
    packet_add(packet, 16'hB0F5);
    packet_add(packet, 16'h0199);
    packet_close(packet);
    attach(2, packet);
    // Headers of length 0: dropped as a configuration packet, skipped as another type
    packet = packet_open(8'h81);
    packet_close(packet);
    attach(2, packet);
    packet = packet_open(8'h20);
    packet_close(packet);
    attach(2, packet);
    address = '{4, 8, 0, 0, 0, 0, 0};
    value = '{8'h61, 8'h07, 0, 0, 0, 0, 0};
    attach(2, config_packet(2, address, value));
    attach(3, stray_packet(3));
    // Packets that end in other lane positions, for the marked neighbours
    attach(0, probe_config(3));
    attach(1, probe_config(1));
    attach(3, probe_config(4));
    attach(4, probe_config(2));
    fs2 = $rtoi(word_time(fs1_word, SAFE_FS_4));
    void'(add_frame(2, 4, 1, real'(fs2)));
    required_video[1] = 1;
    required_video[2] = 1;
    required_status[1] = 1;
    required_status[2] = 1;
    required_pid_frame = 1;
    required_edge_frame = 2;
    run_end = source_time(fs2) + ALIGN_DELAY + 4.0 * 4400.0 * SDI_PERIOD;
  endfunction

  // Lane 1 and then lane 0 slip 100 words behind the others for about 6 us, more than the
  // lane buffers can hold, and then slip back. Every lane overflows at least once.
  function automatic void setup_overflow();
    int fs2;
    int slot;
    skew_chars = '{2, 0, 5, 3};
    bit_offset = '{14, 29, 52, 6};
    preamble(42, 42, 3);
    void'(add_frame(1, 4, 0, real'(fs1_word)));
    add_slip(1, word_time(fs1_word, 1.2), word_time(fs1_word, 2.8), 100);
    add_slip(0, word_time(fs1_word, 3.6), word_time(fs1_word, 5.0), 100);
    for (int y = 0; y < 2; y++) begin
      slot = add_slot(SLOT_BLANK, 0, 0, word_time(fs1_word, 5.6 + real'(y)));
      attach(slot, standard_config(42));
      attach(slot, line_config(42, 3));
    end
    fs2 = $rtoi(word_time(fs1_word, 7.45));
    void'(add_frame(2, 4, 0, real'(fs2)));
    add_quiet(source_time(slip_from[0]), source_time(fs2) + 3000.0);
    loose_interval[2] = 1;
    for (int n = 0; n < 4; n++)
      loose_lane[2][n] = 1;
    expect_overflow[2] = 1;
    expect_flush[2] = 1;
    required_video[2] = 1;
    required_status[2] = 1;
    run_end = source_time(fs2) + ALIGN_DELAY + 4.0 * 4400.0 * SDI_PERIOD;
  endfunction

  int reset_kind = 0;   // 0 lane, 1 core, 2 sdi, 3 all six, 4 core inside the lane skew
  real reset_at [2];
  real reset_phase [2];

  // Two resets of the same kind at different phases against the clocks; the output must
  // recover at the frame start after each.
  function automatic void setup_reset(int kind);
    int fs2;
    int fs3;
    int slot;
    int control;
    reset_kind = kind;
    skew_chars = '{4, 1, 0, 7};
    // Each reset run locks the aligners at other bit offsets
    bit_offset = '{22 + 7 * kind, 45 - 9 * kind, 8 + 11 * kind, 63 - 13 * kind};
    // Without the payload ID after a lane reset, without status after an sdi reset
    control = (kind == 0) ? 8'hFE : (kind == 2) ? 8'h01 : 8'h03;
    preamble(42, 42, 3);
    void'(add_frame(1, 4, 0, real'(fs1_word)));
    for (int y = 1; y < 4; y++) begin
      attach(1 + y, standard_config(42));
      attach(1 + y, line_config(42, control));
    end
    fs2 = $rtoi(word_time(fs1_word, 4.0));
    void'(add_frame(2, 4, 0, real'(fs2)));
    for (int y = 8; y < 10; y++) begin
      slot = add_slot(SLOT_BLANK, 0, 0, word_time(fs2, real'(y)));
      attach(slot, standard_config(42));
      attach(slot, line_config(42, control));
    end
    fs3 = $rtoi(word_time(fs2, 10.0));
    void'(add_frame(3, 4, 0, real'(fs3)));
    reset_at[0] = source_time(word_time(fs1_word, 1.5));
    reset_at[1] = source_time(word_time(fs2, 7.45));
    reset_phase = (kind == 1) ? '{-2.0, 0.3} : (kind == 2) ? '{1.1, 2.9} : (kind == 3) ? '{0.55, 0.1} : '{0.6, 4.7};
    add_quiet(reset_at[0], source_time(fs2) + 3000.0);
    add_quiet(reset_at[1], source_time(fs3) + 3000.0);
    for (int k = 2; k <= 3; k++) begin
      loose_interval[k] = 1;
      for (int n = 0; n < 4; n++)
        loose_lane[k][n] = 1;
      required_video[k] = 1;
      required_status[k] = (kind != 2);
    end
    required_pid_frame = (kind == 2) ? 3 : 0;
    run_end = source_time(fs3) + ALIGN_DELAY + 4.0 * 4400.0 * SDI_PERIOD;
  endfunction

  // Time at which lane `lane` samples the last bit of marker word n at its pins
  function automatic real marker_arrival(int lane, int n);
    int last_bit;
    last_bit = 72 * WORDS_PER_SUPERBLOCK * n + 71 + 18 * skew_chars[lane] + bit_offset[lane];
    return lane_phase[lane] + LANE_PERIOD / 2.0 + LANE_PERIOD * real'(SOURCE_LEAD + last_bit / 72 + 1);
  endfunction

  // Core resets in GAP traffic after frames 1 and 3, each released reset_phase ns after a marker word has reached
  // lane 0 and before it reaches lanes 1 to 3, which are 30, 30 and 60 characters later. A reset cuts the output of
  // its own frame, so frames 2 and 4 carry the picture.
  function automatic void setup_reset_core_skew();
    int fs [5];
    int slot;
    reset_kind = 4;
    skew_chars = '{0, 30, 30, 60};
    bit_offset = '{23, 23, 23, 23};
    preamble(42, 42, 3);
    fs[1] = fs1_word;
    for (int f = 1; f <= 4; f++) begin
      if (f > 1)
        fs[f] = $rtoi(word_time(fs[f - 1], SAFE_FS_4));
      void'(add_frame(f, 4, 0, real'(fs[f])));
      if (f % 2 == 1) begin
        // The core reset returns the registers to their reset values
        slot = add_slot(SLOT_BLANK, 0, 0, word_time(fs[f], 6.2));
        attach(slot, standard_config(42));
        attach(slot, line_config(42, 3));
        reset_at[f / 2] = source_time(word_time(fs[f], 5.2));
        add_quiet(reset_at[f / 2], source_time(fs[f]) + LANE_PERIOD * SAFE_FS_4 * LINE_WORDS + 3000.0);
        loose_interval[f + 1] = 1;
        flush_count[f + 1] = 1;
      end else begin
        restart_count[f + 1] = 1;
        flush_count[f + 1] = 0;
      end
    end
    reset_phase = '{12.0, 30.0};
    for (int k = 2; k <= 4; k++) begin
      required_video[k] = (k % 2 == 0);
      required_status[k] = 1;
    end
    run_end = source_time(fs[4]) + ALIGN_DELAY + 2.0 * 4400.0 * SDI_PERIOD;
  endfunction

  // Asserts a reset at a phase of the chosen clock, for exactly its minimum length
  task automatic apply_reset(int pulse);
    real release_time;
    #(reset_at[pulse] - $realtime);
    case (reset_kind)
      0: begin
        @(posedge lane_clk_1);
        #(reset_phase[pulse]);
        if (pulse == 0)
          lane_rst_n_1 = 1'b0;
        else
          lane_rst_n_3 = 1'b0;
        $display("RESET lane %0d from %0.3f ns for 21 ns", (pulse == 0) ? 1 : 3, $realtime);
        #21.0;
        lane_rst_n_1 = 1'b1;
        lane_rst_n_3 = 1'b1;
      end
      1: begin
        if (reset_phase[pulse] < 0.0) begin
          // Ends just before a marker word of lane 0, so that lane writes resume at once
          release_time = source_time(real'((($rtoi(reset_at[pulse] / LANE_PERIOD) - SOURCE_LEAD) / 101 + 1) * 101
                                           + 1)) + lane_phase[0] + reset_phase[pulse];
          #(release_time - 21.0 - $realtime);
        end else begin
          @(posedge core_clk);
          #(reset_phase[pulse]);
        end
        core_rst_n = 1'b0;
        $display("RESET core from %0.3f ns for 21 ns", $realtime);
        #21.0;
        core_rst_n = 1'b1;
      end
      2: begin
        @(posedge sdi_clk);
        #(reset_phase[pulse]);
        sdi_rst_n = 1'b0;
        $display("RESET sdi from %0.3f ns for 13 ns", $realtime);
        #13.0;
        sdi_rst_n = 1'b1;
      end
      default: begin
        @(posedge core_clk);
        #(reset_phase[pulse]);
        lane_rst_n_0 = 1'b0;
        lane_rst_n_1 = 1'b0;
        lane_rst_n_2 = 1'b0;
        lane_rst_n_3 = 1'b0;
        core_rst_n = 1'b0;
        sdi_rst_n = 1'b0;
        $display("RESET all six from %0.3f ns, sdi for 13 ns, the others for 21 ns", $realtime);
        #13.0;
        sdi_rst_n = 1'b1;
        #8.0;
        lane_rst_n_0 = 1'b1;
        lane_rst_n_1 = 1'b1;
        lane_rst_n_2 = 1'b1;
        lane_rst_n_3 = 1'b1;
        core_rst_n = 1'b1;
      end
      4: begin
        int n;
        real arrival [4];
        n = ($rtoi(reset_at[pulse] / LANE_PERIOD) - SOURCE_LEAD) / WORDS_PER_SUPERBLOCK + 1;
        for (int lane = 0; lane < 4; lane++)
          arrival[lane] = marker_arrival(lane, n);
        release_time = arrival[0] + reset_phase[pulse];
        if (release_time >= arrival[1] || release_time >= arrival[2] || release_time >= arrival[3])
          fail("bench: core reset released after the marker reached a later lane");
        #(release_time - 21.0 - $realtime);
        core_rst_n = 1'b0;
        $display("RESET core from %0.3f ns for 21 ns, released %0.1f ns after marker %0d reached lane 0 and %0.1f, %0.1f and %0.1f ns before it reaches lanes 1 to 3",
                 $realtime, reset_phase[pulse], n, arrival[1] - release_time, arrival[2] - release_time,
                 arrival[3] - release_time);
        #21.0;
        core_rst_n = 1'b1;
      end
    endcase
    if (reset_kind == 1 || reset_kind == 3 || reset_kind == 4) begin
      logic [7:0] defaults [9];
      defaults = RESET_CONFIG;
      push_config($realtime, defaults);
      pending_config = RESET_CONFIG;
    end
  endtask

  function automatic bit requirements_met();
    for (int f = 1; f < 32; f++) begin
      for (int j = 0; j < required_video[f]; j++)
        if (video_seen[f][j] != 15)
          return 0;
      if (required_status[f] && !status_seen[f])
        return 0;
    end
    if (required_pid_frame > 0)
      for (int l = 0; l < 4; l++)
        if (!pid_seen[required_pid_frame][l])
          return 0;
    if (jumps < required_jumps)
      return 0;
    if (required_cut && (cut_seen[0] == 0 || cut_seen[1] == 0 || cut_seen[2] == 0 || cut_seen[3] == 0))
      return 0;
    return 1;
  endfunction

  function automatic bit status_required();
    for (int f = 1; f < 32; f++)
      if (required_status[f])
        return 1;
    return 0;
  endfunction

  function automatic void final_checks();
    for (int f = 1; f < 32; f++) begin
      for (int j = 0; j < required_video[f]; j++)
        if (video_seen[f][j] != 15)
          fail($sformatf("frame %0d HD line %0d not seen as video on all links (mask %0d)", f, j, video_seen[f][j]));
      if (required_status[f] && !status_seen[f])
        fail($sformatf("no status packet for interval %0d", f));
    end
    if (required_pid_frame > 0)
      for (int l = 0; l < 4; l++)
        if (!pid_seen[required_pid_frame][l])
          fail($sformatf("no payload ID on link %0d in frame %0d", l, required_pid_frame));
    if (errors_every_block)
      for (int l = 0; l < 4; l++)
        if (sweep_position[l] < 200)
          fail($sformatf("lane %0d: single byte errors reached only %0d of 200 positions", l, sweep_position[l]));
    if (beyond_sweep)
      $display("INJECT %0d blocks a lane with an error beyond the block", beyond_next[0]);
    if (mark_neighbours)
      $display("INJECT %0d marked control characters beside the end of a packet, lanes %b", neighbour_marks,
               neighbour_lanes);
    if (beyond_sweep)
      for (int l = 0; l < 4; l++)
        if (beyond_next[l] < beyond_count)
          fail($sformatf("lane %0d: only %0d of %0d blocks with an error beyond the block", l, beyond_next[l],
                         beyond_count));
    if (scatter_gaps) begin
      $display("SCATTER %0d lane word groups with two GAPs in slice 0", scatter_count);
      if (scatter_count == 0)
        fail("no lane word group with GAPs in slice 0");
    end
    if (mark_neighbours && neighbour_lanes != 4'hF)
      fail($sformatf("packets ended beside a marked control character only on lanes %b", neighbour_lanes));
    if (required_cut)
      for (int l = 0; l < 4; l++)
        if (cut_seen[l] == 0)
          fail($sformatf("link %0d: no active line cut by the underrun", l));
    for (int i = 0; i < injection_count; i++)
      if (!injection_done[i])
        fail($sformatf("injection %0d (kind %0d) found no target", i, injection_kind[i]));
    for (int l = 0; l < 4; l++) begin
      $display("PHY link %0d: longest run without a transition %0d bits", l, phy_run_max[l]);
      if (phy_run_max[l] > MAX_PHY_RUN)
        fail($sformatf("link %0d: %0d bits without a transition", l, phy_run_max[l]));
    end
    $display("TRS longest run at the scrambler input %0d bits", trs_run_max);
    if (raster_check) begin
      int expected_jumps;
      expected_jumps = 0;
      for (int k = 1; k <= fs_count; k++)
        if (fs_time[k] + ALIGN_DELAY + 2500.0 < $realtime)
          expected_jumps++;
      $display("RASTER %0d alignments for %0d frame starts", jumps, expected_jumps);
      if (jumps != expected_jumps)
        fail($sformatf("raster moved %0d times, expected %0d", jumps, expected_jumps));
    end
    for (int f = 1; f < 32; f++)
      if (landing_from[f] >= 0 && (landing_word[f] < landing_from[f] || landing_word[f] > landing_to[f]))
        fail($sformatf("bench: frame %0d start reached link 0 at word %0d of line %0d, not within words %0d to %0d", f,
                       landing_word[f], landing_line[f], landing_from[f], landing_to[f]));
    if (required_edge_frame > 0 && frame_picture[required_edge_frame] != 1)
      fail("bench: edge frame without the edge picture");
    if (lines_checked == 0 || checks_trs == 0 || checks_ln == 0 || checks_crc == 0 || checks_hanc == 0
        || checks_video_line == 0 || checks_step == 0 || checks_selftest < 23 || checks_phase == 0
        || checks_packet == 0 || (checks_status == 0 && status_required()))
      fail($sformatf("checks that saw nothing: lines %0d trs %0d ln %0d crc %0d hanc %0d video %0d step %0d selftest %0d phase %0d packets %0d status %0d",
                     lines_checked, checks_trs, checks_ln, checks_crc, checks_hanc, checks_video_line, checks_step,
                     checks_selftest, checks_phase, checks_packet, checks_status));
    if (model_compare && checks_model < model_required)
      fail($sformatf("only %0d model line comparisons", checks_model));
  endfunction

  // MAIN
  // A bench built around this one runs its own end checks on this event, before the verdict
  event checks_due;

  initial begin : watchdog
    #1000.0;
    while ($realtime < run_end + 20000.0)
      #1000.0;
    $display("BENCH FAIL watchdog: run still going at %0.1f ns", $realtime);
    $finish;
  end

  initial begin : main
    init_tables();
    pending_config = RESET_CONFIG;
    for (int k = 0; k < 32; k++) begin
      required_video[k] = 0;
      required_status[k] = 0;
      status_seen[k] = 0;
      status_frame_count[k] = 0;
      expect_dropped[k] = 0;
      expect_stray[k] = 0;
      expect_writes[k] = 0;
      expect_lines[k] = 0;
      corrected_tolerance[k] = 0;
      loose_interval[k] = 0;
      expect_flush[k] = 0;
      expect_overflow[k] = 0;
      flush_count[k] = -1;
      restart_count[k] = -1;
      landing_word[k] = -1;
      landing_line[k] = 43;
      group_chars[k] = 0;
      landing_from[k] = -1;
      landing_to[k] = -1;
      expect_underrun[k] = 0;
      lines_cut[k] = 0;
      frame_picture[k] = 0;
      frame_lines[k] = 0;
      line3_time[k] = 0.0;
      fs_time[k] = 0.0;
      for (int n = 0; n < 4; n++) begin
        expect_code[k][n] = 0;
        expect_code_near[k][n] = 0;
        expect_corrected[k][n] = 0;
        expect_uncorrectable[k][n] = 0;
        loose_lane[k][n] = 0;
        pid_seen[k][n] = 0;
      end
      for (int j = 0; j < 64; j++)
        video_seen[k][j] = 0;
    end
    // Self-tests of the bench's own coder and sink against the model
    $readmemh("tests/cases/link_frame1.hex", model_words);
    $readmemh("tests/cases/lane_superblock.hex", case_lane);
    $readmemh("tests/cases/rs_decode.hex", case_rs);
    $readmemh("tests/cases/sdi_scramble.hex", case_sdi);
    selftest_mode = 1;
    selftest_lane();
    selftest_rs();
    selftest_sdi();
    selftest_sink();
    selftest_mode = 0;
    $display("SELFTEST %0d checks, %0d errors", checks_selftest, errors);
    lines_checked = 0;
    checks_video_line = 0;
    checks_hanc = 0;
    checks_trs = 0;
    checks_ln = 0;
    checks_crc = 0;
    checks_packet = 0;
    checks_model = 0;
    sink_cycle = 0;
    trs_run_max = 0;
    sink_restart();
    for (int l = 0; l < 4; l++)
      phy_run_max[l] = 0;
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 8192; k++)
        sink_ring[l][k] = '0;
    for (int ln = 0; ln < 48; ln++)
      line_start[ln] = -1.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_state = 32'h2545_F491 ^ 32'(test_name.len() * 32'h9E37_79B9);
    case (test_name)
      "workload": setup_workload();
      "raster": setup_raster();
      "rs_errors": setup_rs_errors();
      "skew": setup_skew();
      "lock_loss": setup_lock_loss();
      "marker_miss": setup_marker_miss();
      "source_groups": setup_source_groups();
      "late_events": setup_late_events();
      "hanc_change": setup_hanc_change();
      "config": setup_config();
      "overflow": setup_overflow();
      "reset_lane": setup_reset(0);
      "reset_core": setup_reset(1);
      "reset_sdi": setup_reset(2);
      "reset_all": setup_reset(3);
      "reset_core_skew": setup_reset_core_skew();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("RUN %s, core period %0.4f ns", test_name, core_period);

    #30.0;
    lane_rst_n_0 = 1'b1;
    lane_rst_n_1 = 1'b1;
    lane_rst_n_2 = 1'b1;
    lane_rst_n_3 = 1'b1;
    core_rst_n = 1'b1;
    sdi_rst_n = 1'b1;
    if (test_name.substr(0, 5) == "reset_")
      fork
        apply_reset(0);
        apply_reset(1);
      join_none

    while (!requirements_met() && $realtime < run_end)
      #500.0;
    #1000.0;
    -> checks_due;
    #0;
    final_checks();
    $display("CHECKS lines %0d trs %0d crc %0d hanc %0d packets %0d video %0d status %0d model %0d step %0d phase %0d",
             lines_checked, checks_trs, checks_crc, checks_hanc, checks_packet, checks_video_line, checks_status,
             checks_model, checks_step, checks_phase);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
