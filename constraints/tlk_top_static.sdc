# Bidarka-TLK top level, static settings in func and bist, read after the mode file

# The configuration decoder samples test_mode and bist_en every cycle
# (test_mode_sampled and bist_en_sampled in tlk_config_decoder.sv). Both
# modes hold the ports, and bist_en changes only in a reset, so each sampled
# copy holds the port's value as well. Their paths into the input stage's
# seed acceptance never switch in these modes.
set_case_analysis 0 [get_pins {u_config_decoder.test_mode_sampled$_DFF_P_/Q}]
set_case_analysis [expr {$tlk_mode eq "bist" ? 1 : 0}] [get_pins {u_config_decoder.bist_en_sampled$_DFF_P_/Q}]
