`timescale 1ns / 10ps

module flop_check_tb;

  reg clk = 1'b0;
  reg d = 1'b0;
  reg se = 1'b0;
  reg si = 1'b0;
  wire [3:0] kit_scan, model_scan;
  wire [2:0] kit_plain, model_plain;
  integer errors = 0;
  integer cycle;
  integer seed = 1;

  SDFHx1_ASAP7_75t_R     kit_scan_1   (.QN(kit_scan[0]),   .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R     kit_scan_2   (.QN(kit_scan[1]),   .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R     kit_scan_3   (.QN(kit_scan[2]),   .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R     kit_scan_4   (.QN(kit_scan[3]),   .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_MODEL model_scan_1 (.QN(model_scan[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_MODEL model_scan_2 (.QN(model_scan[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_MODEL model_scan_3 (.QN(model_scan[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_MODEL model_scan_4 (.QN(model_scan[3]), .D(d), .SE(se), .SI(si), .CLK(clk));

  DFFHQNx1_ASAP7_75t_R     kit_plain_1   (.QN(kit_plain[0]),   .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R     kit_plain_2   (.QN(kit_plain[1]),   .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R     kit_plain_3   (.QN(kit_plain[2]),   .D(d), .CLK(clk));
  DFFHQNx1_ASAP7_75t_MODEL model_plain_1 (.QN(model_plain[0]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_MODEL model_plain_2 (.QN(model_plain[1]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_MODEL model_plain_3 (.QN(model_plain[2]), .D(d), .CLK(clk));

  // Every one of the eight input combinations comes up many times in 400 random cycles.
  initial begin
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      {d, se, si} = $random(seed);
      #2 clk = 1'b1;
      #1;
      if (kit_scan !== model_scan || kit_plain !== model_plain
          || model_scan !== {4{~(se ? si : d)}} || model_plain !== {3{~d}}) begin
        $display("FAIL cycle %0d: D %b SE %b SI %b, SDFH kit %b model %b, DFFHQN kit %b model %b",
                 cycle, d, se, si, kit_scan, model_scan, kit_plain, model_plain);
        errors = errors + 1;
      end
      #2 clk = 1'b0;
    end
    if (errors == 0) $display("FLOP CHECK PASS: SDFHx1-4 and DFFHQNx1-3 agree with the kit over 400 cycles");
    else $display("FLOP CHECK FAIL: %0d cycles differ", errors);
    $finish;
  end

endmodule
