# Bidarka-TLK top level, memory BIST
set tlk_mode bist
source [file join [file dirname [info script]] tlk_top.sdc]
