# ----------------------------------------------------------------------------
# capture_reset_hold.sdc : functional reset exception kept in capture
# ----------------------------------------------------------------------------
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
