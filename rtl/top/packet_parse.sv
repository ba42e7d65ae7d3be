// Follows the FS, LS and PK grammar of the gap-free stream, two characters a cycle.
module packet_parse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  in_valid,     // thermometer, the older character in slot 0
  input  logic [31:0] in_data,
  input  logic [1:0]  in_ctrl,
  input  logic [1:0]  in_mark,
  output logic [1:0]  video_valid,  // thermometer
  output logic [31:0] video_data,
  output logic        video_first,  // slot 0 is the first character of a line
  output logic [12:0] video_line,   // line of slot 0, valid with video_first
  output logic        line_short,
  output logic        frame_early,
  output logic [1:0]  cfg_write,
  output logic [31:0] cfg_data,     // address [15:8] and value [7:0] of each character
  output logic        cfg_commit,
  output logic        cfg_discard,
  output logic        cfg_load,
  output logic [1:0]  ev_pkt_drop,  // events this cycle, 0 to 2
  output logic [1:0]  ev_stray
);

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    HEADER,
    PAYLOAD
  } parse_mode_t;

  typedef struct packed {
    parse_mode_t mode;
    logic        last;              // one character left in the line or packet
    logic        second;            // two characters left
    logic        vendor;            // configuration packet of legal length
    logic        bad;               // packet to be dropped at its end
    logic        first;             // next payload character is payload 0
  } parse_context_t;

  typedef struct packed {
    logic video;
    logic stray;
    logic cut;
    logic frame;
    logic line;
    logic drop;
    logic commit;
    logic write;
    logic reload;
    logic count;
  } parse_result_t;

  localparam logic [15:0] CODE_LS     = 16'h96A5;
  localparam logic [15:0] CODE_FS     = 16'h69B4;
  localparam logic [15:0] CODE_PK     = 16'hA55A;
  localparam logic [15:0] VENDOR_ID   = 16'hB0F5;
  localparam logic [7:0]  VENDOR_TYPE = 8'h81;
  localparam logic [12:0] LINE_CHARS  = 13'd7200;
  localparam logic [12:0] LAST_LINE   = 13'd4319;
  localparam logic [12:0] PAST_FRAME  = 13'd4320;

  // PARSE STATE
  parse_mode_t mode;
  logic        vendor;
  logic        bad;
  logic        first;
  logic [12:0] remaining;           // characters left in the line or packet
  logic        frame_known;
  logic [12:0] line_count;          // PAST_FRAME once the frame has run over
  logic        line_written;
  logic        line_fresh;          // no video character of the line seen yet

  parse_context_t context_now [3];
  parse_result_t  result [2];

  typedef struct packed {
    parse_context_t after;
    parse_result_t  result;
  } parse_step_t;

  function automatic parse_step_t parse_char(parse_context_t now, logic valid, logic ctrl, logic mark, logic [15:0] data);
    parse_context_t c;
    parse_result_t  r;
    c = now;
    r = '0;
    if (valid && ctrl) begin
      r.cut    = now.mode == LINE;
      r.drop   = now.mode == HEADER || now.mode == PAYLOAD;
      r.frame  = data == CODE_FS;
      r.line   = data == CODE_LS;
      r.reload = r.frame || r.line;
      c.vendor = 1'b0;
      c.bad    = 1'b0;
      c.first  = 1'b0;
      c.last   = 1'b0;
      c.second = 1'b0;
      if (r.reload) begin
        c.mode = LINE;
      end else if (data == CODE_PK) begin
        c.mode = HEADER;
      end else begin
        c.mode = IDLE;
      end
    end else if (valid) begin
      case (now.mode)
        IDLE: begin
          r.stray = 1'b1;
        end

        LINE: begin
          r.video  = 1'b1;
          r.count  = 1'b1;
          c.mode   = now.last ? IDLE : LINE;
          c.last   = now.second;
          c.second = 1'b0;
        end

        HEADER: begin
          r.drop   = data[7:0] == 8'd0 && (mark || data[15:8] == VENDOR_TYPE);
          r.reload = data[7:0] != 8'd0;
          c.mode   = data[7:0] == 8'd0 ? IDLE : PAYLOAD;
          c.vendor = data[15:8] == VENDOR_TYPE && data[7:0] <= 8'd8;
          c.bad    = mark || (data[15:8] == VENDOR_TYPE && data[7:0] > 8'd8);
          c.first  = 1'b1;
          c.last   = data[7:0] == 8'd1;
          c.second = data[7:0] == 8'd2;
        end

        default: begin
          c.bad    = now.bad || mark || (now.vendor && now.first && data != VENDOR_ID);
          r.count  = 1'b1;
          r.write  = now.vendor && !now.first;
          r.drop   = now.last && c.bad;
          r.commit = now.last && !c.bad && now.vendor;
          c.mode   = now.last ? IDLE : PAYLOAD;
          c.first  = 1'b0;
          c.last   = now.second;
          c.second = 1'b0;
        end
      endcase
    end
    return '{after: c, result: r};
  endfunction

  // CHARACTER STEPS
  parse_step_t step [2];

  always_comb begin
    context_now[0] = '{mode: mode, last: remaining == 13'd1, second: remaining == 13'd2, vendor: vendor, bad: bad, first: first};
    for (int j = 0; j < 2; j++) begin
      step[j]            = parse_char(context_now[j], in_valid[j], in_ctrl[j], in_mark[j], in_data[16*j +: 16]);
      result[j]          = step[j].result;
      context_now[j + 1] = step[j].after;
    end
  end

  // LINE NUMBERS
  logic [12:0] line_plus1;
  logic [12:0] line_plus2;
  logic        known_after0;
  logic [12:0] line_after0;
  logic [12:0] line_after1;
  logic        written_after0;
  logic        written_after1;
  logic        fresh_after0;
  logic        fresh_after1;
  logic        early0;
  logic        early1;
  logic        video0;
  logic        video1;
  logic [12:0] remaining_next;

  assign line_plus1 = line_count >= LAST_LINE ? PAST_FRAME : line_count + 13'd1;
  assign line_plus2 = line_count >= LAST_LINE - 13'd1 ? PAST_FRAME : line_count + 13'd2;

  assign known_after0   = frame_known || result[0].frame;
  assign line_after0    = result[0].frame ? 13'd0 : result[0].line ? line_plus1 : line_count;
  assign line_after1    = result[1].frame ? 13'd0
                        : !result[1].line ? line_after0
                        : result[0].frame ? 13'd1
                        : result[0].line ? line_plus2
                        : line_plus1;
  assign written_after0 = result[0].frame || (result[0].line ? frame_known && line_plus1 != PAST_FRAME : line_written);
  assign written_after1 = result[1].frame || (result[1].line ? known_after0 && line_after1 != PAST_FRAME : written_after0);
  assign fresh_after0   = result[0].frame || result[0].line || (line_fresh && !result[0].video);
  assign fresh_after1   = result[1].frame || result[1].line || (fresh_after0 && !result[1].video);
  assign early0         = !frame_known || line_count != LAST_LINE;
  assign early1         = !known_after0 || line_after0 != LAST_LINE;
  assign video0         = result[0].video && line_written;
  assign video1         = result[1].video && written_after0;

  // Header counts come from the character itself, line counts are fixed.
  always_comb begin
    logic [12:0] load0;
    logic [12:0] load1;
    load0 = result[0].line || result[0].frame ? LINE_CHARS : {5'd0, in_data[7:0]};
    load1 = result[1].line || result[1].frame ? LINE_CHARS : {5'd0, in_data[23:16]};
    if (result[1].reload) begin
      remaining_next = load1;
    end else if (result[0].reload) begin
      remaining_next = load0 - {12'd0, result[1].count};
    end else begin
      remaining_next = remaining - {12'd0, result[0].count} - {12'd0, result[1].count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mode         <= IDLE;
      vendor       <= 1'b0;
      bad          <= 1'b0;
      first        <= 1'b0;
      remaining    <= 13'd0;
      frame_known  <= 1'b0;
      line_count   <= 13'd0;
      line_written <= 1'b0;
      line_fresh   <= 1'b0;
      video_valid  <= 2'b00;
      video_first  <= 1'b0;
      line_short   <= 1'b0;
      frame_early  <= 1'b0;
      cfg_write    <= 2'b00;
      cfg_commit   <= 1'b0;
      cfg_discard  <= 1'b0;
      cfg_load     <= 1'b0;
      ev_stray     <= 2'd0;
      ev_pkt_drop  <= 2'd0;
    end else begin
      mode         <= context_now[2].mode;
      vendor       <= context_now[2].vendor;
      bad          <= context_now[2].bad;
      first        <= context_now[2].first;
      remaining    <= remaining_next;
      frame_known  <= known_after0 || result[1].frame;
      line_count   <= line_after1;
      line_written <= written_after1;
      line_fresh   <= fresh_after1;
      video_valid  <= {video0 && video1, video0 || video1};
      video_first  <= video0 ? line_fresh : video1 && fresh_after0;
      line_short   <= result[0].cut || result[1].cut;
      frame_early  <= (result[0].frame && early0) || (result[1].frame && early1);
      cfg_write    <= {result[1].write, result[0].write};
      cfg_commit   <= result[0].commit || result[1].commit;
      cfg_discard  <= result[0].drop || result[1].drop;
      cfg_load     <= result[0].frame || result[1].frame;
      ev_stray     <= 2'(result[0].stray) + 2'(result[1].stray);
      ev_pkt_drop  <= 2'(result[0].drop) + 2'(result[1].drop);
    end
  end

  // OUTPUT DATA
  always_ff @(posedge clk) begin
    video_data[15:0]  <= video0 ? in_data[15:0] : in_data[31:16];
    video_data[31:16] <= in_data[31:16];
    video_line        <= video0 ? line_count : line_after0;
    cfg_data          <= in_data;
  end

endmodule
