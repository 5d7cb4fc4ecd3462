# Bidarka-TLK linker partition, scan shift
set tlk_mode shift
source [file join [file dirname [info script]] tlk_linker.sdc]
