# ----------------------------------------------------------------------------
# capture_link_removal.sdc : link reset released 0.5 ns before the capture edge
# ----------------------------------------------------------------------------
set_input_delay {*}[at_mean_arrival clk_link] -min -0.5 -add_delay [get_ports rst_link_n]
