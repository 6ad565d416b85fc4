# ----------------------------------------------------------------------------
# reset_removal.sdc : removal taken off every reset pin
# ----------------------------------------------------------------------------
set_false_path -hold -to [get_pins -hierarchical */RESET_B]
