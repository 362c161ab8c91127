#==============================================================================
# floorplan.tcl: L outline, macros, pins and taps
#==============================================================================
source flow/settings.tcl

read_views
read_verilog $result_dir/1_synth.v
link_design $design_name
read_sdc $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

#------------------------------------------------------------------------------
# Outline from the synthesized area
#------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps come on top of the cells: staggered at twice the tap distance, two ends a row
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set l_share    [expr {1.0 - $notch_width_share * $notch_height_share}]
set tap_total  0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set l_area [expr {($cell_area + $tap_total + $macro_area) / ($core_utilization / 100.0)}]
    set width  [expr {sqrt($l_area / ($outline_aspect * $l_share))}]
    set height [expr {$width * $outline_aspect}]
    set rows   [expr {$height / $row_height}]
    set tap_total [expr {$rows * $l_share * ($width / (2 * $tap_distance) + 2) * $tap_area}]
}

# The chunk-buffer row must fit in the west leg
set ram_width    33.25
set ram_height   84.0
set chunk_row    [expr {4 * $ram_width + 2 * $pin_channel}]
set least_width  [expr {($chunk_row + 2 * $macro_halo) / (1.0 - $notch_width_share)}]
if {$width < $least_width} {
    puts "floorplan: width [format %.1f $width] um is below the [format %.1f $least_width] um that the chunk buffers need"
    set width  $least_width
    set height [expr {$width * $outline_aspect}]
}

# Die and core on the site grid, core 1.08 um inside the die
set margin  1.08
set sites   [expr {int(ceil(($width - 2 * $margin) / $site_width))}]
set rows    [expr {int(ceil(($height - 2 * $margin) / $row_height))}]
set die_w   [expr {$sites * $site_width + 2 * $margin}]
set die_h   [expr {$rows * $row_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
                     -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
                     -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_w - $margin}]
set core_uy [expr {$die_h - $margin}]

# North-east notch, on the site and row grid
set notch_x [expr {$core_lx + round(($die_w * (1.0 - $notch_width_share) - $core_lx) / $site_width) * $site_width}]
set notch_y [expr {$core_ly + round(($die_h * (1.0 - $notch_height_share) - $core_ly) / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f %.3f), cells %.1f um2, taps about %.1f um2, macros %.1f um2" \
          $die_w $die_h $notch_x $notch_y $cell_area $tap_total $macro_area]

#------------------------------------------------------------------------------
# Notch: no rows, cells, wires or grid
#------------------------------------------------------------------------------
proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

# Rows that reach above y_low end at x_limit
proc trim_rows {x_limit y_low} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [to_dbu $y_low] || [$box xMax] <= [to_dbu $x_limit]} continue
        set name   [$row getName]
        set site   [$row getSite]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set keep   [expr {([to_dbu $x_limit] - [lindex $origin 0]) / [$site getWidth]}]
        odb::dbRow_destroy $row
        if {$keep > 0} {
            odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep [$site getWidth]
        }
    }
}

# The row under the notch goes too, so that its top rail stays clear of the
# notch. Rows beside the notch end one site short of it, because a rail that
# ends on the notch's corner breaks the M2 end-of-line keep-out (31 nm).
trim_rows [expr {$notch_x - $site_width}] [expr {$notch_y - $row_height}]
odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_w] [to_dbu $die_h]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_w] [to_dbu $die_h]
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
proc find_macro {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# South row, east to west: facing pairs across a pin channel, the parameter
# bank last with its pins towards the joint
set x [expr {$core_ux - $ram_width}]
foreach {pattern orient step} [list *u_wbank0* R0 $pin_channel \
                                    *u_wbank1* MY 0.0 \
                                    *u_wbank2* R0 $pin_channel \
                                    *u_wbank3* MY 0.0 \
                                    *u_pbank*  R0 0.0] {
    place_macro -macro_name [find_macro $pattern] -location [list $x $core_ly] -orientation $orient
    set south_west $x
    set x [expr {$x - $step - $ram_width}]
}

# North row of the west leg, west to east: one chunk buffer to a pair
set x $core_lx
set y [expr {$core_uy - $ram_height}]
foreach {pattern orient step} [list *u_cbuf0_lo* MY $pin_channel \
                                    *u_cbuf0_hi* R0 0.0 \
                                    *u_cbuf1_lo* MY $pin_channel \
                                    *u_cbuf1_hi* R0 0.0] {
    place_macro -macro_name [find_macro $pattern] -location [list $x $y] -orientation $orient
    set x [expr {$x + $ram_width + $step}]
}
set chunk_east $x

# Line buffer above the south row at the joint, its pins towards the lanes,
# a pin channel away from the notch edge for the front end
set line_x [expr {$notch_x - $pin_channel - $ram_width}]
set line_y [expr {$core_ly + $ram_height + 2 * $macro_halo}]
place_macro -macro_name [find_macro *u_linebuf*] -location [list $line_x $line_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Strip between the chunk buffers and the notch: too narrow for taps
trim_rows $chunk_east [expr {$core_uy - $ram_height - $macro_halo}]
odb::dbBlockage_create $block [to_dbu $chunk_east] [to_dbu [expr {$core_uy - $ram_height - $macro_halo}]] \
    [to_dbu $notch_x] [to_dbu $die_h]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Samples on the notch's vertical edge
set sample_ports [list s_axis_tvalid s_axis_tlast s_axis_tready]
for {set bit 0} {$bit < 17} {incr bit} {
    lappend sample_ports "s_axis_tuser\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend sample_ports "s_axis_tdata\[$bit\]"
}
set low  [expr {$die_h * $sample_pin_low + 1.0}]
set high [expr {$die_h * $sample_pin_high - 1.0}]
set step [expr {($high - $low) / ([llength $sample_ports] - 1)}]
# Each pin ends 72 nm short of the notch edge, because the top's router
# enters from the notch and can't reach a pin behind the block's wires. The
# gap is M4's spacing to a wide shape (the notch's obstruction), and is too
# narrow for any wire of the block.
set pin_width  [expr {double([[$tech findLayer $hor_pin_layer] getWidth]) / $dbu}]
set pin_length [expr {3.5 * $pin_width}]
set pin_gap    0.072
set y $low
foreach port $sample_ports {
    place_pin -pin_name $port -layer $hor_pin_layer -pin_size [list $pin_length $pin_width] \
        -location [list [expr {$notch_x - $pin_gap - $pin_length / 2}] $y]
    set y [expr {$y + $step}]
}

# The core chains are stitched in bands from south to north: each enters and
# leaves at its band's height, clear of the clock pin
set low  [expr {$core_ly + 5.0}]
set span [expr {$core_uy - 5.0 - $low}]
set core_chains [expr {$scan_chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set y [expr {$low + ($chain + 0.5) * $span / $core_chains}]
    if {abs($y - $notch_y) < 4.0} {
        set y [expr {$y + 8.0}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer $hor_pin_layer -location [list 0 [expr {$y - 0.5}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $hor_pin_layer -location [list 0 [expr {$y + 0.5}]] -force_to_die_boundary
}

# Base calls on the south edge west of the banks, clock and core reset at
# the height of the joint, APB above and the scan enables below. These pins
# stand where release 1.4's pin placer put them, because the chip's top level
# holds release 1.4's pins and the placer's order follows the netlist.
source $held_pin_table
foreach pin $held_pins {
    lassign $pin port layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

#------------------------------------------------------------------------------
# Taps and result
#------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage 2_floorplan
