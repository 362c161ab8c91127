#==============================================================================
# route.tcl: detailed routes of the nets that an ECO rewired
#==============================================================================
source flow/settings.tcl
set eco_dir $result_dir

read_corner_views
read_db $eco_dir/1_patch.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $eco_dir/2_route_drc.rpt -droute_end_iter $route_iterations
check_antennas
write_db $eco_dir/2_route.odb
