# Bidarka-TLK top level, scan shift
set tlk_mode shift
source [file join [file dirname [info script]] tlk_top.sdc]
