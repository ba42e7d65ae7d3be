include = "signoff/frl_lane.limits.toml"
design = "designs/frl_lane.json"

[files]
synth = "build/frl_lane/results/asap7/frl_lane/base/1_2_yosys.v"
odb = "build/frl_lane/results/asap7/frl_lane/base/6_final.odb"
gds = "build/frl_lane/results/asap7/frl_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/frl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/frl_lane.shift.sdc"]

# PORT BUDGETS
# The partition's budgets come from the top's: FRL data at the pin as at the top, core-side inputs from a top
# register within 30% of the period, core-side outputs leaving 60% of the period to the top's logic column.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frl_data*"
input_ns = [0.2, 2.4]
against = "pin"

[[timing.port]]
name = "rd_req"
input_ns = [0.025, 0.2666]

[[timing.port]]
name = "st_clear"
input_ns = [0.025, 0.2666]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.025, 0.2666]

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "lane_up"
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# In shift the top's scan_clk reaches the lane pin and the core pin at different times, so each pin has a clock of
# its own with that arrival as source latency; both keep the locked scan_clk figures.
[[timing.clock]]
name = "scan_clk_lane"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Nothing observes scan_out in functional operation; the SDC gives each one its chain's clock period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's memories, which the top-level bench that tests this level needs
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; functional mode holds both test inputs at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_read.read_pointer[7]", "u_read.read_pointer_gray", "u_write_control.lane_ready", "u_write_control.overflow_toggle", "u_write_control.queue_pointer_gray", "u_write_control.write_pointer_gray"]
reason = "Gray-coded read, write and queue pointers, the overflow toggle and the lane-ready level, each through two flops"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_core_sync.meta", "u_lane_reset_sync.meta"]
reason = "raw lane reset from the pin, synchronized into each clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_lane_sync.meta"]
reason = "core reset, synchronized into the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_queue.entries"]
to = ["u_read.head_entry"]
reason = "correction queue entries are held from their write, and the head is used only once the synchronized queue pointer shows it released"

[[crossing]]
scheme = "qualified"
from = ["u_flags.flags"]
to = ["u_flags.quarter_flags"]
reason = "flag words are held from their write, and a word is read only once the synchronized write pointer covers it"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane number, tied at the top"

# HAND-OFF VIEWS
# The committed abstract and timing views against the ones that the partition's flow writes.
[[rebuilt]]
committed = "handoff/frl_lane.lef"
built = "build/frl_lane/results/asap7/frl_lane/base/frl_lane.lef"

[[rebuilt]]
committed = "handoff/frl_lane.SS.lib"
built = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_slow.lib"

[[rebuilt]]
committed = "handoff/frl_lane.TT.lib"
built = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_typical.lib"

[[rebuilt]]
committed = "handoff/frl_lane.FF.lib"
built = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_fast.lib"
