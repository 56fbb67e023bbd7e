# Centre the skew schedule on the final clock wires, and repair timing
#
# The ECO rounds centre the sram_early macros on their offsets by moving the
# register tree's first buffer from SLVT to LVT, which makes every register
# behind it later against the macros. In the 1.2.2 layout run (ecb8d14) that
# buffer was the whole single-load head of the tree, and the north row's
# far macro stayed 20.6 ps late of its offset at FF, against the 20 ps
# allowed; once the tree net that the ECO had taken the long way was
# routed again (eco_tree), the unscheduled mean came 1.3 ps earlier and the
# macro 21.7 ps late. Each level of the register tree below the first
# buffer, moved from SLVT to LVT, makes its registers about 3.4 ps later at
# SS and 1.1 ps at FF. In a trial on that database, with the long net's
# route-stage wires read in place of its own, three levels of the register
# branch (without the ingress_early branch) left the worst member of any
# group 16.9 ps from its offset, the latest clock pin at 340.7 ps of late
# arrival at SS and skew under 64 ps.
#
# The levels are moved one at a time from the top while each lowers the
# worst error of any scheduled member, at either corner, and keeps the
# latest clock pin 5 ps under the insertion limit, the unscheduled skew
# 5 ps under its limit and every port register within 45 ps of their mean
# arrival (sign-off allows 50), or no farther than before. A level's
# buffers above the clock pins within 10 ps of the insertion limit stay in
# SLVT: on the database that eco_tree left in that run the latest pin stood
# at 344.2 ps and the first whole level took it to 348.6 ps. The cells keep
# their footprint, so the routed wires stay. Timing is then repaired against the moved clocks, as
# in the ECO's second round, and the setup list for the shift round is
# written again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
set start $::env(FLC_BUILD)/10_eco_tree
set result $::env(FLC_BUILD)/10_eco_clock
set max_insertion 345.0
set max_skew 75.0
set max_port_distance 45.0

read_libraries
read_db $start.odb
source $::env(PLATFORM_HOME)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(FLC_CLOCK_LAYER)
set_layer_adjustments
foreach corner {ss ff} {
    read_spef -corner $corner $start.spef
}
read_constraints $::env(FLC_FUNC_SDC)
set_dont_use $::env(FLC_DONT_USE)

# Scheduled groups: offset written at SS and clock pins
set groups [dict create]
set members {}
set decode {}
set ingress {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_*_crc_check.decode_early_* $name]} {
        lappend decode $pin
    } elseif {[string match u_*_ingress.* $name]} {
        lappend ingress $pin
    }
}
dict set groups sram_early [list -120.0 [get_pins u_*_shadow_buffer.u_*.u_macro/clk]]
dict set groups decode_early [list -50.0 $decode]
dict set groups ingress_early [list $::env(FLC_INGRESS_OFFSET) $ingress]
dict for {group setting} $groups {
    if {![llength [lindex $setting 1]]} {
        error "no clock pins in the $group group"
    }
}
set all_core [concat [all_registers -clock [get_clocks core_clk] -clock_pins] [get_pins u_*_shadow_buffer.u_*.u_macro/clk]]

# The worst error of any member against its offset at either corner, the
# latest late arrival at SS, the unscheduled skew at each corner, and the
# port registers' widest distance from their mean arrival, which sign-off
# holds to 50 ps at each corner (every core_clk register but decode_early)
proc clock_figures {} {
    # Bring the arrivals up to date, as arrival_spread does
    sta::worst_slack_cmd max
    set unscheduled [unscheduled_pins]
    set figures [dict create worst 0.0 where "" ports 0.0]
    foreach corner {ss ff} {
        set times [lmap pin $unscheduled {clock_arrival $pin $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures skew_$corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$corner eq "ss"} {
            set slow_mean $mean
        }
        dict for {group setting} $::groups {
            lassign $setting offset pins
            set target [expr {$offset * $mean / $slow_mean}]
            set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
            if {$group eq "ingress_early"} {
                lappend times {*}$arrivals
            }
            set errors [lmap arrival $arrivals {expr {$arrival - $mean - $target}}]
            set low [tcl::mathfunc::min {*}$errors]
            set high [tcl::mathfunc::max {*}$errors]
            dict set figures $group.$corner [format "%+.1f to %+.1f" $low $high]
            foreach error [list $low $high] {
                if {abs($error) > [dict get $figures worst]} {
                    dict set figures worst [expr {abs($error)}]
                    dict set figures where "$group at $corner"
                }
            }
        }
        set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach bound [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] {
            if {abs($bound - $port_mean) > [dict get $figures ports]} {
                dict set figures ports [expr {abs($bound - $port_mean)}]
            }
        }
    }
    set latest 0.0
    foreach pin $::all_core {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
        }
    }
    dict set figures latest $latest
    return $figures
}

proc show_figures {label figures} {
    puts [format "eco clock: %s: worst member %.1f ps from its offset (%s); latest clock pin %.1f ps at SS; skew %.1f ps at SS, %.1f ps at FF; port registers within %.1f ps of their mean" \
        $label [dict get $figures worst] [dict get $figures where] [dict get $figures latest] \
        [dict get $figures skew_ss] [dict get $figures skew_ff] [dict get $figures ports]]
    foreach group {sram_early decode_early ingress_early} {
        puts "eco clock:     $group SS [dict get $figures $group.ss] ps, FF [dict get $figures $group.ff] ps from the offset"
    }
}

# Levels of the register tree below its first buffer
set levels {}
set current [get_cells clkbuf_regs_0_core_clk]
if {[llength $current] != 1} {
    error "found [llength $current] first buffers of the core_clk register tree, not 1"
}
while 1 {
    set next {}
    foreach cell $current {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[string match BUF* [get_property $load_cell ref_name]]} {
                lappend next $load_cell
            }
        }
    }
    if {![llength $next]} break
    lappend levels $next
    set current $next
}
puts "eco clock: [llength $levels] levels below the register tree's first buffer"

# Buffers of the tree above the clock pins whose late arrival at SS is
# within 10 ps of the insertion limit, which a level's move would take
# over it
proc hot_buffers {limit} {
    set hot [dict create]
    foreach pin $::all_core {
        if {[get_property $pin arrival_max_rise] <= $limit} continue
        set net [get_nets -of_objects $pin]
        while 1 {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $hot $name] || ![string match BUF* [get_property $cell ref_name]]} break
            dict set hot $name 1
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return $hot
}

set figures [clock_figures]
show_figures "as routed" $figures
set level_number 0
foreach level $levels {
    incr level_number
    set hot [hot_buffers [expr {$max_insertion - 10.0}]]
    set moved {}
    set held 0
    foreach cell $level {
        set master [get_property $cell ref_name]
        if {![string match *_SL $master]} continue
        if {[dict exists $hot [get_full_name $cell]]} {
            incr held
            continue
        }
        replace_cell $cell [regsub {_SL$} $master _L]
        lappend moved $cell $master
    }
    if {![llength $moved]} {
        puts "eco clock: level $level_number has no SLVT buffer to move ($held above the latest clock pins)"
        continue
    }
    set trial [clock_figures]
    show_figures "level $level_number ([expr {[llength $moved] / 2}] buffers in LVT, $held above the latest clock pins kept)" $trial
    # The port distance may stay over its margin where the level does not
    # widen it
    if {[dict get $trial worst] >= [dict get $figures worst] || [dict get $trial latest] > $max_insertion \
            || [dict get $trial skew_ss] > $max_skew || [dict get $trial skew_ff] > $max_skew \
            || ([dict get $trial ports] > $max_port_distance && [dict get $trial ports] > [dict get $figures ports])} {
        foreach {cell master} $moved {
            replace_cell $cell $master
        }
        puts "eco clock: level $level_number kept in SLVT"
        break
    }
    set figures $trial
}
show_figures "centred" $figures

# Repair timing against the moved clocks
set setup_wns [worst_slack -corner ss -max]
set hold_wns [worst_slack -corner ff -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco clock: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew or capacitance violations" \
    $setup_wns $hold_wns $electrical]
set hold_floor 5.0
if {$setup_wns < 0 || $hold_wns < $hold_floor || $electrical > 0} {
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin [expr {$::env(FLC_SETUP_MARGIN) + 10}]
    repair_timing -hold -hold_margin $::env(FLC_HOLD_MARGIN)

    # Legalize the new and resized cells around the others
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Route the nets of new, resized or moved cells
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco clock: $changed cells new, resized or moved, [dict size $touched] nets to route"
    global_route -end_incremental -congestion_report_file ${result}_congestion.rpt
    detailed_route -output_drc ${result}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {![string is integer -strict $violations]} {
        error "no violation count from the detailed router"
    }
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
} else {
    puts "eco clock: nothing to repair"
    if {[catch {string trim [exec cat ${start}_drc_count.txt]} violations] || ![string is integer -strict $violations]} {
        error "no violation count in ${start}_drc_count.txt"
    }
}
puts "eco clock: $violations routing violations"
set count [open ${result}_drc_count.txt w]
puts $count $violations
close $count

# Rename every net that is named like an instance, which a SPEF reader
# would take for a pin of that instance
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# Save before extraction, which drops the router's patches
finish_stage $result.odb
extract_routed $result.spef
write_schedule ${result}_schedule.rpt
show_figures "routed" [clock_figures]

# List the nets with little setup slack for the shift round
set names [open ${result}_setup.txt w]
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < 100.0} {
            puts $names [[sta::sta_to_db_net $net] getName]
            break
        }
    }
}
close $names
report_design_area
report_figures eco_clock drc_count $violations
report_paths
