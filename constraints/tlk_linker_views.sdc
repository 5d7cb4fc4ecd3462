# Bidarka-TLK linker partition, for the abstract's timing views
# The scan inputs stay live, so the views carry the shift paths as well as
# the functional ones. write_timing_model counts a port's driving cell into
# every arc, so the views are written without drivers.
set tlk_mode flow
set tlk_views 1
source [file join [file dirname [info script]] tlk_linker.sdc]
