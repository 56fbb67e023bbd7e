# Route again the clock tree nets that the routed ECO took the long way
#
# The first ECO round gives a slow leaf's far registers a copy of the leaf
# buffer on the leaf's input net, and its incremental global route then
# routes that tree net again with all the data nets. In the 1.2.2 layout run
# (ecb8d14) the tree net clknet_4_1__leaf_core_clock_regs, 12 leaf buffers
# and the copy in a box of 129 um half perimeter, came out at 242.1 um
# against 141.7 um after detailed routing: from its driver at (61.6, 87.2) um
# it ran 58 um down the west side on M7 and back up to the leaves at
# (75, 55) to (80, 72) um. Their inputs saw 193 to 208 ps of slew at SS
# against 84 to 98 ps before, and their 458 registers came 40 to 55 ps
# later: core_clk insertion 358.7 ps at SS, skew 81.6 ps at FF, both over
# their limits. With that net's wires as the route stage left them, the
# same database read 326.5 ps and 51.2 ps.
#
# A tree net is a clock net whose every load is the input of a buffer,
# inverter or clock gate. Its routed wire is a Steiner tree of its pins, no
# longer than their rectilinear spanning tree unless it goes round
# something. One whose wire is over 1.3 times that spanning tree has a
# detour: on the route stage's database of that run no tree net came over
# 1.15 times, and on the ECO's database clknet_4_1__leaf_core_clock_regs
# came 1.66 times (146.2 um of spanning tree).
#
# The incremental global route keeps a net's guides while its pins stay as
# they are, so a net that only loses its wires is routed again along the
# same detour: a first version of this stage took that net from 242.1 to
# 237.9 um. A detoured net therefore gets back the guides that the global
# route stage gave it, where the design's nets were routed together, with
# its present guides round any pin that it has gained since (the first ECO
# round's leaf copies). It then loses its wires and is routed again along
# them, against the wires of every other net.
#
# The ECO's full reroute has by then filled the lowest clock layer (M5)
# in the channels between the macros. Along the route stage's guides alone
# the router took the net to 157.9 um, but with 39.3 um of M3 and 14.9 um
# of M4 down the channel between the south macros, and the leaves at its
# far end saw 190 ps of slew at SS: core_clk insertion stayed at 358.6 ps.
# The guides' long runs on M5 therefore go up to M7, the top clock layer,
# which runs the same way and whose tracks in that channel carry only the
# power straps at its edges, with M5 and M6 at both ends of each run for
# the vias.
#
# The north sram_early rows' nets are routed again the same way. Their
# drivers stand at the register tree's first buffer with no repeater (see
# the clock tree stage), so the delay from driver to each macro's buffer is
# the wire's: on the 1.2.2 layout run's final database the north-east row's
# 104 um net, 64 um of it on M5, took 21.6 ps at FF from the driver's output
# to the far buffer's input (u_dn_shadow_buffer.u_crc_seq), and the north
# rows' macros came 16 to 28 ps later at FF than the south row's, which has
# a repeater among its macros. That macro stood 21.3 ps late of its offset
# at FF, over the 20 ps that the schedule allows, and no size of its buffer
# brought it in, since a larger buffer loads the same wire. Wire delay does
# not scale with the corner, so the error is worst at FF. M7 has about 0.65
# times the resistance and 0.86 times the capacitance of M5 per um
# (platform's layer RC), so the long M5 runs of these nets go up to M7. The
# south row keeps its wires: its macros sit 2 to 4 ps early at FF.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
set start $::env(FLC_BUILD)/10_eco
set result $::env(FLC_BUILD)/10_eco_tree
set detour_ratio 1.3

# Guides of the named nets in the global route stage's database, written
# by a session of their own, since one session holds one database
if {[info exists ::env(FLC_GUIDE_DUMP)]} {
    read_db $::env(FLC_BUILD)/9_route.odb
    set block [ord::get_db_block]
    set channel [open $::env(FLC_GUIDE_DUMP) w]
    foreach name $::env(FLC_GUIDE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the route stage's database"
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            error "net $name has no guides in the route stage's database"
        }
        foreach guide $guides {
            set box [$guide getBox]
            puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
        }
    }
    close $channel
    exit 0
}

read_libraries
read_db $start.odb
source $::env(PLATFORM_HOME)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(FLC_CLOCK_LAYER)
set_layer_adjustments
foreach corner {ss ff} {
    read_spef -corner $corner $start.spef
}
read_constraints $::env(FLC_FUNC_SDC)
set_dont_use $::env(FLC_DONT_USE)

# Routed wire length of a net in um, as the global router reports it
proc routed_length {net} {
    tee -quiet -variable text [list report_wire_length -net [$net getName] -detailed_route]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
        error "no routed length for [$net getName]: $text"
    }
    return $length
}

# Length of the rectilinear spanning tree of a net's pins, in um (Prim)
proc spanning_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    set count [llength $points]
    set reached [lrepeat $count 0]
    set distance [lrepeat $count Inf]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} continue
            if {$best < 0 || [lindex $distance $i] < [lindex $distance $best]} {
                set best $i
            }
        }
        lset reached $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $bx) + abs($y - $by)}]
            if {$d < [lindex $distance $i]} {
                lset distance $i $d
            }
        }
    }
    return [expr {$total / double($::dbu)}]
}

# Clock nets with a driver whose every load is a buffer, inverter or gate
proc tree_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set drivers 0
        set loads 0
        set tree 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
                continue
            }
            incr loads
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set tree 0
            }
        }
        if {$tree && $drivers == 1 && $loads > 0} {
            lappend nets $net
        }
    }
    return $nets
}

set detours {}
set trees [tree_nets]
foreach net $trees {
    set length [routed_length $net]
    set spanning [spanning_length $net]
    if {$length > $detour_ratio * $spanning} {
        lappend detours $net
        puts [format "eco tree: %s routed %.1f um against a spanning tree of %.1f um (%.2f times), %d pins" \
            [$net getName] $length $spanning [expr {$length / $spanning}] [llength [$net getITerms]]]
    }
}
puts "eco tree: [llength $detours] of [llength $trees] tree nets over $detour_ratio times their spanning tree"
foreach row {north_east north_west} {
    set net [$block findNet core_clock_sram_early_$row]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "no routed net core_clock_sram_early_$row"
    }
    if {[lsearch -exact $detours $net] < 0} {
        lappend detours $net
    }
    puts [format "eco tree: %s routed %.1f um against a spanning tree of %.1f um, lifted as an sram_early row" \
        [$net getName] [routed_length $net] [spanning_length $net]]
}

if {[llength $detours]} {
    # The route stage's guides of the detoured nets
    set dump ${result}_guides.txt
    file delete $dump
    set ::env(FLC_GUIDE_DUMP) $dump
    set ::env(FLC_GUIDE_NETS) [lmap net $detours {$net getName}]
    exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    unset ::env(FLC_GUIDE_DUMP)
    set stage_guides [dict create]
    set channel [open $dump]
    foreach line [split [string trim [read $channel]] "\n"] {
        dict lappend stage_guides [lindex $line 0] [lrange $line 1 end]
    }
    close $channel

    set tech [[ord::get_db] getTech]
    set reach [expr {int(1.2 * $dbu)}]
    set low_layer $::env(FLC_CLOCK_LAYER)
    set top_layer $::env(MAX_ROUTING_LAYER)
    set between_layers {}
    for {set level [expr {[[$tech findLayer $low_layer] getRoutingLevel] + 1}]} {$level < [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
        lappend between_layers [[$tech findRoutingLayer $level] getName]
    }
    foreach net $detours {
        set name [$net getName]
        if {![dict exists $stage_guides $name]} {
            error "no route stage guides for $name"
        }
        # Pins that no route stage guide covers
        set added {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set covered 0
            foreach guide [dict get $stage_guides $name] {
                lassign $guide layer via x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend added [list [$box xCenter] [$box yCenter]]
                puts "eco tree: $name has gained [[$iterm getInst] getName]/[[$iterm getMTerm] getName] since the route stage"
            }
        }
        # Keep the present guides within 1.2 um of such a pin, and take the
        # route stage's in place of the rest
        set kept 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set near 0
            foreach point $added {
                lassign $point x y
                if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                    set near 1
                }
            }
            if {$near} {
                incr kept
            } else {
                odb::dbGuide_destroy $guide
            }
        }
        # Runs on the lowest clock layer longer than two global route cells
        # go up to the top layer, with that layer and the layers between at
        # both ends
        set lifted 0
        foreach guide [dict get $stage_guides $name] {
            lassign $guide layer via x0 y0 x1 y1 congested term
            set boxes [list [list $layer $via $x0 $y0 $x1 $y1]]
            set cell [expr {min($x1 - $x0, $y1 - $y0)}]
            set long [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$layer eq $low_layer && $long > 2 * $cell} {
                set boxes [list [list $top_layer $top_layer $x0 $y0 $x1 $y1]]
                foreach between [concat $low_layer $between_layers] {
                    lappend boxes [list $between $between $x0 $y0 [expr {$x0 + $cell}] [expr {$y0 + $cell}]] \
                        [list $between $between [expr {$x1 - $cell}] [expr {$y1 - $cell}] $x1 $y1]
                }
                incr lifted
            }
            foreach box $boxes {
                lassign $box layer via x0 y0 x1 y1
                set rect [odb::Rect]
                $rect init $x0 $y0 $x1 $y1
                set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect $congested]
                $created setIsConnectedToTerm $term
            }
        }
        puts "eco tree: $name takes [llength [dict get $stage_guides $name]] route stage guides, $lifted of them lifted to $top_layer, and keeps $kept of its own"
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc ${result}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {![string is integer -strict $violations]} {
        error "no violation count from the detailed router"
    }
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
    foreach net $detours {
        set length [routed_length $net]
        set spanning [spanning_length $net]
        puts [format "eco tree: %s routed again, %.1f um (%.2f times its spanning tree)%s" [$net getName] $length \
            [expr {$length / $spanning}] [expr {$length > $detour_ratio * $spanning ? ", still a detour" : ""}]]
    }
} else {
    if {[catch {string trim [exec cat ${start}_drc_count.txt]} violations] || ![string is integer -strict $violations]} {
        error "no violation count in ${start}_drc_count.txt"
    }
}
puts "eco tree: $violations routing violations"
set count [open ${result}_drc_count.txt w]
puts $count $violations
close $count

# Save before extraction, which drops the router's patches
finish_stage $result.odb
extract_routed $result.spef
write_schedule ${result}_schedule.rpt
report_design_area
report_figures eco_tree drc_count $violations
report_paths
