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
