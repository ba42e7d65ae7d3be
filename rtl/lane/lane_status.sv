// Saturating lane counts and peak buffer occupancy, cleared at each status snapshot.
module lane_status (
  input  logic        clk,
  input  logic        rst_n,                 // core reset
  input  logic        crossing_rst_n,        // core reset or lane reset seen on the core side
  input  logic        st_clear,
  input  logic [2:0]  code_errors,
  input  logic        block_corrected,
  input  logic        block_uncorrectable,
  input  logic        overflow_toggle,       // synchronized from the lane side
  input  logic [7:0]  write_pointer_gray,    // synchronized from the lane side
  input  logic [7:0]  read_pointer,
  input  logic        lane_ready,            // synchronized from the lane side
  output logic        lane_up,
  output logic [15:0] st_code_err,
  output logic [7:0]  st_corrected,
  output logic [7:0]  st_uncorr,
  output logic [5:0]  st_overflow,
  output logic [7:0]  st_peak
);

  logic        overflow_seen;
  logic        overflow_event;
  logic [7:0]  write_pointer;
  logic [7:0]  occupancy;
  logic [16:0] code_err_sum;

  // OVERFLOW TOGGLE
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      overflow_seen  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_seen  <= overflow_toggle;
      overflow_event <= overflow_toggle ^ overflow_seen;
    end
  end

  // LANE UP
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      lane_up <= 1'b0;
    end else begin
      lane_up <= lane_ready;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      write_pointer <= 8'd0;
      occupancy     <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        write_pointer[i] <= ^(write_pointer_gray >> i);
      end
      occupancy <= write_pointer - read_pointer;
    end
  end

  // COUNTERS
  assign code_err_sum = {1'b0, st_code_err} + {14'd0, code_errors};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_code_err  <= 16'd0;
      st_corrected <= 8'd0;
      st_uncorr    <= 8'd0;
      st_overflow  <= 6'd0;
      st_peak      <= 8'd0;
    end else if (st_clear) begin
      st_code_err  <= {13'd0, code_errors};
      st_corrected <= {7'd0, block_corrected};
      st_uncorr    <= {7'd0, block_uncorrectable};
      st_overflow  <= {5'd0, overflow_event};
      st_peak      <= occupancy;
    end else begin
      st_code_err <= code_err_sum[16] ? 16'hFFFF : code_err_sum[15:0];
      if (block_corrected && st_corrected != 8'hFF) begin
        st_corrected <= st_corrected + 8'd1;
      end
      if (block_uncorrectable && st_uncorr != 8'hFF) begin
        st_uncorr <= st_uncorr + 8'd1;
      end
      if (overflow_event && st_overflow != 6'h3F) begin
        st_overflow <= st_overflow + 6'd1;
      end
      if (occupancy > st_peak) begin
        st_peak <= occupancy;
      end
    end
  end

endmodule
