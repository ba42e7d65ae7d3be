`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real LANE_PERIOD = 6.0;
  localparam real SDI_PERIOD  = 3.367;
  localparam real SCAN_PERIOD = 10.0;
  localparam real LANE_RESET  = 21.0;
  localparam real CORE_RESET  = 21.0;
  localparam real SDI_RESET   = 13.0;
  localparam int  LANE_WORDS  = 4040;       // 40 super-blocks a lane
  localparam int  SHOWN       = 20;         // unknown outputs printed

  // A release passes the two flops of its own domain and then the two on the far side of each crossing,
  // so the slowest clock (lane) needs four cycles, and one more covers the phase of the release.
  localparam real SETTLE = 5 * LANE_PERIOD;

  // SETTINGS
  real   run_time;
  string idle;
  string skip;
  string qualifiers;
  bit    qualifiers_always;
  real   check_from;
  bit    checking = 1'b0;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_time)) run_time = 10000.0;
    if (!$value$plusargs("idle=%s", idle)) idle = "gap";
    if (!$value$plusargs("skip_reset=%s", skip)) skip = "none";
    if (!$value$plusargs("qualifiers=%s", qualifiers)) qualifiers = "always";
    if (qualifiers != "always" && qualifiers != "valid") $fatal(1, "qualifiers must be always or valid, not %s", qualifiers);
    qualifiers_always = qualifiers == "always";
    if (idle != "gap" && idle != "zero") $fatal(1, "idle must be gap or zero, not %s", idle);
    if (skip != "none" && skip != "lane" && skip != "core" && skip != "sdi")
      $fatal(1, "skip_reset must be none, lane, core or sdi, not %s", skip);
  end

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       sdi_clk  = 1'b0;
  logic       scan_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  initial begin : core_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + CORE_PERIOD / 2.0;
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

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Lane clocks at the bench's usual phases, so that no two lanes share an edge.
  real lane_phase [4] = '{0.0, 1.45, 2.95, 4.4};

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      #(lane_phase[n]);
      forever #(LANE_PERIOD / 2.0) lane_clk[n] = ~lane_clk[n];
    end
  end

  // RESETS
  // All resets are low from time 0 and each is released after its minimum; a skipped reset is never asserted.
  logic [3:0] lane_rst_n = '0;
  logic       core_rst_n = 1'b0;
  logic       sdi_rst_n  = 1'b0;
  real        last_release;

  initial begin
    #0;
    if (skip == "lane") lane_rst_n = '1;
    if (skip == "core") core_rst_n = 1'b1;
    if (skip == "sdi") sdi_rst_n = 1'b1;
  end

  initial begin
    #(SDI_RESET) sdi_rst_n = 1'b1;
  end

  initial begin
    #(LANE_RESET) lane_rst_n = '1;
  end

  // The partition's core reset comes synchronized from the top, so it leaves reset just after a core edge.
  initial begin
`ifdef PARTITION
    #(CORE_RESET);
    @(posedge core_clk);
    #(0.1);
`else
    #(CORE_RESET);
`endif
    core_rst_n = 1'b1;
    last_release = $realtime;
    check_from = last_release + SETTLE;
    $display("resets released by %0.3f ns, outputs checked from %0.3f ns to %0.1f ns", last_release,
             check_from, run_time);
    #(check_from - $realtime);
    checking = 1'b1;
  end

  // LANE STREAMS
  // The idle lane is super-blocks of GAP characters, scrambled and RS coded (idle=gap), or all-zero words
  // whose four characters have invalid headers and never make a marker (idle=zero).
  logic [71:0] lane_stream [4 * LANE_WORDS];
  logic [71:0] frl_data [4];
  bit          stream_exhausted = 1'b0;

  initial begin
    string path;
    if (idle == "gap") begin
      if (!$value$plusargs("lanes=%s", path)) $fatal(1, "no +lanes=FILE for idle=gap");
      $readmemh(path, lane_stream);
      if ($isunknown(lane_stream[4 * LANE_WORDS - 1])) $fatal(1, "%s holds fewer than %0d words", path, 4 * LANE_WORDS);
    end else begin
      for (int i = 0; i < 4 * LANE_WORDS; i++) lane_stream[i] = '0;
    end
  end

  // Words change 1 ns after the rising edge, inside the 0.2 to 2.4 ns of the interface.
  for (genvar n = 0; n < 4; n++) begin : g_lane_source
    initial begin
      frl_data[n] = '0;
      for (int i = 0; ; i++) begin
        @(posedge lane_clk[n]);
        #(1.0);
        if (i == LANE_WORDS) stream_exhausted = 1'b1;
        frl_data[n] = lane_stream[n * LANE_WORDS + i % LANE_WORDS];
      end
    end
  end

  // DEVICE
`ifdef PARTITION
  logic        rd_req = 1'b0;
  wire         rd_ready, rd_valid, rd_marker, lane_up;
  wire  [63:0] rd_data;
  wire  [3:0]  rd_ctrl, rd_mark;
  wire  [15:0] st_code_err;
  wire  [7:0]  st_corrected, st_uncorr, st_peak;
  wire  [5:0]  st_overflow;
  wire  [11:0] scan_out;

  frl_lane dut (
    .lane_clk     (lane_clk[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .frl_data     (frl_data[0]),
    .lane_id      (2'd0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rd_req       (rd_req),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ctrl      (rd_ctrl),
    .rd_mark      (rd_mark),
    .rd_marker    (rd_marker),
    .lane_up      (lane_up),
    .st_clear     (1'b0),
    .st_code_err  (st_code_err),
    .st_corrected (st_corrected),
    .st_uncorr    (st_uncorr),
    .st_overflow  (st_overflow),
    .st_peak      (st_peak),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // A reader that asks for a word in every core cycle once the core side is out of reset.
  always @(posedge core_clk) rd_req <= #(0.1) core_rst_n;

  localparam string LEVEL = "frl_lane";
  localparam int    LANES = 1;
  wire [3:0]  lane_locked = {3'd0, lane_up};
  wire [3:0]  words_valid = {3'd0, rd_valid};
`else
  wire [39:0] sdi_data [4];
  wire [83:0] scan_out;

  bowral_fsc dut (
    .frl_data_0   (frl_data[0]),
    .frl_data_1   (frl_data[1]),
    .frl_data_2   (frl_data[2]),
    .frl_data_3   (frl_data[3]),
    .lane_clk_0   (lane_clk[0]),
    .lane_clk_1   (lane_clk[1]),
    .lane_clk_2   (lane_clk[2]),
    .lane_clk_3   (lane_clk[3]),
    .lane_rst_n_0 (lane_rst_n[0]),
    .lane_rst_n_1 (lane_rst_n[1]),
    .lane_rst_n_2 (lane_rst_n[2]),
    .lane_rst_n_3 (lane_rst_n[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sdi_clk      (sdi_clk),
    .sdi_rst_n    (sdi_rst_n),
    .sdi_data_0   (sdi_data[0]),
    .sdi_data_1   (sdi_data[1]),
    .sdi_data_2   (sdi_data[2]),
    .sdi_data_3   (sdi_data[3]),
    .scan_clk     (scan_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (84'd0),
    .scan_out     (scan_out)
  );

  // Internal views for the run summary only; the check itself looks at the pins.
  localparam string LEVEL = "bowral_fsc";
  localparam int    LANES = 4;
  wire [3:0] lane_locked = dut.lane_up;
  wire [3:0] words_valid = dut.rd_valid;
`endif

  // OBSERVED OUTPUTS
  // INJECT_X makes one observed bit unknown for 200 ns from 5 us on, to show that the check catches it;
  // the partition reads a block of words about every 150 ns, so the window always holds valid words.
  logic inject = 1'b0;

`ifdef INJECT_X
  initial begin
    #(5000.0) inject = 1'b1;
    #(200.0) inject = 1'b0;
  end
`endif

`ifdef PARTITION
  localparam int GROUPS = 13;
  wire [63:0] seen_rd_data = inject ? {rd_data[63:4], 1'bx, rd_data[2:0]} : rd_data;

  // rd_data counts only with rd_valid; with +qualifiers=valid so do rd_ctrl, rd_mark and rd_marker.
  wire word_valid = rd_valid === 1'b1;
  wire qualifiers_checked = qualifiers_always || word_valid;
`else
  localparam int GROUPS = 5;
  wire [39:0] seen_sdi_data_2 = inject ? {sdi_data[2][39:8], 1'bx, sdi_data[2][6:0]} : sdi_data[2];
`endif

  // CHECK
  // Every edge of every clock, a picosecond after it so that the edge's register updates are in.
  int    checks = 0;
  int    failures = 0;
  real   known_from [GROUPS];
  string names [GROUPS];

  initial for (int g = 0; g < GROUPS; g++) known_from[g] = -1.0;

  task automatic check_group(int g, string name, logic [255:0] value, string clock_name);
    names[g] = name;
    if ($isunknown(value)) begin
      known_from[g] = -1.0;
      if (checking) begin
        failures++;
        if (failures <= SHOWN) $display("FAIL %0.3f ns, %s edge: %s unknown, %h", $realtime, clock_name, name, value);
      end
    end else if (known_from[g] < 0.0) begin
      known_from[g] = $realtime;
    end
  endtask

  task automatic check_outputs(string clock_name);
`ifdef PARTITION
    check_group(0, "rd_ready", rd_ready, clock_name);
    check_group(1, "rd_valid", rd_valid, clock_name);
    check_group(2, "lane_up", lane_up, clock_name);
    check_group(3, qualifiers_always ? "rd_ctrl" : "rd_ctrl while rd_valid", qualifiers_checked ? rd_ctrl : 4'd0,
                clock_name);
    check_group(4, qualifiers_always ? "rd_mark" : "rd_mark while rd_valid", qualifiers_checked ? rd_mark : 4'd0,
                clock_name);
    check_group(5, qualifiers_always ? "rd_marker" : "rd_marker while rd_valid",
                qualifiers_checked ? rd_marker : 1'b0, clock_name);
    check_group(6, "st_code_err", st_code_err, clock_name);
    check_group(7, "st_corrected", st_corrected, clock_name);
    check_group(8, "st_uncorr", st_uncorr, clock_name);
    check_group(9, "st_overflow", st_overflow, clock_name);
    check_group(10, "st_peak", st_peak, clock_name);
    check_group(11, "scan_out", scan_out, clock_name);
    check_group(12, "rd_data while rd_valid", word_valid ? seen_rd_data : 64'd0, clock_name);
`else
    check_group(0, "sdi_data_0", sdi_data[0], clock_name);
    check_group(1, "sdi_data_1", sdi_data[1], clock_name);
    check_group(2, "sdi_data_2", seen_sdi_data_2, clock_name);
    check_group(3, "sdi_data_3", sdi_data[3], clock_name);
    check_group(4, "scan_out", scan_out, clock_name);
`endif
    if (checking) checks++;
  endtask

  always @(core_clk) #(0.001) check_outputs("core_clk");
  always @(sdi_clk) #(0.001) check_outputs("sdi_clk");
  always @(scan_clk) #(0.001) check_outputs("scan_clk");
  always @(lane_clk[0]) #(0.001) check_outputs("lane_clk_0");
  always @(lane_clk[1]) #(0.001) check_outputs("lane_clk_1");
  always @(lane_clk[2]) #(0.001) check_outputs("lane_clk_2");
  always @(lane_clk[3]) #(0.001) check_outputs("lane_clk_3");

  // ACTIVITY
  real locked_at = -1.0;
  int  valid_cycles = 0;
  int  merged_cycles = 0;

  always @(posedge core_clk) begin
    if (locked_at < 0.0 && &lane_locked[LANES-1:0] === 1'b1) locked_at = $realtime;
    if (checking) valid_cycles += $countones(words_valid);
`ifndef PARTITION
    if (checking && dut.u_front.u_merge.state == dut.u_front.u_merge.MERGE) merged_cycles++;
`endif
  end

  // SUMMARY
  initial begin
    bit pass;
    #(run_time);
    for (int g = 0; g < GROUPS; g++) begin
      if (known_from[g] < 0.0) $display("%s: unknown at the end", names[g]);
      else $display("%s: known from %0.3f ns on", names[g], known_from[g]);
    end
    $display("%0d edges checked, %0d unknown outputs; lanes locked at %0.1f ns, %0d words read", checks,
             failures, locked_at, valid_cycles);
`ifndef PARTITION
    $display("lane_merge in MERGE for %0d core cycles", merged_cycles);
`endif

    pass = failures == 0 && checks > 0;
    if (stream_exhausted) begin
      $display("FAIL lane streams ran out before the end of the run");
      pass = 1'b0;
    end
    if (idle == "gap" && (locked_at < 0.0 || valid_cycles == 0 || (LANES == 4 && merged_cycles == 0))) begin
      $display("FAIL the idle stream never brought the lanes up and merged");
      pass = 1'b0;
    end
    if (idle == "zero" && locked_at >= 0.0) begin
      $display("FAIL a lane locked on all-zero words");
      pass = 1'b0;
    end
    if (pass) $display("RESET X PASS: %s, idle %s, %0d edges", LEVEL, idle, checks);
    else $fatal(1, "RESET X FAIL: %s, idle %s, reset skipped: %s", LEVEL, idle, skip);
    $finish;
  end

endmodule
