#==============================================================================
# cts.tcl: clock trunk, branches, trees and repair
#==============================================================================
source flow/settings.tcl

read_corner_views
read_db $result_dir/7_dplace.odb

# The tool layer may add options of its own builder, such as a skew bound,
# and set how the repairs from here on price slack
set tree_options {}
if {[info exists ::env(PNR_CTS_OPTIONS)]} {
    source $::env(PNR_CTS_OPTIONS)
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform prices clock wires at 51 ohm/um; the tree is routed on M5, at 19
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

proc new_buffer {master_name name x y} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

#------------------------------------------------------------------------------
# SRAM clock pins off the tree
#------------------------------------------------------------------------------
# The builder puts macros on a tree of their own, clocked well apart from the
# registers; they come back on the register tree once it stands.
set ram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ram_pins $pin
    $pin disconnect
}

#------------------------------------------------------------------------------
# Trunk from the clk pin to the joint
#------------------------------------------------------------------------------
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {double([$box xMin]) / $dbu}]
        set notch_y [expr {double([$box yMin]) / $dbu}]
    }
}
set clk_port [$block findBTerm clk]
lassign [$clk_port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $dbu}]
set port_y [expr {double($port_y) / $dbu}]

# Repeaters at even steps along the pin's row, the last one at the joint
set joint_x [expr {$notch_x - 4.0}]
set joint_y [expr {$notch_y - 4.0}]
set length  [expr {$joint_x - $port_x + abs($joint_y - $port_y)}]
set steps   [expr {int(ceil($length / $clock_trunk_step))}]
set net     [$clk_port getNet]
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$port_x + 2.0 + ($joint_x - $port_x - 2.0) * $step / $steps}]
    set y [expr {$step == $steps ? $joint_y : $port_y}]
    set repeater [new_buffer $clock_root_buffer clk_trunk_$step $x $y]
    [$repeater findITerm A] connect $net
    set net [new_net clk_trunk_net_$step]
    [$repeater findITerm Y] connect $net
}
set joint_net $net

#------------------------------------------------------------------------------
# Branches from the joint
#------------------------------------------------------------------------------
set clk_net [$clk_port getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_trunk_0"} continue
    set name [[$iterm getInst] getName]
    foreach {branch pattern} $clock_branches {
        if {[string match $pattern $name]} {
            dict lappend sinks $branch $iterm
            break
        }
    }
}

foreach {branch pattern} $clock_branches {
    set members [dict get $sinks $branch]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [new_buffer $clock_buffer clk_branch_$branch $x $y]
    [$buffer findITerm A] connect $joint_net
    set net [new_net clk_branch_net_$branch]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "cts: branch %-8s %5d sinks from (%.1f %.1f)" $branch [llength $members] $x $y]
}

detailed_placement
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------
# The trunk stays as drawn. The builder keeps the branch drivers, grows a
# tree under each and balances them, clock gates included, by padding at the
# joint and by hanging registers where their branch would be early.
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
for {set step 0} {$step < $steps} {incr step} {
    [$block findNet clk_trunk_net_$step] setDoNotTouch 1
}

clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer {*}$tree_options

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The builder leaves a gate of a few registers without a tree, which the
# sign-off takes for an unbuilt clock: each gets one buffer
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set name [$inst getName]
        insert_buffer -buffer_cell $gate_clock_buffer -net [$net getName] -buffer_name ${name}_clkbuf -net_name ${name}_gclk
        puts "cts: buffer behind $name"
    }
}
estimate_parasitics -placement

#------------------------------------------------------------------------------
# SRAM clock pins on the register tree
#------------------------------------------------------------------------------
# Each SRAM gets a buffer at its clock pin, driven by a feeder that stands on
# a buffer of the register tree and shares its input. The feeder starts at the
# leaf nearest to the pin and goes up the tree until the SRAM leads the
# registers by ram_clock_lead, which covers the 50 ps hold of its inputs; its
# reads and addresses have some 250 ps to spare. Standing on the tree's own
# buffers, the feeders add no wire to the tree.
proc latency {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set register_latency [expr {$sum / $count}]

# Leaves of the free clock: no gate between them and the joint
proc ungated {inst} {
    while {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
    }
    return [is_buffer $inst]
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst]} {
        lappend leaves $inst
    }
}

foreach pin $ram_pins {
    set ram [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    # Buffer beside the pin, outside the macro's halo and inside the core
    set side [expr {[$ram getOrient] eq "MY" ? 1.0 : -1.0}]
    set x [expr {double($pin_x) / $dbu + $side * ($macro_halo + 1.0)}]
    set y [expr {min(double($pin_y) / $dbu, double([[$block getCoreArea] yMax]) / $dbu - 3.0)}]
    set name [$ram getName]
    set buffer [new_buffer $ram_clock_buffer ${name}_clkbuf $x $y]
    set net [new_net ${name}_clk]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_buffer] ${name}_clkfeed]
    set net [new_net ${name}_clkfeed_net]
    [$feeder findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    set host $nearest
    while {1} {
        $feeder setLocation {*}[$host getLocation]
        $feeder setPlacementStatus PLACED
        [$feeder findITerm A] disconnect
        [$feeder findITerm A] connect [[$host findITerm A] getNet]
        estimate_parasitics -placement
        if {[latency $pin] <= $register_latency - $ram_clock_lead} break
        set driver [driver_of [[$host findITerm A] getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} break
        set host [$driver getInst]
    }
    puts [format "cts: %s clocked at %.1f ps, registers at %.1f ps" $name [latency $pin] $register_latency]
}

detailed_placement
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Scan chains by leaf
#------------------------------------------------------------------------------
source flow/scan_restitch.tcl
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Port budgets against the tree
#------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Repair at both corners
#------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage 8_cts
report_stage_paths 8_cts
