#==============================================================================
# port_timing.tcl: worst setup and hold slack at every port
#==============================================================================
# CORNER (ss or ff) is loaded alone. NETLIST and SPEF give the routed block,
# MODEL, WRAPPER and ARRIVAL its timing model under a one-instance top.
source flow/settings.tcl

set corner $::env(CORNER)
set sdc    $::env(SDC)
set out    $::env(OUT)

set_thread_count $thread_count
foreach lib [expr {$corner eq "ff" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
if {[info exists ::env(MODEL)]} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design ${design_name}_top
} else {
    read_verilog $::env(NETLIST)
    link_design $design_name
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CRPR=0 shows what common-path pessimism removal accounts for
if {[info exists ::env(CRPR)] && !$::env(CRPR)} {
    set sta_crpr_enabled 0
}

#------------------------------------------------------------------------------
# Budgets from the block's clock arrival
#------------------------------------------------------------------------------
# Under the top the SDC finds no register and counts the budgets from the
# clock edge. Each port delay is set again from the arrival that the views
# give, with the model's clock pin as reference and its own arrival taken off.
if {[info exists ::env(MODEL)]} {
    source $::env(ARRIVAL)
    set instance [get_cells -hierarchical *]
    if {[llength $instance] != 1} {
        error "port_timing: [llength $instance] instances under the top"
    }
    set instance [get_full_name $instance]
    foreach clock [array names budget_arrival] {
        lassign $budget_arrival($clock) early late
        set pin [get_pins $instance/$clock]
        set inside($clock,min) [expr {$early - [get_property $pin arrival_min_rise]}]
        set inside($clock,max) [expr {$late - [get_property $pin arrival_max_rise]}]
    }

    write_sdc $out.sdc
    set channel [open $out.sdc]
    set moved 0
    foreach line [split [read $channel] \n] {
        if {![string match set_*put_delay* $line]} continue
        set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$}
        if {![regexp $pattern $line -> direction delay clock side port]} {
            error "port_timing: unparsed port delay: $line"
        }
        if {![info exists inside($clock,$side)]} {
            error "port_timing: no arrival of $clock in $::env(ARRIVAL)"
        }
        set reference [get_pins $instance/$clock]
        if {$direction eq "input"} {
            set_input_delay [expr {$delay + $inside($clock,$side)}] -clock $clock -$side \
                -reference_pin $reference [get_ports $port]
        } else {
            # An output is captured by the early clock for setup and the late one for hold
            set other [expr {$side eq "max" ? "min" : "max"}]
            set_output_delay [expr {$delay - $inside($clock,$other)}] -clock $clock -$side \
                -reference_pin $reference [get_ports $port]
        }
        incr moved
    }
    close $channel
    if {$moved == 0} {
        error "port_timing: no port delay in $sdc"
    }

    # Every port delay must now count from the clock pin
    write_sdc $out.sdc
    set channel [open $out.sdc]
    set left [regexp -all -line {^set_(input|output)_delay (?!.*-reference_pin)} [read $channel]]
    close $channel
    if {$left} {
        error "port_timing: $left port delays still count from the clock edge"
    }
    puts "port_timing: $moved port delays counted from the views' clock arrival"
}

#------------------------------------------------------------------------------
# Worst slack by port
#------------------------------------------------------------------------------
proc worst_path {check option port} {
    set worst {}
    foreach path [find_timing_paths -path_delay $check $option $port -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set end [expr {$option eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            set worst [list $slack [get_full_name $end]]
        }
    }
    return $worst
}

set channel [open $out w]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set option    [expr {$direction eq "input" ? "-from" : "-to"}]
    set row       [list $name $direction]
    foreach check {max min} {
        set worst [worst_path $check $option $port]
        if {[llength $worst]} {
            lappend row [format %.2f [lindex $worst 0]] [lindex $worst 1]
        } else {
            lappend row - -
        }
    }

    # A port without a timed path is a clock, or has no path beyond its own
    # pin or the block's pin of its name
    if {[lindex $row 2] eq "-" && [lindex $row 4] eq "-"} {
        set reason "no path"
        foreach path [find_timing_paths -unconstrained -path_delay max $option $port] {
            set end [get_full_name [get_property $path [expr {$option eq "-from" ? "endpoint" : "startpoint"}]]]
            if {$end ne $name && [string range $end end-[string length $name] end] ne "/$name"} {
                set reason unconstrained
            }
        }
        if {$name in $clock_ports} {
            set reason clock
        }
        lappend row $reason
    }
    puts $channel [join $row "\t"]
}
close $channel

#------------------------------------------------------------------------------
# Reset ports
#------------------------------------------------------------------------------
# A reset port is an input that reaches an asynchronous register pin. Its
# bound is found again in the SDC as a max-delay exception with
# -ignore_clock_latency and -from alone, which no model arc can carry, and
# its own delay is taken from the port to the synchronizer.
if {![info exists ::env(MODEL)]} {
    set bounded {}
    set source [open $sdc]
    set number 0
    foreach line [split [read $source] \n] {
        incr number
        if {[lindex [split [string trim $line]] 0] ne "set_max_delay"} continue
        if {[string index [string trimright $line] end] eq "\\"} {
            error "port_timing: $sdc:$number: exception over several lines"
        }
        if {![regexp -- {-ignore_clock_latency\M} $line] || [regexp -- {-(through|to)\M} $line]} continue
        if {![regexp -- {-from\s+\[(get_ports\s[^\]]*)\]} $line -> objects]} continue
        foreach port [eval $objects] {
            dict lappend bounded [get_full_name $port] "[file tail $sdc]:$number"
        }
    }
    close $source

    set async [all_registers -async_pins]
    if {![llength $async]} {
        error "port_timing: no register has an asynchronous pin"
    }
    set channel [open $out.resets w]
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set name   [get_full_name $port]
        set delays {}
        set ends   {}
        foreach path [find_timing_paths -unconstrained -path_delay max -from $port -to $async \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set points [get_property $path points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            lappend ends [get_full_name [get_property $path endpoint]]
        }
        if {![llength $ends]} continue
        set exception [expr {[dict exists $bounded $name] ? [join [dict get $bounded $name] ,] : "-"}]
        puts $channel [join [list $name $exception [format %.2f [tcl::mathfunc::max {*}$delays]] [join [lsort $ends]]] "\t"]
    }
    close $channel
}

#------------------------------------------------------------------------------
# Exceptions that a timing model leaves out
#------------------------------------------------------------------------------
# Each exception with -through or -to is found again with its own -from,
# -through and -to, on the setup side, where a hold-only exception leaves its
# paths timed. Its paths are counted by whether they start or end at a port.
if {[info exists ::env(EXCEPTIONS)]} {
    set port_names [lmap port [get_ports *] {get_full_name $port}]
    set channel [open $out.exceptions w]
    set source  [open $sdc]
    set number  0
    foreach line [split [read $source] \n] {
        incr number
        set command [lindex [split [string trim $line]] 0]
        if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path}} continue
        if {[string index [string trimright $line] end] eq "\\"} {
            error "port_timing: $sdc:$number: exception over several lines"
        }
        if {![regexp -- {-(through|to)\M} $line]} continue
        set options {}
        foreach {-> option objects} [regexp -all -inline -- {-(from|through|to)\s+(\[[^\]]*\])} $line] {
            lappend options -$option [eval [string range $objects 1 end-1]]
        }
        set paths [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1]
        set ports {}
        foreach path $paths {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_full_name $end] in $port_names} {
                    lappend ports [get_full_name $end]
                }
            }
        }
        set ports [lsort -unique $ports]
        puts $channel [join [list [file tail $sdc] $number [string trim $line] [llength $paths] [llength $ports] $ports] "\t"]
    }
    close $source
    close $channel
}
