# Bidarka-TLK top level, static settings in func and bist, read after the mode file

# The configuration decoder samples test_mode and bist_en every cycle
# (test_mode_sampled and bist_en_sampled in tlk_config_decoder.sv), and each
# table access delays bist_en by three registers to select its SRAM ports
# (bist_en_sampled, bist_en_decoded and bist_ports in tlk_table_access.sv).
# Both modes hold the ports, and bist_en changes only in a reset, so each
# copy holds the port's value as well. Their paths into the input stage's
# seed acceptance and into the collars' port selects never switch in these
# modes.
set bist_value [expr {$tlk_mode eq "bist" ? 1 : 0}]
set_case_analysis 0 [get_pins {u_config_decoder.test_mode_sampled$_DFF_P_/Q}]
set_case_analysis $bist_value [get_pins {u_config_decoder.bist_en_sampled$_DFF_P_/Q}]
foreach register {bist_en_sampled bist_en_decoded bist_ports} {
  set_case_analysis $bist_value [get_pins "*.u_table.$register\$_DFF_P_/Q"]
}
