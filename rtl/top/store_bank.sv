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
  output logic [3:0]   read_owner          // reader of the word on read_data
);

  // ARBITRATION
  logic [1:0] last_granted;
  logic [1:0] candidate;
  logic       found;
  logic [7:0] granted_row;

  always_comb begin
    reader_grant = '0;
    found        = writer_claim;
    for (int n = 1; n <= 4; n++) begin
      candidate = last_granted + 2'(n);
      if (!found && reader_request[candidate]) begin
        reader_grant[candidate] = 1'b1;
        found                   = 1'b1;
      end
    end
  end

  always_comb begin
    granted_row = writer_row;
    for (int r = 0; r < 4; r++) begin
      if (reader_grant[r]) begin
        granted_row = reader_row[8*r +: 8];
      end
    end
  end

  // Reader 0 comes first after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= 2'd3;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (reader_grant[r]) begin
          last_granted <= 2'(r);
        end
      end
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
    .read_data  (read_data)
  );

endmodule
