# deliberate test bug: one SRAM's VDD pin is taken off the supply net, for the
# check of the global-placement stage.
#==============================================================================
# open_supply.tcl: planted fault for the global-placement checks
#==============================================================================
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_pbank* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
    }
}
write_db $::env(FAULT_DB)
