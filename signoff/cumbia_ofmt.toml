include = "signoff/cumbia_ofmt.limits.toml"
design = "design.json"

# The logic checks can read an earlier stage: -D database=8_cts
[vars]
database = "final"

[files]
synth = "build/flow/results/asap7/cumbia_ofmt/base/1_2_yosys.v"
odb = "build/flow/$database.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cumbia_ofmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cumbia_ofmt_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"
