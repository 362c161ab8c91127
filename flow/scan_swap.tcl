#==============================================================================
# scan_swap.tcl: flip-flops to their scan twins
#==============================================================================
source flow/settings.tcl
read_stage 3_pdn

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of its size and threshold, under its own name.
# Until the chains are stitched after placement the scan input reads the
# flip-flop's own output, so that no endpoint is left open.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> plain vt]} continue
    set scan_name "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan_swap: $swapped flip-flops swapped"

write_stage 4_scan_swap
