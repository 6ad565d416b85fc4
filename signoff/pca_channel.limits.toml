# Channel partition: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned 17,000 cells; sign-off bars synthesized cells at 1.5 times
# this setting, so 22,700 puts the ceiling at 34,050, twice the plan
cells = 22700

# 2% per rail at 1.25 times peak power is 1.6% at peak power,
# shared as 0.6% inside the partition and 1.0% in the top
[limits]
ir_drop_pct = 0.6

# signals on Metal1 to Metal4, grid on Metal5 and TopMetal1
[routing]
top_layer        = "Metal4"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.518
uncertainty_ns = [0.05, 0.23]

# core clock, scan shift at 25 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# 52% utilization of the frozen RTL's placed cells and SRAMs
# (545,773 um2) on the 880.32 um wide outline: 317 rows of core,
# 880.32 x 1,205.82 um
[[goal]]
figure = "die_area_um2"
max    = 1061600
