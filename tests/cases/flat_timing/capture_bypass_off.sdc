# ----------------------------------------------------------------------------
# capture_bypass_off.sdc : reset synchronizers not bypassed
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
