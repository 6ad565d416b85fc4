# ----------------------------------------------------------------------------
# pca_channel_eco.toml : edge-exclusion ECO of the channel partition
# ----------------------------------------------------------------------------
include  = ["signoff/pca_channel.limits.toml", "signoff/pca_channel.power.toml"]
design  = "designs/pca_channel_eco.json"

[files]
synth = "build/pca_channel_eco/1_synth.v"
odb   = "build/pca_channel_eco/6_final.odb"
gds   = "build/pca_channel_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pca_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pca_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------
# The partition's share of each top-level path, derived in the plan's section
# on partition boundary budgets. Scan ports share the count stream's
# south-edge budget and the result ports' north-edge one.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = "cnt*"
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "tick_*"
input_ns = [0.0, 3.5]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 3.5]

[[timing.port]]
name      = "line_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 3.5]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The top releases rst_core_n through its own synchronizer, so the partition
# sees an asynchronous assertion and a release already on clk_core. It holds
# no synchronizer of its own, which the reset scheme would look for.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
reason = "asserted asynchronously and released by the top's two-flop synchronizer on clk_core; the partition needs no synchronizer of its own"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "part of the partition's scan interface; the partition holds no synchronizer or clock mux, so nothing inside reads it"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# About twice the estimate of the plan's section on the edge-exclusion ECO,
# and release 1.3's partition (run P27: setup +0.399 ns at slow, hold
# +0.036 ns at fast) less 50 ps of setup and 12 ps of hold.
[[goal]]
figure = "cells_added"
max    = 1200

[[goal]]
figure = "cells_removed"
max    = 1200

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 1400

[[goal]]
figure = "setup_slack_ns"
min    = 0.349

[[goal]]
figure = "hold_slack_ns"
min    = 0.024
