`timescale 1ns / 1ps

module scan_shift_tb;

  // scan_lengths.svh is written from scan_chains.txt and gives CHAINS and EXPECTED_LENGTH.
  `include "scan_lengths.svh"

  localparam int LONGEST = max_length();
  localparam int SEARCH  = LONGEST + 64;  // longest delay tried
  localparam int WINDOW  = 256;           // bits compared at each delay
  localparam int CYCLES  = SEARCH + WINDOW + 1;
  localparam real HALF_PERIOD = 5.0;      // scan_clk at 100 MHz

  function automatic int max_length();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (EXPECTED_LENGTH[k] > longest) longest = EXPECTED_LENGTH[k];
    end
    return longest;
  endfunction

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE
`ifdef TOP_LEVEL
  wire [39:0] sdi_data [4];

  bowral_fsc dut (
    .frl_data_0   (72'd0),
    .frl_data_1   (72'd0),
    .frl_data_2   (72'd0),
    .frl_data_3   (72'd0),
    .lane_clk_0   (1'b0),
    .lane_clk_1   (1'b0),
    .lane_clk_2   (1'b0),
    .lane_clk_3   (1'b0),
    .lane_rst_n_0 (1'b0),
    .lane_rst_n_1 (1'b0),
    .lane_rst_n_2 (1'b0),
    .lane_rst_n_3 (1'b0),
    .core_clk     (1'b0),
    .core_rst_n   (1'b0),
    .sdi_clk      (1'b0),
    .sdi_rst_n    (1'b0),
    .sdi_data_0   (sdi_data[0]),
    .sdi_data_1   (sdi_data[1]),
    .sdi_data_2   (sdi_data[2]),
    .sdi_data_3   (sdi_data[3]),
    .scan_clk     (scan_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire        rd_ready, rd_valid, rd_marker, lane_up;
  wire [63:0] rd_data;
  wire [3:0]  rd_ctrl, rd_mark;
  wire [15:0] st_code_err;
  wire [7:0]  st_corrected, st_uncorr, st_peak;
  wire [5:0]  st_overflow;

  // The top's clock muxes select scan_clk for both trees in test mode.
  frl_lane dut (
    .lane_clk     (scan_clk),
    .lane_rst_n   (1'b0),
    .frl_data     (72'd0),
    .lane_id      (2'd0),
    .core_clk     (scan_clk),
    .core_rst_n   (1'b0),
    .rd_req       (1'b0),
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
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // SRAM ENABLES
  // sram_enables.svh is written from the netlists and gives SRAMS, ENABLES, ENABLE_NAME and the wire
  // sram_enable, one bit per enable pin of every SRAM macro. A partition's pins come out of its library on a
  // port of the same name. Verilator has two states, so no enable can read X. The run starts every flop at a
  // random value in its place, and the enables are watched from the first edge with no cycle excused, since
  // test_mode alone must hold them at 0 whatever the flops hold.
  `include "sram_enables.svh"

  int    edges = 0;
  int    enabled_edges [ENABLES] = '{default: 0};
  int    first_cycle [ENABLES];
  string first_edge [ENABLES];

  // Each pin is read just before the edge, where it has settled for the macro's clock.
  task automatic watch_enables(int cycle, string clock_edge);
    for (int e = 0; e < ENABLES; e++) begin
      if (sram_enable[e] !== 1'b0) begin
        if (enabled_edges[e] == 0) begin
          first_cycle[e] = cycle;
          first_edge[e]  = clock_edge;
        end
        enabled_edges[e]++;
      end
    end
    edges++;
  endtask

  // PATTERNS
  // One Galois LFSR per chain, x^32 + x^22 + x^2 + x + 1, each from its own seed.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][CYCLES];
  bit          seen [CHAINS][CYCLES];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // SHIFT
  // Each bit is applied after the falling edge and scan_out is read a quarter period later, so the bit
  // applied in cycle s comes back in cycle s + n through a chain of n flops.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1 + 32'h9E37_79B9 * (k + 1);
    end

    for (int s = 0; s < CYCLES; s++) begin
      if (s > 0) watch_enables(s, "falling");
      scan_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = lfsr[k][0];
        sent[k][s] = lfsr[k][0];
        lfsr[k]    = lfsr_next(lfsr[k]);
      end
      #(HALF_PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][s] = scan_out[k];
      end
      #(HALF_PERIOD / 2);
      watch_enables(s, "rising");
      scan_clk = 1'b1;
      #(HALF_PERIOD);
    end

    check_shift();
    $finish;
  end

  // CHECK
  function automatic string plural(int count, string noun);
    if (count == 1) return $sformatf("1 %s", noun);
    return $sformatf("%0d %ss", count, noun);
  endfunction

  task automatic check_shift();
    int failures = 0;
    int flops = 0;
    int enable_failures = 0;

    for (int k = 0; k < CHAINS; k++) begin
      int length = -1;
      int parity = -1;
      int hits = 0;

      for (int d = 0; d <= SEARCH; d++) begin
        for (int p = 0; p < 2; p++) begin
          bit same = 1'b1;
          for (int t = d; t < d + WINDOW && same; t++) begin
            if (seen[k][t] != (sent[k][t - d] ^ p[0])) same = 1'b0;
          end
          if (same) begin
            hits++;
            length = d;
            parity = p;
          end
        end
      end

      if (hits == 0) begin
        $display("FAIL chain %0d: scan_out never returns its pattern within %0d cycles (expected %0d flops)",
                 k, SEARCH, EXPECTED_LENGTH[k]);
        failures++;
      end else if (hits > 1) begin
        $display("FAIL chain %0d: pattern hits at %0d delays", k, hits);
        failures++;
      end else if (length != EXPECTED_LENGTH[k]) begin
        $display("FAIL chain %0d: measured %0d flops, scan_chains.txt gives %0d", k, length, EXPECTED_LENGTH[k]);
        failures++;
      end else if (parity != length % 2) begin
        $display("FAIL chain %0d: %0d flops but the output is%s inverted", k, length, parity ? "" : " not");
        failures++;
      end else if (parity) begin
        $display("chain %0d: %0d flops, inverted", k, length);
      end else begin
        $display("chain %0d: %0d flops, true", k, length);
      end
      flops += length > 0 ? length : 0;
    end

    for (int e = 0; e < ENABLES; e++) begin
      if (enabled_edges[e] > 0) begin
        $display("FAIL SRAM enable %s: not 0 at %0d of %0d scan_clk edges, first at the %s edge of cycle %0d",
                 ENABLE_NAME[e], enabled_edges[e], edges, first_edge[e], first_cycle[e]);
        enable_failures++;
      end
    end

    if (failures > 0 || enable_failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d SRAM enable pins", failures, CHAINS,
               enable_failures, ENABLES);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles shifted, %s of %s at 0 on all %0d scan_clk edges",
             CHAINS, flops, CYCLES, plural(ENABLES, "enable pin"), plural(SRAMS, "SRAM macro"), edges);
  endtask

endmodule
