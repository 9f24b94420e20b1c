# Revision 1.1 as an ECO on the successor. It runs at commit 7929daa, where the Makefile builds
# build/thornback_abort/; the tree now holds the abort in its RTL and this file is not run.
include = "signoff/thornback.limits.toml"
design = "build/thornback_abort/design.json"
patience = 4

# Revision 1.1, the software abort, patched at gate level into the kit-update successor. The
# design file, the bench and the synthesised netlist are those of the patched copy that make
# builds in the ECO's folder.
[files]
synth = "build/thornback_abort/1_synth.v"
odb = "build/thornback_abort/7_final.odb"
gds = "build/thornback_abort/7_final.gds"

# What the patch must leave as the successor has it, before fill: ports, pins and their order
# for chip integration, the outline, and the place of every cell, since the patch only adds
# cells and reconnects pins. Of the supply wires M8, M9 and the vias V7 and V8 are compared, as
# for the successor.
[frozen]
start = "build/thornback_eco/3_swap.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "functional ECO of revision 1.1: new cells in free space and reconnected pins, with every cell of the successor in its place"

# Extraction at the updated kit's wire capacitance (flow/tech/rcx_rules.py)
[[corner]]
name = "SS"
rcx = "build/thornback_eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/thornback_eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/thornback_eco/kit/rcx_patterns.rules"

# Own check of the kit update's targets on the patched database: no barred instance, and
# macros, pins and supply wires where the base has them. A damaged copy must fail it.
[[fault]]
name = "abort_kit_damaged"
build = "FAULT_IN=build/thornback_abort/7_final.odb FAULT_OUT=build/thornback_abort/7_final.odb openroad -no_init -no_splash -exit tests/faults/eco_kit_damage.tcl"
command = "make abort-kit-check"
says = "FAIL"
needs = ["build/thornback_abort/7_final.odb", "build/thornback/6_eco.odb"]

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite slave: htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get a zero-wait OKAY"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst.first_reg"]
modes = ["func"]
reason = "core reset pin, synchronised to clk before it reaches any register"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_sync_hrst.first_reg"]
modes = ["func"]
reason = "bus reset pin, synchronised to hclk before it reaches any register"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n_sync_reg"]
to = ["u_sync_core_rst.first_reg"]
modes = ["func"]
reason = "the synchronised core reset, carried to hclk as a level so that the bus side stalls and errors while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg"]
reason = "register request and acknowledge levels of the four-phase handshake between hclk and clk"

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_addr[*]_reg", "req_wdata[*]_reg"]
reason = "request fields held on hclk from before the request rises until the acknowledge falls; clk copies them on the rising edge of the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata[*]_reg", "ack_error_reg"]
reason = "read data and response held on clk while the acknowledge is high; hclk takes them once the synchronised acknowledge is seen"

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

# Targets of revision 1.1, from the patched bench. Two register writes take effect at least 17
# clk edges apart (interface, Software abort). A STATUS read that follows an ABORT write at once
# shows BUSY clear within the read's own transfer, which ends within 10 hclk wait states, 27 clk
# cycles. The canceller keeps the specification's depth of 25 dB across an abort.
[[goal]]
figure = "bench_write_spacing_cycles"
min = 17

[[goal]]
figure = "bench_abort_idle_cycles"
max = 27

[[goal]]
figure = "bench_abort_depth_db"
min = 25
