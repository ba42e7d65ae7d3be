// Lane-side buffer writes, block release, rollback on lock loss and the pointers to the core side.
module lane_write_control (
  input  logic        clk,
  input  logic        rst_n,                  // lane reset or core reset seen on the lane side
  input  logic        word_valid,
  input  logic        word_marker,
  input  logic        lock_lost,
  input  logic        block_last,
  input  logic        block_first,
  input  logic [7:0]  read_pointer_gray,      // synchronized from the core side
  input  logic        solver_done,
  input  logic        locked,
  output logic        overflow,               // drops the lock in this cycle
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic        solver_start,
  output logic        solver_cancel,
  output logic [6:0]  solver_last_address,
  output logic        solver_follows_marker,
  output logic        push,
  output logic [2:0]  push_index,
  output logic [3:0]  queue_pointer_gray,
  output logic [7:0]  write_pointer_gray,
  output logic        overflow_toggle,
  output logic        lane_ready              // locked, with both resets released
);

  logic       writing;                 // between a written marker and a loss of lock
  logic       wanted;
  logic       full;
  logic [7:0] read_pointer;
  logic [7:0] write_pointer;
  logic [7:0] released_pointer;        // end of the last released block
  logic [7:0] block_end_pointer;       // end of the block in the solver
  logic [3:0] queue_pointer;
  logic [3:0] queue_pointer_next;
  logic [7:0] published_pointer;       // write pointer as seen by the core side
  logic [7:0] published_next;
  logic [7:0] published_distance;

  // FULL CHECK
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer[i] = ^(read_pointer_gray >> i);
    end
  end

  assign full          = (write_pointer ^ read_pointer) == 8'h80;
  assign wanted        = rst_n & word_valid & (word_marker | writing);
  assign overflow      = wanted & full;
  assign write_enable  = wanted & ~full;
  assign write_address = write_pointer[6:0];
  assign solver_cancel = lock_lost | overflow;

  // WRITE AND ROLLBACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing       <= 1'b0;
      write_pointer <= 8'd0;
    end else if (solver_cancel) begin
      writing       <= 1'b0;
      write_pointer <= push ? block_end_pointer : released_pointer;
    end else if (write_enable) begin
      writing       <= 1'b1;
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // SOLVER HANDOFF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_start <= 1'b0;
    end else begin
      solver_start <= write_enable & block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && block_last) begin
      solver_last_address   <= write_pointer[6:0];
      solver_follows_marker <= block_first;
      block_end_pointer     <= write_pointer + 8'd1;
    end
  end

  // RELEASE INTO THE CORRECTION QUEUE
  assign push               = solver_done;
  assign push_index         = queue_pointer[2:0];
  assign queue_pointer_next = queue_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_pointer   <= 8'd0;
      queue_pointer      <= 4'd0;
      queue_pointer_gray <= 4'd0;
    end else if (push) begin
      released_pointer   <= block_end_pointer;
      queue_pointer      <= queue_pointer_next;
      queue_pointer_gray <= queue_pointer_next ^ (queue_pointer_next >> 1);
    end
  end

  // PUBLISHED WRITE POINTER
  // The rollback moves the write pointer back by up to 128 words at once. The
  // copy that crosses to the core side walks there one step per cycle instead,
  // so that its Gray code never changes in more than one bit.
  assign published_distance = write_pointer - published_pointer;

  always_comb begin
    if (published_distance == 8'd0) begin
      published_next = published_pointer;
    end else if (published_distance[7]) begin
      published_next = published_pointer - 8'd1;
    end else begin
      published_next = published_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      published_pointer  <= 8'd0;
      write_pointer_gray <= 8'd0;
    end else begin
      published_pointer  <= published_next;
      write_pointer_gray <= published_next ^ (published_next >> 1);
    end
  end

  // OVERFLOW EVENT AND LOCK LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
      lane_ready      <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ overflow;
      lane_ready      <= locked;
    end
  end

endmodule
