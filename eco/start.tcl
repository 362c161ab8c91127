#==============================================================================
# start.tcl: an ECO starts from its base's routed database
#==============================================================================
# The database is copied only if the DEF written from it is the base's final
# DEF, byte for byte, as recorded in the file that ECO_START_SHA names.
source flow/settings.tcl
set eco_dir $result_dir
set start   $::env(ECO_START)
set record  $::env(ECO_START_SHA)

set channel [open $record]
set recorded [lindex [split [string trim [read $channel]]] 0]
close $channel
if {![regexp {^[0-9a-f]{64}$} $recorded]} {
    error "start: FAIL $record holds no sha256"
}

read_views
read_db $start
write_def $eco_dir/0_start.def
set digest [lindex [exec sha256sum $eco_dir/0_start.def] 0]
if {$digest ne $recorded} {
    error "start: FAIL $start is not the base's final database (DEF sha256 $digest, recorded $recorded)"
}
puts "start: PASS $start is the base's final database (DEF sha256 $digest)"
write_db $eco_dir/0_start.odb
