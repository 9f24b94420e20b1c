kind = "block"
kit = "asap7"
# twice the planned 50,000 cells
cells = 100000

[timing]
# one core period on every crossing between clk and hclk
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.615]

[[timing.port]]
name = "clean_*"
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x256 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full two-path update, worst over the bench's runs. The specification gives 13,999 cycles with
# two lanes absorbing a sample per path every 28 cycles (256 x 28 = 7,168), and lets the update
# time follow the lane count. ACC_LANES is 1, so accumulation takes 256 x 56 = 14,336 cycles,
# and the limit is 13,999 - 7,168 + 14,336 = 21,167.
[[goal]]
figure = "bench_max_update_cycles"
max = 21167

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_estimate_latency_cycles"
max = 12

[[goal]]
figure = "bench_rx_latency_cycles"
max = 4

# Outline fixed at RTL freeze. Cells, taps and macros measured 19,331 um2 at freeze; at 54%
# the core is 35,798 um2 (154.5 x 231.7 um at 1.5:1), and with the 2.16 um margin the die is
# about 37,485 um2. The band is 53.5% to 54.5% utilization, for the row and site grid.
[[goal]]
figure = "die_area_um2"
min = 37130
max = 37830
