# ----------------------------------------------------------------------------
# cunene_pca.toml : top-level sign-off configuration
# ----------------------------------------------------------------------------
include  = ["signoff/cunene_pca.limits.toml", "signoff/cunene_pca.power.toml"]
design   = "designs/cunene_pca.json"
patience = 4

[files]
synth = "build/cunene_pca/1_synth.v"
odb   = "build/cunene_pca/6_final.odb"
gds   = "build/cunene_pca/6_final.gds"

# ----------------------------------------------------------------------------
# Memories and the channel partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pca_channel"
lef  = "build/pca_channel/views/pca_channel.lef"
gds  = "build/pca_channel/views/pca_channel.gds"
lib  = { slow = "build/pca_channel/views/pca_channel_slow.lib", typical = "build/pca_channel/views/pca_channel_typ.lib", fast = "build/pca_channel/views/pca_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cunene_pca_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cunene_pca_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The locked budgets cover the count, radius and link ports in func. Every
# other port, and every port in shift, takes the count stream's budget.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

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
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func"]
reason = "each pin is asserted asynchronously and released by a two-flop synchronizer in its own domain; rst_core_n has a second one in the clk_link domain for the link port registers"

# The shift constraints hold both resets inactive by case analysis, so in
# shift no reset crossing is left to list.

# Flush handshakes and Gray pointers of both crossing FIFOs. The pointer
# synchronizers have one stage more than the flush request's.
[[crossing]]
scheme = "synchroniser"
from   = ["u_event_fifo.core_ack_reg", "u_event_fifo.core_request_reg",
          "u_event_fifo.link_ack_reg", "u_event_fifo.link_request_reg",
          "u_event_fifo.u_read_sync.g_bit[*].u_sync.d_reg", "u_event_fifo.u_write_sync.g_bit[*].u_sync.d_reg",
          "u_link_rx.core_ack_reg", "u_link_rx.core_request_reg",
          "u_link_rx.link_ack_reg", "u_link_rx.link_request_reg",
          "u_link_rx.u_read_sync.g_bit[*].u_sync.d_reg", "u_link_rx.u_write_sync.g_bit[*].u_sync.d_reg"]
reason = "flush request and acknowledge of each FIFO side, and the Gray-coded read and write pointers, each bit through its own synchronizer"

# The inbound FIFO's words are read in the core domain only below the
# synchronized write pointer, so a word is held stable while it is read.
[[crossing]]
scheme = "qualified"
from   = ["u_link_rx.entry[*]_reg"]
to     = ["beat_data[*]_reg", "beat_last_reg"]
reason = "inbound FIFO words, read by the core only once the synchronized Gray write pointer has passed them"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Four channels deliver their densest result bursts at once (two releases
# back to back behind a stalled one), in rounds whose channel order follows
# the seed.
[[extra_bench]]
top      = "cunene_pca_burst_tb"
files    = ["model/pca_model_pkg.sv", "tests/merge_burst/cunene_pca_burst_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
