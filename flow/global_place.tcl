source flow/common.tcl
set start [clock seconds]

read_db $build_dir/pdn.odb
read_corners
set ::SIGNOFF_MODE flow
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

global_placement -density [setting PLACE_DENSITY] -timing_driven
write_db $build_dir/global_place.odb
stage_time global_placement $start
