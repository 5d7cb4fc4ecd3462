# Bidarka-TLK linker partition, layout, scan enable live
set tlk_mode flow
source [file join [file dirname [info script]] tlk_linker.sdc]
