`timescale 1ns/1ps

module scan_enable_tb;

  localparam real SHIFT_FROM = 20000.0;   // in the active part of link line 42 of frame 1 (workload)
  localparam int SHIFT_CYCLES = 540;

  bowral_fsc_tb bench ();

  bit shifting = 0;

  // SRAM PINS
  // Per macro: enabled edges in functional operation, clock edges and enabled edges in shift, for each port
  int functional [18][2];
  int shift_edges [18][2];
  int shift_enabled [18][2];
  string macro_name [18];

  // Each enable is sampled at the falling edge of its clock, where it has settled for the next rising edge
  task automatic sample(int macro, int port, logic enable);
    if (!shifting) begin
      if (enable === 1'b1)
        functional[macro][port]++;
    end else begin
      shift_edges[macro][port]++;
      if (enable !== 1'b0)
        shift_enabled[macro][port]++;
    end
  endtask

  wire [3:0] lane_wclk = {bench.dut.u_lane3.u_buffer.u_regfile.wclk, bench.dut.u_lane2.u_buffer.u_regfile.wclk,
                          bench.dut.u_lane1.u_buffer.u_regfile.wclk, bench.dut.u_lane0.u_buffer.u_regfile.wclk};
  wire [3:0] lane_wen = {bench.dut.u_lane3.u_buffer.u_regfile.wen_in, bench.dut.u_lane2.u_buffer.u_regfile.wen_in,
                         bench.dut.u_lane1.u_buffer.u_regfile.wen_in, bench.dut.u_lane0.u_buffer.u_regfile.wen_in};
  wire [3:0] lane_rclk = {bench.dut.u_lane3.u_buffer.u_regfile.rclk, bench.dut.u_lane2.u_buffer.u_regfile.rclk,
                          bench.dut.u_lane1.u_buffer.u_regfile.rclk, bench.dut.u_lane0.u_buffer.u_regfile.rclk};
  wire [3:0] lane_ren = {bench.dut.u_lane3.u_buffer.u_regfile.ren_in, bench.dut.u_lane2.u_buffer.u_regfile.ren_in,
                         bench.dut.u_lane1.u_buffer.u_regfile.ren_in, bench.dut.u_lane0.u_buffer.u_regfile.ren_in};

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(negedge lane_wclk[n]) sample(n, 0, lane_wen[n]);
    always @(negedge lane_rclk[n]) sample(n, 1, lane_ren[n]);
  end

  // The line store macros have one clock, so port 1 stays unused
  for (genvar b = 0; b < 10; b++) begin : g_bank
    always @(negedge bench.dut.u_store.u_line_store.g_bank[b].u_bank.u_ram.u_macro.clk)
      sample(4 + b, 0, bench.dut.u_store.u_line_store.g_bank[b].u_bank.u_ram.u_macro.ce_in);
  end

  for (genvar l = 0; l < 4; l++) begin : g_link
    always @(negedge bench.dut.u_store.g_link[l].u_fifo.u_ram.u_macro.wclk)
      sample(14 + l, 0, bench.dut.u_store.g_link[l].u_fifo.u_ram.u_macro.wen_in);
    always @(negedge bench.dut.u_store.g_link[l].u_fifo.u_ram.u_macro.rclk)
      sample(14 + l, 1, bench.dut.u_store.g_link[l].u_fifo.u_ram.u_macro.ren_in);
  end

  // SHIFT
  // The functional clocks run on at the pins, where test_mode leaves them unused; frl_data is held low and the
  // chains take a pseudo-random pattern, as on the tester.
  initial begin : shift
    logic [83:0] pattern;
    for (int n = 0; n < 4; n++)
      macro_name[n] = $sformatf("lane %0d skew RAM", n);
    for (int b = 0; b < 10; b++)
      macro_name[4 + b] = $sformatf("line store bank %0d", b);
    for (int l = 0; l < 4; l++)
      macro_name[14 + l] = $sformatf("link FIFO %0d", l);
    pattern = 84'h9E3_7791_B97F_4A7C_15F3;

    #(SHIFT_FROM);
    @(negedge bench.scan_clk);
    force bench.frl_data_0 = '0;
    force bench.frl_data_1 = '0;
    force bench.frl_data_2 = '0;
    force bench.frl_data_3 = '0;
    // The sink stops, since the links carry no raster in shift
    bench.selftest_mode = 1;
    bench.test_mode = 1'b1;
    bench.scan_en = 1'b1;
    $display("SCAN test_mode and scan_en at 1 from %0.1f ns, %0d scan_clk cycles", $realtime, SHIFT_CYCLES);

    // Counting starts after the clock muxes have switched
    #2.5;
    shifting = 1;
    repeat (SHIFT_CYCLES) begin
      @(posedge bench.scan_clk);
      #1.0;
      bench.scan_in = pattern;
      pattern = {pattern[82:0], pattern[83] ^ pattern[76] ^ pattern[63] ^ pattern[51]};
    end
    @(negedge bench.scan_clk);
    #2.5;
    shifting = 0;
    verdict();
  end

  // END CHECKS
  task automatic verdict();
    for (int m = 0; m < 18; m++) begin
      int ports;
      ports = (m >= 4 && m < 14) ? 1 : 2;
      for (int p = 0; p < ports; p++) begin
        string pin;
        pin = (ports == 1) ? "ce_in" : (p == 0) ? "wen_in" : "ren_in";
        $display("SCAN %s %s: %0d enabled edges in functional operation; in shift %0d clock edges, %0d enabled",
                 macro_name[m], pin, functional[m][p], shift_edges[m][p], shift_enabled[m][p]);
        if (functional[m][p] == 0)
          bench.fail($sformatf("%s %s: never enabled before the shift", macro_name[m], pin));
        if (shift_edges[m][p] < SHIFT_CYCLES)
          bench.fail($sformatf("%s %s: %0d clock edges in %0d scan_clk cycles", macro_name[m], pin,
                               shift_edges[m][p], SHIFT_CYCLES));
        if (shift_enabled[m][p] != 0)
          bench.fail($sformatf("%s %s: enabled at %0d of %0d clock edges with test_mode at 1", macro_name[m], pin,
                               shift_enabled[m][p], shift_edges[m][p]));
      end
    end
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", bench.errors);
    $finish;
  endtask

endmodule
