# Bidarka-TLK linker partition, functional mode
set tlk_mode func
source [file join [file dirname [info script]] tlk_linker.sdc]
