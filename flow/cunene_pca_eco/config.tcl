# ----------------------------------------------------------------------------
# config.tcl : cunene_pca with the ECO'd channel partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The base level's settings. The top's own RTL is unchanged by the ECO; the
# partition's views come from the ECO level.
source flow/cunene_pca/config.tcl

set eco_base   cunene_pca
set rtl_files  [lmap file $rtl_files {string cat build/eco/src/ $file}]
set blocks     {pca_channel_eco}
set eco_layout frozen
