# ----------------------------------------------------------------------------
# extract.tcl : corner parasitics of a routed database
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
set_thread_count $threads

read_db $build_dir/$::env(EXTRACT_SOURCE).odb
read_libraries slow
write_corner_spefs {slow fast} $build_dir/$::env(EXTRACT_DIR)
