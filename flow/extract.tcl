source [file join [file dirname [info script]] backend_common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# extract_parasitics drops the router's patches from the database, so a stage
# that saves its database reads this session's SPEF instead.
set stage $::env(EXTRACT_STAGE)
load_backend $stage none
extract_routed $flow_dir/$stage.spef
