# Top level: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned 12,000 cells of the top's own (20,046 synthesized in release
# 1.2); sign-off bars synthesized cells at 1.5 times this setting, so
# 16,000 puts the ceiling at 24,000, twice the plan
cells = 16000

# 2% per rail at 1.25 times peak power is 1.6% at peak power,
# shared as 1.0% in the top and 0.6% inside each partition
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_link"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_link"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------

# count streams from the adjacent counter arrays
[[timing.port]]
name     = "cnt*"
modes    = ["func"]
input_ns = [0.0, 3.0]

# radius word from the stage interface at the die edge
[[timing.port]]
name     = "radius*"
modes    = ["func"]
input_ns = [0.0, 4.1]

# inbound link, with its ready returned on the same budget
[[timing.port]]
name      = "link_rx_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# event link, with its ready taken on the same budget
[[timing.port]]
name      = "link_tx_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------

# one 1,024-pixel sample per channel in 256 core cycles
[[goal]]
figure = "bench_sample_cycles"
max    = 256

# 520 k samples per second at 133 MHz (519.5 exactly)
[[goal]]
figure = "ksamples_per_s"
value  = "1000000 / (period_clk_core_ns * bench_sample_cycles)"
min    = 519.5

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# four partitions at 52% in a row with 29.76 um channels and edge
# bands (3,670.08 um wide); north strip at 54% of release 1.2's top
# cells with placement repair and SRAMs (1,024,325 um2) plus the
# 150 x 150 um keep-out, in 139 rows (525.42 um); 34.02 um bands
# north and south; 3,670.08 x 1,799.28 um
[[goal]]
figure = "die_area_um2"
max    = 6604000
