#!/bin/sh
# Flit input hold what-if
# Restart in openroad with the arguments in the environment \
exec env FLC_SCRIPT_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] session.tcl]

lassign [script_arguments] database spef corner offsets output
if {$output eq ""} {
    fail "usage: ingress_whatif.tcl DATABASE SPEF CORNER OFFSET,OFFSET,... OUTPUT"
}
set offsets [split $offsets ,]

# Hold margin of the repair, and the delay of one HB4xp67 delay cell at
# this corner as the routed database times it
set margin 10.0
set delay_cell [expr {$corner eq "ff" ? 29.0 : 42.0}]
set sdc [file join $project_home constraints func.sdc]

read_corners [list $corner]
read_database $database
set block [ord::get_db_block]

# Find the hold buffers on the flit inputs
# A run of hold<N> cells is followed back through buffers to its port.
proc driving_port {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set inst $driver
    }
    fail "the buffers ahead of [$inst getName] form a loop"
}

set input_holds {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {[string match {[du][np]_*} [driving_port $inst]]} {
        lappend input_holds [$inst getName]
    }
}
puts "whatif: [llength $input_holds] hold buffers on the flit inputs"

# Take them out
# The nets that they joined keep their extracted wires, so the port
# register input that moves onto the input buffer's net has no wire of its
# own. The register sits beside that buffer, a wire of under 1 ps at FF.
set cells_before [llength [$block getInsts]]
if {[llength $input_holds]} {
    remove_buffers {*}$input_holds
}
set removed [expr {$cells_before - [llength [$block getInsts]]}]
if {$removed != [llength $input_holds]} {
    fail "removing [llength $input_holds] hold buffers took out $removed cells"
}
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match {[du][np]_*} [driving_port $inst]]} {
        incr left
    }
}
if {$left} {
    fail "$left hold buffers are left on the flit inputs"
}

# Candidate groups
set port_registers [get_pins -of_objects [get_cells {u_dn_ingress.* u_up_ingress.*}] -filter "name == CLK"]
set flit_copies [get_pins -of_objects [get_cells {u_dn_crc_check.flit_q* u_up_crc_check.flit_q*}] -filter "name == CLK"]
set shadow_ports [get_pins -of_objects [get_cells {u_*_shadow_buffer.port_slots_q* u_*_shadow_buffer.port_crc_q*}] -filter "name == CLK"]
set operands [get_pins -of_objects [get_cells {u_*_shadow_buffer.operand_slots_q* u_*_shadow_buffer.operand_crc_q*}] -filter "name == CLK"]
puts "whatif: [llength $port_registers] port registers, [llength $flit_copies] flit copies,\
    [llength $shadow_ports] shadow-port and [llength $operands] operand registers"
set groups [dict create ports $port_registers]
if {[info exists ::env(FLC_WHATIF_COPIES)]} {
    dict set groups ports_copies [concat $port_registers $flit_copies]
}

# Early and late clock arrival of a pin in ps
proc clock_edges {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            lappend times [[$paths next] arrival]
        }
        $paths finish
        if {![llength $times]} {
            fail "no clock arrives at [get_full_name $pin]"
        }
        lappend found [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
    }
    return $found
}

# Mean and spread of the mid arrivals of a list of pins
proc spread {pins} {
    set times {}
    foreach pin $pins {
        lassign [clock_edges $pin] early late
        lappend times [expr {($early + $late) / 2.0}]
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Worst hold slack, and the count under the repair margin, at the data
# inputs of registers
# The buffers are estimated as delay cells of the given delay, enough for
# each input to reach the margin.
proc hold_at {registers} {
    set worst 1e9
    set short 0
    set buffers 0
    foreach pin [get_pins -of_objects $registers -filter "name == D"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < $::margin} {
            incr short
            incr buffers [expr {int(ceil(($::margin - $slack) / $::delay_cell))}]
        }
    }
    return [list $worst $short $buffers]
}

# Worst slack of the paths from or to some ports
proc port_slack {direction ports side} {
    set path [lindex [find_timing_paths -$direction [get_ports $ports] -path_delay $side] 0]
    if {$path eq ""} {
        fail "no $side path $direction $ports"
    }
    return [get_property $path slack]
}

proc unscheduled {exclude} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_*_crc_check.decode_early_* $name] || [string match *.u_macro/clk $name]} continue
        if {[lsearch -exact $exclude $name] >= 0} continue
        lappend pins $pin
    }
    return $pins
}

# Read the wires and the constraints, and note today's arrivals
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
sta::worst_slack_cmd max
set wires [dict create]
foreach pin [concat $port_registers $flit_copies] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lassign [clock_edges $pin] early late
    lassign [clock_edges $driver] driver_early driver_late
    dict set wires [get_full_name $pin] [list $driver [expr {($early - $driver_early) / 0.95}] \
        [expr {($late - $driver_late) / 1.05}] [expr {($early + $late) / 2.0}]]
}
set base_mean [lindex [spread [unscheduled [lmap pin [concat $port_registers $flit_copies] {get_full_name $pin}]]] 0]
puts [format "whatif: unscheduled mean %.1f ps without the port registers and flit copies" $base_mean]

set report [open $output w]
puts $report [format "%-12s %7s %8s %8s %14s %14s %18s %18s %18s %18s %9s %9s %9s %9s" corner/group offset mean \
    reference "ports (lo hi)" "latest other" "inputs" "flit copy" "shadow port" "operand" \
    trace_ready "out hold" "out setup" "in setup"]

# Time each group at each offset
# Each member is moved to the offset from today's unscheduled mean, as a
# group on leaf buffers of its own would be. The wire from its leaf buffer
# to its clock pin is given its extracted delay plus that move, which the
# derates then scale as they would a buffer's delay, and which keeps the
# common tree above it for the reconvergence credit. The
# constraints are read again, so that the mean arrival that the port
# budgets count from includes the group.
foreach name [concat none [dict keys $groups]] {
    set members [expr {$name eq "none" ? {} : [dict get $groups $name]}]
    set member_names [lmap pin $members {get_full_name $pin}]
    foreach offset [expr {$name eq "none" ? 0 : $offsets}] {
        foreach pin $members {
            lassign [dict get $wires [get_full_name $pin]] driver early late today
            set shift [expr {$base_mean + $offset - $today}]
            set_assigned_delay -net -min -from $driver -to $pin [expr {$early + $shift}]
            set_assigned_delay -net -max -from $driver -to $pin [expr {$late + $shift}]
        }
        read_sdc $sdc
        sta::worst_slack_cmd max
        set others [unscheduled $member_names]
        lassign [spread $others] mean least greatest
        set reference [expr {[mean_clock_arrival core_clk] * 1.0}]
        lassign [spread $port_registers] port_mean port_least port_greatest
        lassign [hold_at [get_cells {u_dn_ingress.* u_up_ingress.*}]] input_worst input_short input_buffers
        lassign [hold_at [get_cells {u_dn_crc_check.flit_q* u_up_crc_check.flit_q*}]] copy_worst copy_short copy_buffers
        lassign [hold_at [get_cells {u_*_shadow_buffer.port_slots_q* u_*_shadow_buffer.port_crc_q*}]] shadow_worst shadow_short shadow_buffers
        lassign [hold_at [get_cells {u_*_shadow_buffer.operand_slots_q* u_*_shadow_buffer.operand_crc_q*}]] operand_worst operand_short operand_buffers
        set ready [port_slack from trace_ready min]
        set out_hold [port_slack to {trace_data[*] trace_tag[*] trace_valid trig_out[*]} min]
        set out_setup [port_slack to {trace_data[*] trace_tag[*] trace_valid trig_out[*]} max]
        set in_setup [port_slack from {dn_* up_* trace_ready} max]
        set line [format "%-12s %+7.1f %8.1f %8.1f %+6.1f %+6.1f %+14.1f %6.1f %-11s %6.1f %-11s %6.1f %-11s %6.1f %-11s %+9.1f %+9.1f %+9.1f %+9.1f" \
            $corner/$name $offset $mean $reference [expr {$port_least - $mean}] [expr {$port_greatest - $mean}] \
            [expr {$greatest - $mean}] $input_worst ($input_short/$input_buffers) $copy_worst ($copy_short/$copy_buffers) \
            $shadow_worst ($shadow_short/$shadow_buffers) $operand_worst ($operand_short/$operand_buffers) $ready $out_hold $out_setup $in_setup]
        puts $line
        puts $report $line
        flush $report
        sta::remove_delay_slew_annotations
    }
}
close $report
puts "whatif: table in $output"
