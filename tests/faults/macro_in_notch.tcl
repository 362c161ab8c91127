# deliberate test bug: the line buffer is moved into the notch, onto no legal
# place, for the check of the global-placement stage.
#==============================================================================
# macro_in_notch.tcl: planted fault for the global-placement checks
#==============================================================================
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match *u_linebuf* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - 60000}] [expr {[$die yMax] - 60000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(FAULT_DB)
