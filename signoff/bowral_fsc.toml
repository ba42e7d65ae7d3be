include = "signoff/bowral_fsc.limits.toml"
design = "design.json"

[files]
synth = "build/bowral_fsc/results/asap7/bowral_fsc/base/1_2_yosys.v"
odb = "build/bowral_fsc/results/asap7/bowral_fsc/base/6_final.odb"
gds = "build/bowral_fsc/results/asap7/bowral_fsc/base/6_final.gds"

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

[[macro]]
name = "frl_lane"
lef = "build/frl_lane/results/asap7/frl_lane/base/frl_lane.lef"
gds = "build/frl_lane/results/asap7/frl_lane/base/6_final.gds"
lib = { slow = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_slow.lib", fast = "build/frl_lane/results/asap7/frl_lane/base/frl_lane_fast.lib" }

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
