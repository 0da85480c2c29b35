# datolite_ptw sign-off configuration

include = "signoff/datolite_ptw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/datolite_ptw.v"
def = "build/final/datolite_ptw.def"
gds = "build/final/datolite_ptw.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ptw_macro_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and global placement"

# Ports that the specification leaves open: the register port's reset, the TAP and the scan chains
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Every port in scan shift, a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The neighbours' drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
