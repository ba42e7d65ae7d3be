// Eight-entry correction queue: entries written on the lane clock, head read on the core clock.
module lane_correction_queue (
  input  logic        write_clk,
  input  logic        push,
  input  logic [2:0]  write_index,
  input  logic [46:0] write_entry,
  input  logic [2:0]  read_index,
  output logic [46:0] head           // qualified by the synchronized write pointer
);

  // Entry: {follows marker, uncorrectable, fix 1, fix 0, last word address},
  // and each fix is {valid, word address, byte lane, magnitude}.
  logic [46:0] entries [8];

  always_ff @(posedge write_clk) begin
    if (push) begin
      entries[write_index] <= write_entry;
    end
  end

  assign head = entries[read_index];

endmodule
