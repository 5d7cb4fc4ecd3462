# Bidarka-TLK top level, functional mode
set tlk_mode func
source [file join [file dirname [info script]] tlk_top.sdc]
