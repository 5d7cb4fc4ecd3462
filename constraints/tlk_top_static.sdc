# Bidarka-TLK top level, static settings in func and bist, read after the mode file

# The configuration decoder samples test_mode every cycle
# (test_mode_sampled <= test_mode in tlk_config_decoder.sv), and both modes
# hold the port at 0, so the sampled copy is 0 as well. Its paths into the
# input stage's seed acceptance never switch in these modes.
set_case_analysis 0 [get_pins {u_config_decoder.test_mode_sampled$_DFF_P_/Q}]
