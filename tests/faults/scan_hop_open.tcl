# deliberate test bug: one scan flip-flop's SI is taken off its net, so that
# its chain stops short of scan_out, for the check of the scan hop report.
#==============================================================================
# scan_hop_open.tcl: planted fault for the scan hop report
#==============================================================================
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        puts "scan_hop_open: SI of [$inst getName] taken off [[[$inst findITerm SI] getNet] getName]"
        [$inst findITerm SI] disconnect
        break
    }
}
write_db $::env(FAULT_DB)
