# Lomnica-CLU limits of the 100 MHz speed grade, on the same layout as the 80 MHz grade
# Every limit of the statement of work holds, with clk at 10.0 ns in place of 12.5 ns.
kind = "block"
kit = "sky130hd"

# planned size is about 34,000 cells; this is twice that, since synthesis settings alone move the count by half
cells = 68000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

# the targets hold at ss, so power and drop are taken there, on the workload run at 100 MHz
[power]
mode = "func100"
corner = "ss_100C_1v60"
workload = "test=workload"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# core clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func100"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

# APB clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func100"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# hit links, both directions
[[timing.port]]
name = "hit*"
modes = ["func100"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# cluster output, both directions
[[timing.port]]
name = "cluster*"
modes = ["func100"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# APB, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func100"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained rate, from the workload run's FIGURE hits_per_cycle
[[goal]]
figure = "bench_hits_per_cycle"
min = 0.98

# outline frozen at RTL freeze: core 2,560.82 x 1,025.44 um (aspect 2.5 at 46% starting utilization)
# with four rows of margin, die 2,582.58 x 1,047.20 um
[[goal]]
figure = "die_area_um2"
max = 2704500

# power at 100 MHz is recorded, with no goal; the 80 MHz grade carries the power goal
