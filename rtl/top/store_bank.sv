// One line store bank with its request register and five-way arbiter.
module store_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         writer_claim,       // the writer may write this bank in this cycle
  input  logic         writer_request,
  input  logic [7:0]   writer_row,
  input  logic [239:0] write_data,
  input  logic [3:0]   reader_request,
  input  logic [31:0]  reader_row,
  output logic [3:0]   reader_grant,
  output logic [239:0] read_data,
  output logic [3:0]   read_owner,         // reader of the word on read_data
  input  logic         test_mode
);

  // ARBITRATION
  // The rotating order is taken as a fixed-priority pick, first among the requests above the last
  // granted reader and then among all, so that the late requests pass only a few gates.
  logic [3:0] after_last;          // readers numbered above the one last granted
  logic [3:0] upper_request;
  logic [3:0] upper_pick;
  logic [3:0] lower_pick;
  logic [3:0] pick;
  logic [7:0] granted_row;

  assign upper_request = reader_request & after_last;
  assign upper_pick    = upper_request & ~{|upper_request[2:0], |upper_request[1:0], upper_request[0], 1'b0};
  assign lower_pick    = reader_request & ~{|reader_request[2:0], |reader_request[1:0], reader_request[0], 1'b0};
  assign pick          = upper_request != 4'd0 ? upper_pick : lower_pick;
  assign reader_grant  = writer_claim ? 4'd0 : pick;

  // Without a claim or a pick the bank is idle and its row is of no use
  always_comb begin
    granted_row = '0;
    for (int r = 0; r < 4; r++) begin
      granted_row = granted_row | (pick[r] ? reader_row[8*r +: 8] : 8'd0);
    end
    if (writer_claim) begin
      granted_row = writer_row;
    end
  end

  // Reader 0 comes first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (reader_grant != 4'd0) begin
      after_last <= {|reader_grant[2:0], |reader_grant[1:0], reader_grant[0], 1'b0};
    end
  end

  // REQUEST REGISTER
  logic       enable;
  logic       write;
  logic [7:0] row;
  logic [3:0] request_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      request_owner <= '0;
      read_owner    <= '0;
    end else begin
      enable        <= writer_request || reader_request != '0;
      request_owner <= reader_grant;
      read_owner    <= request_owner;
    end
  end

  always_ff @(posedge clk) begin
    write <= writer_request;
    row   <= granted_row;
  end

  line_store_ram u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_data),
    .read_data  (read_data),
    .test_mode  (test_mode)
  );

endmodule
