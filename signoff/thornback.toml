include = "signoff/thornback.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/thornback/1_synth.v"
odb = "build/thornback/6_final.odb"
gds = "build/thornback/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thornback_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thornback_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# Port budgets that the specification leaves open: scan ports in the functional mode, and every
# port in scan shift, where the tester drives and samples them at the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "clean_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
