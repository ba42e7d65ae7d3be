// Output path restart, link FIFO flush sequencing and frame start.
module path_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       merge_flush,
  input  logic       rq_short_line,
  input  logic       rq_early_fs,
  input  logic       rq_overflow,
  input  logic       rq_underrun,
  input  logic [3:0] sdi_down,
  input  logic [3:0] flush_ack,
  input  logic       frame_written,
  output logic       path_restart,
  output logic       flush_request,
  output logic       frame_start,
  output logic       frame_new
);

  // RESTART REQUESTS
  logic sdi_down_any;
  logic sdi_down_last;
  logic restart_request;

  assign sdi_down_any    = sdi_down != 4'd0;
  assign restart_request = merge_flush
                        || rq_short_line
                        || rq_early_fs
                        || rq_overflow
                        || rq_underrun
                        || (sdi_down_any && !sdi_down_last);

  // An SDI reset that overlaps the core reset is covered by the flush that follows the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_restart  <= 1'b0;
      sdi_down_last <= 1'b1;
    end else begin
      path_restart  <= restart_request;
      sdi_down_last <= sdi_down_any;
    end
  end

  // FLUSH
  // A restart during a flush joins it: the readers stay idle, so nothing enters the FIFOs meanwhile.
  // Completion waits for the SDI side to leave reset, which also drops its acknowledge.
  logic flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy    <= 1'b1;
      flush_request <= 1'b1;
    end else if (!flush_busy) begin
      flush_busy    <= path_restart;
      flush_request <= path_restart;
    end else if (flush_request) begin
      flush_request <= flush_ack != 4'hF;
    end else if (flush_ack == 4'd0 && !sdi_down_any) begin
      flush_busy <= 1'b0;
    end
  end

  // FRAME START
  logic restarting;                       // no frame start since the last restart
  logic frame_seen;                       // word 0 of line 0 written since the last restart

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarting  <= 1'b1;
      frame_seen  <= 1'b0;
      frame_start <= 1'b0;
      frame_new   <= 1'b0;
    end else if (path_restart) begin
      restarting  <= 1'b1;
      frame_seen  <= 1'b0;
      frame_start <= 1'b0;
      frame_new   <= 1'b0;
    end else if (restarting) begin
      restarting  <= flush_busy || !(frame_seen || frame_written);
      frame_seen  <= frame_seen || frame_written;
      frame_start <= !flush_busy && (frame_seen || frame_written);
      frame_new   <= 1'b1;
    end else begin
      frame_start <= frame_written;
      frame_new   <= 1'b0;
    end
  end

endmodule
