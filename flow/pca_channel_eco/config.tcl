# ----------------------------------------------------------------------------
# config.tcl : pca_channel edge-exclusion ECO settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The base level's settings, with the patched copy of its RTL.
source flow/pca_channel/config.tcl

set eco_base  pca_channel
set rtl_files [lmap file $rtl_files {string cat build/eco/src/ $file}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# As the base level.
