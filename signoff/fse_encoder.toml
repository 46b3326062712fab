include = ["signoff/fse_encoder.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The stage whose database is judged; final for sign-off, an earlier one for a partial look
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Memories with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Reset synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses the reset synchronizer in test modes, so rst_n drives the reset tree directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to clk, sampled as data by the two-flop reset synchronizer for both assertion and release"

# Scan added in layout
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and eight chains are swapped in and stitched after global placement"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]"]
reason = "bits 61:58 of a sequence packet are reserved and ignored, as the interface specifies"
