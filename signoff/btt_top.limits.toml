kind = "block"
kit = "ihp-sg13g2"
cells = 216000    # ceiling, twice the planned 108,000

# STATIC DROP
# 2% per rail at 1.25 times full-load power is 1.6% at full load, since static drop scales with current.
[limits]
ir_drop_pct = 1.6

# LAYERS
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Every clock runs at the scan shift rate in shift mode.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Test pins in every mode, and every port in shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# Both stages of 128 blades swept at the 4 lanes that the size rule chose, 256 / 4 cycles a blade,
# from the workload's FIGURE fit_cycles line. At 8 lanes the same rate gives 8,300.
[[goal]]
figure = "bench_fit_cycles"
max = 16600

# OUTLINE
# 4:3 at 62% utilization of the routed layout. Release 1.0 froze 2,963.52 x 2,222.64 um (6,586,838 um2) from
# 62% of its logic. The mends of release 1.3 route 4.02 mm2 of cells and SRAMs (65.5% of that core). At 62%,
# with the same core margins and about 1% more cells in the larger die, that is a 4:3 die of about
# 7,010,000 um2. A die at the ceiling still routes at about 61.5%.
[[goal]]
figure = "die_area_um2"
max = 7050000
