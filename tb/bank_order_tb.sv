`timescale 1ns/1ps

module bank_order_tb;

  localparam int BANKS = 10;

  bowral_fsc_tb bench ();

  // GRANT ORDER OF THE LINE STORE BANKS
  int grants [BANKS] = '{default: 0};
  int contested [BANKS] = '{default: 0};
  int rotated [BANKS] = '{default: 0};
  int misses [BANKS] = '{default: 0};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wire       clk     = bench.dut.u_store.u_line_store.g_bank[b].u_bank.clk;
    wire       rst_n   = bench.dut.u_store.u_line_store.g_bank[b].u_bank.rst_n;
    wire       claim   = bench.dut.u_store.u_line_store.g_bank[b].u_bank.writer_claim;
    wire [3:0] request = bench.dut.u_store.u_line_store.g_bank[b].u_bank.reader_request;
    wire [3:0] grant   = bench.dut.u_store.u_line_store.g_bank[b].u_bank.reader_grant;

    // Reader last granted; 3 after reset, so that reader 0 comes first
    int last = 3;

    // Sampled at the falling edge, where the requests and the grant of the cycle have settled
    always @(negedge clk) begin
      logic [3:0] expected;
      logic [3:0] lowest;
      logic [3:0] taken;
      int reader;
      if (!rst_n) begin
        last = 3;
      end else begin
        expected = '0;
        if (!claim) begin
          for (int k = 1; k <= 4 && expected == '0; k++) begin
            reader = (last + k) % 4;
            if (request[reader])
              expected[reader] = 1'b1;
          end
        end
        taken = expected;
        if (grant !== expected) begin
          misses[b]++;
          if (misses[b] <= 5)
            bench.fail($sformatf("bank %0d: readers %b request after reader %0d, writer %0d, grant %b, expected %b",
                                 b, request, last, claim, grant, expected));
          // The model goes on from the reader actually granted, so that each later grant is judged on its own
          if ($countones(grant) == 1)
            taken = grant;
        end
        if (expected != '0) begin
          grants[b]++;
          lowest = request & -request;
          if ($countones(request) > 1)
            contested[b]++;
          if (expected != lowest)
            rotated[b]++;
        end
        for (int r = 0; r < 4; r++)
          if (taken[r])
            last = r;
      end
    end
  end

  // END CHECKS
  always @(bench.checks_due) begin
    for (int b = 0; b < BANKS; b++) begin
      $display("ORDER bank %0d: %0d reader grants, %0d contested, %0d decided by the rotation, %0d wrong", b,
               grants[b], contested[b], rotated[b], misses[b]);
      if (rotated[b] == 0)
        bench.fail($sformatf("bank %0d: no grant that the rotation decides", b));
    end
  end

endmodule
