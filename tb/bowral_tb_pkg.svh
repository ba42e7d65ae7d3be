package bowral_tb_pkg;

  // FORMAT CONSTANTS
  localparam int WORDS_PER_SUPERBLOCK = 101;
  localparam int WORDS_PER_BLOCK = 25;
  localparam int CHARS_PER_LINE = 7200;
  localparam int CYCLES_PER_LINE = 4400;
  localparam int LINK_FRAME_LINES = 1125;

  localparam logic [15:0] GAP = 16'hC3C3;
  localparam logic [15:0] LS = 16'h96A5;
  localparam logic [15:0] FS = 16'h69B4;
  localparam logic [15:0] PK = 16'hA55A;

  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;

  // Register reset values, PID0 first
  localparam logic [7:0] RESET_CONFIG [9] = '{8'hCE, 8'hCA, 8'h00, 8'h01, 8'h50, 8'h01, 8'h0A, 8'h0B, 8'h03};
  localparam int R_PID3 = 3;
  localparam int R_STATUS_DID = 4;
  localparam int R_STATUS_SDID = 5;
  localparam int R_PID_LINE = 6;
  localparam int R_STATUS_LINE = 7;
  localparam int R_CONTROL = 8;

  // GALOIS FIELD
  int gf_exp [512];
  int gf_log [256];
  int gf_half_root [256];
  int rs_generator [5];

  // SCRAMBLER AND CRC TABLES
  logic [15:0] keystream [4][400];
  logic [17:0] crc_table [1024];
  logic [17:0] blank_crc [16];

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_div(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic logic [17:0] crc_step(logic [17:0] c, logic [9:0] word);
    return (c >> 10) ^ crc_table[(c[9:0] ^ word)];
  endfunction

  function automatic logic [9:0] blank_value(int stream);
    return (stream % 4 < 2) ? BLANK_Y : BLANK_C;
  endfunction

  function automatic void init_tables();
    int x;
    logic [15:0] s;
    logic b;
    logic [17:0] c;
    logic f;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_log[x] = i;
      x = x << 1;
      if ((x & 'h100) != 0)
        x = x ^ 'h11D;
    end
    for (int i = 255; i < 512; i++)
      gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
    for (int i = 0; i < 256; i++)
      gf_half_root[i] = -1;
    for (int z = 0; z < 256; z++)
      if (gf_half_root[gf_mul(z, z) ^ z] < 0)
        gf_half_root[gf_mul(z, z) ^ z] = z;

    // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), highest power first
    rs_generator = '{1, 0, 0, 0, 0};
    for (int j = 0; j < 4; j++) begin
      int product [5];
      product = rs_generator;
      for (int i = 0; i <= j; i++)
        product[i + 1] = product[i + 1] ^ gf_mul(rs_generator[i], gf_exp[j]);
      rs_generator = product;
    end

    for (int lane = 0; lane < 4; lane++) begin
      s = 16'hFFFF - 16'(lane);
      for (int k = 0; k < 400; k++) begin
        logic [15:0] value;
        value = '0;
        for (int i = 0; i < 16; i++) begin
          b = s[15] ^ s[4] ^ s[3] ^ s[2];
          s = {s[14:0], b};
          value[i] = b;
        end
        keystream[lane][k] = value;
      end
    end

    for (int i = 0; i < 1024; i++) begin
      c = 18'(i);
      for (int k = 0; k < 10; k++) begin
        f = c[0];
        c = c >> 1;
        if (f)
          c = c ^ 18'h23000;
      end
      crc_table[i] = c;
    end
    for (int st = 0; st < 16; st++) begin
      c = '0;
      for (int w = 0; w < 960; w++)
        c = crc_step(c, blank_value(st));
      blank_crc[st] = c;
    end
  endfunction

  // REED-SOLOMON
  function automatic void rs_encode(input int message [196], output int check [4]);
    int remainder [4];
    int feedback;
    remainder = '{0, 0, 0, 0};
    for (int k = 0; k < 196; k++) begin
      feedback = message[k] ^ remainder[0];
      remainder = '{remainder[1], remainder[2], remainder[3], 0};
      if (feedback != 0)
        for (int i = 0; i < 4; i++)
          remainder[i] = remainder[i] ^ gf_mul(feedback, rs_generator[i + 1]);
    end
    check = remainder;
  endfunction

  // Check byte magnitudes, B[196] to B[199] at locators alpha^3 to alpha^0, whose syndromes are s
  function automatic void check_byte_pattern(input int s [4], output int magnitude [4]);
    int a [4][5];
    int row [5];
    int pivot;
    int scale;
    for (int j = 0; j < 4; j++) begin
      for (int t = 0; t < 4; t++)
        a[j][t] = gf_exp[((3 - t) * j) % 255];
      a[j][4] = s[j];
    end
    for (int col = 0; col < 4; col++) begin
      pivot = col;
      while (a[pivot][col] == 0)
        pivot++;
      row = a[pivot];
      a[pivot] = a[col];
      a[col] = row;
      scale = a[col][col];
      for (int k = 0; k < 5; k++)
        a[col][k] = gf_div(a[col][k], scale);
      for (int j = 0; j < 4; j++)
        if (j != col && a[j][col] != 0) begin
          scale = a[j][col];
          for (int k = 0; k < 5; k++)
            a[j][k] = a[j][k] ^ gf_mul(scale, a[col][k]);
        end
    end
    for (int t = 0; t < 4; t++)
      magnitude[t] = a[t][4];
  endfunction

  // X1 = L1 z of the two-error decoder for locators a and b, with z the root whose bit 0 is zero
  function automatic int first_root(int a, int b);
    int l1;
    l1 = a ^ b;
    return gf_mul(l1, gf_half_root[gf_div(gf_mul(a, b), gf_mul(l1, l1))]);
  endfunction

  function automatic int locator_index(int x);
    if (x == 0 || gf_log[x] >= 200)
      return -1;
    return 199 - gf_log[x];
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int rs_decode(input int block [200], output int index [2], output int magnitude [2]);
    int s [4];
    int d, x, l1, l2, c, z, x1, x2, y1, y2, i1, i2;
    index = '{-1, -1};
    magnitude = '{0, 0};
    for (int j = 0; j < 4; j++) begin
      s[j] = 0;
      for (int k = 0; k < 200; k++)
        s[j] = gf_mul(s[j], gf_exp[j]) ^ block[k];
    end
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0)
      return 0;
    d = gf_mul(s[1], s[1]) ^ gf_mul(s[0], s[2]);
    if (d == 0) begin
      if (s[0] == 0 || s[1] == 0)
        return 2;
      x = gf_div(s[1], s[0]);
      if (s[3] != gf_mul(s[2], x))
        return 2;
      i1 = locator_index(x);
      if (i1 < 0)
        return 2;
      index[0] = i1;
      magnitude[0] = s[0];
      return 1;
    end
    l1 = gf_div(gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]), d);
    l2 = gf_div(gf_mul(s[1], s[3]) ^ gf_mul(s[2], s[2]), d);
    if (l1 == 0)
      return 2;
    c = gf_div(l2, gf_mul(l1, l1));
    z = gf_half_root[c];
    if (z < 0)
      return 2;
    x1 = gf_mul(l1, z);
    x2 = gf_mul(l1, z ^ 1);
    y1 = gf_div(s[1] ^ gf_mul(s[0], x2), l1);
    y2 = s[0] ^ y1;
    if (y1 == 0 || y2 == 0)
      return 2;
    i1 = locator_index(x1);
    i2 = locator_index(x2);
    if (i1 < 0 || i2 < 0)
      return 2;
    if (i1 < i2) begin
      index = '{i1, i2};
      magnitude = '{y1, y2};
    end else begin
      index = '{i2, i1};
      magnitude = '{y2, y1};
    end
    return 1;
  endfunction

  // LANE WORDS
  function automatic logic [71:0] marker_word(int seq);
    return {2'b10, 8'h9B, 8'(seq), 2'b10, 16'h72C9, 2'b10, 16'h1D2E, 2'b10, 16'hE8B4};
  endfunction

  // One RS block of one lane: 100 payloads before scrambling (checks included) and
  // headers -> 25 lane words, for block position 0 to 3 of the super-block.
  function automatic void block_words(input int lane, input int position, input logic [15:0] payload [100],
                                      input logic [1:0] header [100], output logic [71:0] words [25]);
    for (int k = 0; k < 25; k++) begin
      words[k] = '0;
      for (int c = 0; c < 4; c++) begin
        int n;
        n = 4 * k + c;
        words[k][18 * c +: 18] = {header[n], payload[n] ^ keystream[lane][100 * position + n]};
      end
    end
  endfunction

  // PICTURE
  // gen_cases.py computes the same samples; keep the two in step.
  function automatic logic [9:0] sample_value(int kind, int frame, int component, int row, int column);
    int unsigned h;
    if (kind == 1 && component != 0) begin
      if (component == 1)
        return (row < 1) ? 10'h100 : 10'h300;
      return (row < 1) ? 10'h2C0 : 10'h140;
    end
    h = (column * 32'h9E37 + row * 32'h7F4B + frame * 32'h3C6E + component * 32'h1B35) & 32'hFFFF;
    h = h ^ (h >> 7);
    h = (h * 32'h2545) & 32'hFFFF;
    h = h ^ (h >> 9);
    return 10'(4 + ((h * 1016) >> 16));
  endfunction

  // Pixel pair m of 8K line y: even Y, odd Y, then Cb on even lines or Cr on odd lines
  function automatic logic [29:0] pair_value(int kind, int frame, int y, int m);
    logic [9:0] chroma;
    chroma = sample_value(kind, frame, (y % 2 == 0) ? 1 : 2, y / 2, m);
    return {chroma, sample_value(kind, frame, 0, y, 2 * m + 1), sample_value(kind, frame, 0, y, 2 * m)};
  endfunction

  function automatic logic [15:0] video_char(int kind, int frame, int y, int c);
    int m0;
    int offset;
    logic [59:0] bits;
    m0 = (16 * c) / 30;
    offset = 16 * c - 30 * m0;
    bits[29:0] = pair_value(kind, frame, y, m0);
    bits[59:30] = (m0 + 1 < 3840) ? pair_value(kind, frame, y, m0 + 1) : '0;
    return bits[offset +: 16];
  endfunction

  // LINK FORMAT
  function automatic logic [9:0] xyz_word(int line_number, bit h);
    bit v;
    v = !(line_number >= 42 && line_number <= 1121);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  function automatic logic [9:0] parity_word(logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  function automatic bit is_control_code(logic [15:0] payload);
    return payload == GAP || payload == LS || payload == FS || payload == PK;
  endfunction

endpackage
