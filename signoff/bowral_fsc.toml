include = "signoff/bowral_fsc.limits.toml"
design = "design.json"

[files]
synth = "build/bowral_fsc/results/asap7/bowral_fsc/base/1_2_yosys.v"
odb = "build/bowral_fsc/results/asap7/bowral_fsc/eco3/6_final.odb"
gds = "build/bowral_fsc/results/asap7/bowral_fsc/eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bowral_fsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/bowral_fsc.shift.sdc"]

# PORT BUDGETS
# In shift the SDI outputs are launched by scan_clk, and they are held to the scan outputs' budget.
[[timing.port]]
name = "sdi_data_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Nothing observes scan_out in functional operation; the SDC gives each one its chain's clock period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[macro]]
name = "frl_lane"
lef = "build/frl_lane/results/asap7/frl_lane/base/frl_lane.lef"
gds = "build/frl_lane/results/asap7/frl_lane/base/6_final.gds"
lib = { slow = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_slow.lib", typical = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_typical.lib", fast = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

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
from = ["u_status.frame_toggle", "u_status.request", "u_status.u_sdi.acknowledge", "u_status.u_sdi.realign_toggle", "u_status.u_sdi.underrun_toggle", "u_store.g_link[0].u_fifo.u_flush_request.q", "u_store.u_path_control.flush_request"]
reason = "status request and acknowledge, frame, realign and underrun toggles and the FIFO flush handshake, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_store.g_link[*].u_fifo.write_gray"]
to = ["u_store.g_link[*].u_fifo.g_write_sync[*].u_sync.meta"]
gated_by = ["u_store.g_link[*].u_fifo.u_flush_request.q"]
reason = "link FIFO write pointer, Gray coded, into the SDI clock; the synchronized flush request clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_store.g_link[*].u_fifo.read_gray"]
to = ["u_store.g_link[*].u_fifo.g_read_sync[*].u_sync.meta"]
gated_by = ["u_store.g_link[*].u_fifo.u_flush_ack.q"]
reason = "link FIFO read pointer, Gray coded, into the core clock; the synchronized flush acknowledge clears both stages"

[[crossing]]
scheme = "reset"
from = ["sdi_rst_n"]
to = ["u_sdi_rst.meta"]
reason = "raw SDI reset from the pin"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.meta"]
reason = "raw core reset from the pin"

[[crossing]]
scheme = "reset"
from = ["u_sdi_rst.q", "u_store.g_link[0].u_fifo.core_reset", "u_store.g_link[0].u_fifo.sdi_reset"]
reason = "each side's synchronized reset, synchronized again into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["lane_core_rst_n[0]"]
to = ["u_status.u_sdi.u_core_up.meta"]
reason = "core reset level, told to the SDI side through two flops"

[[crossing]]
scheme = "other"
from = ["lane_core_rst_n[0]"]
to = ["u_lane*.core_rst_n"]
reason = "the partitions synchronize the core reset into their lane clock inside, behind their core_rst_n pin"

[[crossing]]
scheme = "qualified"
from = ["u_status.frame_count", "u_status.snap_status"]
to = ["u_status.u_sdi.status"]
reason = "status snapshot, held from the request until the acknowledge and sampled behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snap_cfg"]
to = ["u_status.u_sdi.cfg"]
reason = "configuration snapshot, held and sampled like the status"

[[crossing]]
scheme = "qualified"
from = ["u_status.frame_new_held"]
to = ["u_status.u_sdi.frame_new"]
reason = "frame-start flag, held until the synchronized frame toggle samples it"
