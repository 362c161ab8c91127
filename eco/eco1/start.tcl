#==============================================================================
# start.tcl: ECO 1 starts from release 1.4's routed database
#==============================================================================
# The database is copied only if the DEF written from it is release 1.4's
# final DEF, byte for byte, as recorded in eco/eco1/start.sha256.
source flow/settings.tcl
set eco_dir $result_dir
set start   $::env(ECO_START)

read_views
read_db $start
write_def $eco_dir/0_start.def
set digest [lindex [exec sha256sum $eco_dir/0_start.def] 0]
set channel [open eco/eco1/start.sha256]
set recorded [lindex [split [string trim [read $channel]]] 0]
close $channel
if {$digest ne $recorded} {
    error "start: FAIL $start is not release 1.4's final database (DEF sha256 $digest, recorded $recorded)"
}
puts "start: PASS $start is release 1.4's final database (DEF sha256 $digest)"
write_db $eco_dir/0_start.odb
