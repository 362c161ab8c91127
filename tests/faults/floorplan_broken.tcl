# deliberate test bug: a cell in the notch, a macro turned R180, a sample pin
# on the west edge and a scan chain cut open.
#==============================================================================
# floorplan_broken.tcl: planted faults for check_floorplan.tcl
#==============================================================================
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match *u_wbank2* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}
foreach bpin [[$block findBTerm {s_axis_tvalid}] getBPins] {
    foreach box [$bpin getBoxes] {
        set y [$box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm s_axis_tvalid]]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 $y 200 [expr {$y + 24}]
$bpin setPlacementStatus PLACED
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
write_def $::env(FAULT_DEF)
