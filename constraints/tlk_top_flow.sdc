# Bidarka-TLK top level, layout, scan enable live
set tlk_mode flow
source [file join [file dirname [info script]] tlk_top.sdc]
