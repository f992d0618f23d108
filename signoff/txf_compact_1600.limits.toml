# Vacaville-TXF return-link transmit filter, compact outline at the 1.6 GHz grade: the specification's limits in a 2:1 slot with core_clk at 1.6 GHz
kind = "block"
kit = "asap7"

# Estimated at 85,000 instances. The size check allows 1.5 times this
# setting, so 113,000 puts the ceiling at 170,000, twice the estimate.
cells = 113000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "mdm_clk"
modes = ["func"]
period_ns = 2.8572
uncertainty_ns = [0.008, 0.0858]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: every clock port at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# North edge: modem symbol stream and descriptor link, mdm_clk
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# West edge: network time on core_clk, APB on apb_clk
[[timing.port]]
name = "net_time*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# East edge: DAC output and loopback input, core_clk
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "lb_*"
modes = ["func"]
input_pct = [0, 50]

# Scan data ports in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

# Drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained symbol rate: one symbol every 192/lanes core_clk cycles
[[goal]]
figure = "symbol_cycles_x_lanes"
value = "bench_symbol_cycles * bench_lanes"
max = 192

# The compact slot: a 2:1 outline at most 90% of the strip's die of 40,307 um2
[[goal]]
figure = "die_area_um2"
max = 36276

# Power at the workload at 1.6 GHz: the 80 mW of the 1.4 GHz grade with its switching share scaled by 1.6/1.4
[[goal]]
figure = "power_mw"
max = 86
