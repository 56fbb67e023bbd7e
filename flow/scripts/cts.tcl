# Clock tree and skew schedule

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
load_stage $::env(FLC_BUILD)/6_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, which is far above the
# 19 ohm/um of M5 where the tree is routed, and would size the tree for it.
set_wire_rc -clock -layer $::env(FLC_CLOCK_LAYER)

# Find the clock muxes at the tree roots
proc clock_mux {port} {
    set mux [get_cells -of_objects [get_nets $port]]
    if {[llength $mux] != 1} {
        error "$port drives [llength $mux] cells, not its clock mux alone"
    }
    return [sta::sta_to_db_inst $mux]
}

# Drive each tree from its clock pin
# Global placement leaves the muxes near scan_clk, and the tree builder would
# move them to the middle of the tree, so the port's own driver would pull
# 100 um of wire in either case. The mux is sized up and held at its pin,
# and a strong buffer after it drives the wire to the tree's first buffer.
# Both are SLVT, which takes 9 ps off every arrival.
foreach port {core_clk hclk} {
    set mux [clock_mux $port]
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
    set pin [[$block findBTerm $port] getBBox]
    $mux setLocation [$pin xCenter] [$pin yCenter]
    set output [[$mux findITerm Y] getNet]
    insert_buffer -net [get_nets [$output getName]] -buffer_cell BUFx16f_ASAP7_75t_SL \
        -location [list [expr {[$pin xCenter] / 1000.0}] [expr {[$pin yCenter] / 1000.0}]] \
        -buffer_name ${port}_root_buffer -net_name ${port}_root
}

# Buffer the mux inputs from the test pins
# The select and the scan clock come from an inverter and an AND gate beside
# the test pins, up to 230 um from the muxes, which an x1 output drives at
# 700 ps of slew. Each mux pin gets a chain of its own with a buffer every
# 100 um, from the driver on.
foreach port {core_clk hclk} {
    set mux [clock_mux $port]
    lassign [$mux getLocation] mux_x mux_y
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getName] eq $port} continue
        foreach source [$net getITerms] {
            if {[$source getIoType] eq "OUTPUT"} {
                lassign [[$source getInst] getLocation] x y
            }
        }
        set pin [[$iterm getMTerm] getName]
        set count [expr {int(ceil((abs($x - $mux_x) + abs($y - $mux_y)) / 100000.0))}]
        for {set step $count} {$step > 0} {incr step -1} {
            set location [list [expr {($mux_x + ($x - $mux_x) * $step / $count) / 1000.0}] \
                [expr {($mux_y + ($y - $mux_y) * $step / $count) / 1000.0}]]
            insert_buffer -net [get_nets -of_objects [get_pins [$mux getName]/$pin]] \
                -load_pins [get_pins [$mux getName]/$pin] -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
                -buffer_name ${port}_mux_${pin}_buffer -net_name ${port}_mux_${pin}
        }
    }
}

# Delay scan_clk into the hclk mux
# Under scan_clk the hclk tree, two levels deep, is far shorter than the core
# tree, whose mean arrival the AHB port budgets count from in shift. Four
# BUFx2 ahead of the mux's scan input add about 76 ps at SS and 42 ps at FF,
# which leaves about 20 ps of hold in shift to the AHB inputs and outputs
# alike at every corner. Functional mode never sees the chain.
set hclk_mux [clock_mux hclk]
set scan_input [get_pins [$hclk_mux getName]/B]
lassign [$hclk_mux getLocation] mux_x mux_y
for {set step 0} {$step < 4} {incr step} {
    insert_buffer -net [get_nets -of_objects $scan_input] -load_pins $scan_input \
        -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]] \
        -buffer_name hclk_mux_B_delay -net_name hclk_mux_B_delayed
}
detailed_placement
foreach port {core_clk hclk} {
    [clock_mux $port] setPlacementStatus FIRM
    [sta::sta_to_db_inst [get_cells ${port}_root_buffer*]] setPlacementStatus FIRM
}
set core_root [get_nets -of_objects [get_pins -of_objects [get_cells core_clk_root_buffer*] -filter "direction == output"]]
set ahb_root [get_nets -of_objects [get_pins -of_objects [get_cells hclk_root_buffer*] -filter "direction == output"]]
puts "tree roots: [get_full_name $core_root] [get_full_name $ahb_root]"

# Take the macro clock pins off the tree
# The tree builder would balance the macros against the registers. They are
# hung on a tap of their own after the tree is built.
set macro_pins [get_pins u_*_shadow_buffer.u_*.u_macro/clk]
if {[llength $macro_pins] != 10} {
    error "found [llength $macro_pins] macro clock pins, not 10"
}
foreach pin $macro_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne [sta::sta_to_db_net $core_root]} {
        error "[get_full_name $pin] is not on the core_clk root net [get_full_name $core_root]"
    }
    $iterm disconnect
}

# Take the flit port registers off the tree
# They form the ingress_early group, which is hung on leaf buffers of its
# own after the tree is built.
set ingress_pins [get_pins -of_objects [get_cells {u_dn_ingress.* u_up_ingress.*}] -filter "name == CLK"]
if {[llength $ingress_pins] != 1106} {
    error "found [llength $ingress_pins] flit port register clock pins, not 1106"
}
foreach pin $ingress_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne [sta::sta_to_db_net $core_root]} {
        error "[get_full_name $pin] is not on the core_clk root net [get_full_name $core_root]"
    }
    $iterm disconnect
}

# Build the core_clk and hclk trees
# The builder finds the roots from the clocks and balances the branches
# behind the clock gates. Clusters of up to 40 registers leave few enough
# clusters (212) for an H-tree of four levels.
clock_tree_synthesis -root_buf $::env(FLC_CLOCK_BUFFER) -buf_list $::env(FLC_CLOCK_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(FLC_CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(FLC_CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none
report_cts

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Nets of the core_clk tree above its clock gates, with the arrival at SS of
# their driver, which a scheduled group can be fed from. The groups' own
# buffers are left out.
proc tree_taps {root} {
    sta::worst_slack_cmd max
    set taps {}
    set queue [list [sta::sta_to_db_net $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "OUTPUT"} {
                lassign [$inst getLocation] x y
                set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                lappend taps [list $net [clock_arrival $driver ss] $x $y]
                continue
            }
            if {![string match BUF* [[$inst getMaster] getName]] || [string match *_early_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $taps
}

# Error of a group against its written offset, at SS and FF
# The offset is written at SS and scaled at FF by the ratio of the
# unscheduled means, as the schedule check judges it. The error returned is
# the mean of the two, so that the tap and cell chosen leave the two corners
# equally far from the schedule: the macros' wires speed up less at FF than
# the tree's cells, and a group set at SS alone came 10 to 16 ps late at FF.
proc group_error {name pins offset tap} {
    estimate_parasitics -placement
    set unscheduled [unscheduled_pins]
    set means [lmap corner {ss ff} {lindex [arrival_spread $unscheduled $corner] 0}]
    set errors {}
    set text {}
    foreach corner {ss ff} corner_mean $means {
        set target [expr {$offset * $corner_mean / [lindex $means 0]}]
        lassign [arrival_spread $pins $corner] group_mean group_min group_max
        lappend errors [expr {$group_mean - $corner_mean - $target}]
        append text [format " %s %+.1f ps (%+.1f to %+.1f) of %+.1f," $corner [expr {$group_mean - $corner_mean}] \
            [expr {$group_min - $corner_mean}] [expr {$group_max - $corner_mean}] $target]
    }
    set error [expr {([lindex $errors 0] + [lindex $errors 1]) / 2}]
    set cell [[[[ord::get_db_block] findInst ${name}_buffer] getMaster] getName]
    puts [format "schedule %s: %s on %s,%s error %+.1f ps" $name $cell [$tap getName] $text $error]
    return $error
}

# Feed a group's clock pins from a buffer of their own, on the net below root
# whose arrival best gives the group its offset from the unscheduled mean. The tap
# is chosen again from the measured error, because the wire to the tap and
# the buffer's delay are known only once they are in place. Where the taps
# are too far apart in time, the buffer is then sized, or swapped for a
# delay cell, a step at a time towards the offset.
proc schedule_group {name pins offset location root {flavour _L} {connect {}} {repeater 0}} {
    set block [ord::get_db_block]
    set tolerance 4.0
    set cells {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}

    # Create the buffer and move the pins to its net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t$flavour] ${name}_buffer]
    set group_net [odb::dbNet_create $block ${name}_clock]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach pin [expr {[llength $connect] ? $connect : $pins}] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $group_net
    }
    lassign $location gx gy
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    # Put a repeater at the tap for a group far from it
    # The repeater stands beside the tap's driver, so that the tree net sees
    # one input and the long wire to the group hangs on the repeater.
    if {$repeater} {
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t$flavour] ${name}_repeater]
        set trunk_net [odb::dbNet_create $block ${name}_trunk]
        $trunk_net setSigType CLOCK
        [$driver findITerm Y] connect $trunk_net
        $input connect $trunk_net
        $driver setPlacementStatus PLACED
        set input [$driver findITerm A]
    }

    # Choose the tap
    set mean [lindex [arrival_spread [unscheduled_pins] ss] 0]
    set needed [expr {$mean + $offset - 30.0}]
    set tried [dict create]
    while {[dict size $tried] < 8} {
        set best ""
        set best_score 1e9
        foreach tap [tree_taps $root] {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]
            set score [expr {abs($arrival - $needed) + 0.1 * $distance}]
            if {$score < $best_score} {
                set best_score $score
                set best $tap
            }
        }
        lassign $best net arrival tap_x tap_y
        if {[dict exists $tried $net]} break
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        if {$repeater} {
            $driver setLocation $tap_x $tap_y
        }
        set error [group_error $name $pins $offset $net]
        dict set tried $net $error
        if {abs($error) <= $tolerance} {
            return
        }
        set needed [expr {$arrival - $error}]
    }

    # Size the buffer on the nearest early tap and on the nearest late one
    set taps [dict create]
    dict for {candidate error} $tried {
        set side [expr {$error < 0 ? "early" : "late"}]
        if {![dict exists $taps $side] || abs($error) < abs([lindex [dict get $taps $side] 1])} {
            dict set taps $side [list $candidate $error]
        }
    }
    set best_error 1e9
    foreach {side step} {early 1 late -1} {
        if {![dict exists $taps $side]} continue
        lassign [dict get $taps $side] net error
        $input disconnect
        $input connect $net
        set index [lsearch $cells BUFx4]
        while 1 {
            if {abs($error) < abs($best_error)} {
                lassign [list $error $net [lindex $cells $index]] best_error best_net best_cell
            }
            incr index $step
            if {abs($error) <= $tolerance || $error * $step > 0 || $index < 0 || $index >= [llength $cells]} break
            $buffer swapMaster [[ord::get_db] findMaster [lindex $cells $index]_ASAP7_75t$flavour]
            set error [group_error $name $pins $offset $net]
        }
        $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t$flavour]
    }
    $input disconnect
    $input connect $best_net
    $buffer swapMaster [[ord::get_db] findMaster ${best_cell}_ASAP7_75t$flavour]
    # A group that the taps and cells leave more than 8 ps off is kept as it
    # is, since the routed tree shifts the groups by up to 13 ps against the
    # mean and sign-off judges the routed offsets. Beyond 40 ps the schedule
    # has failed.
    if {abs($best_error) > 40.0} {
        error [format "schedule %s: the nearest taps and cells leave %+.1f ps" $name $best_error]
    }
    if {abs($best_error) > 2 * $tolerance} {
        puts [format "schedule %s: the nearest taps and cells leave %+.1f ps" $name $best_error]
    }
    puts [format "schedule %s: %s kept, error %+.1f ps" $name $best_cell $best_error]
}

# Size a group's buffer again on its tap, a step at a time towards the offset
# Strengthened tap drivers and the other groups' wires move a group after it
# was scheduled, which left the ten macros spread over 17 ps at SS.
proc trim_group {name pins offset {flavour _L}} {
    set inst [[ord::get_db_block] findInst ${name}_buffer]
    set tap [[$inst findITerm A] getNet]
    set cells {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    set index [lsearch $cells [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]]
    set error [group_error $name $pins $offset $tap]
    lassign [list $error $index] best_error best_index
    set step [expr {$error > 0 ? -1 : 1}]
    while {abs($error) > 2.0} {
        incr index $step
        if {$index < 0 || $index >= [llength $cells]} break
        $inst swapMaster [[ord::get_db] findMaster [lindex $cells $index]_ASAP7_75t$flavour]
        set error [group_error $name $pins $offset $tap]
        if {abs($error) < abs($best_error)} {
            lassign [list $error $index] best_error best_index
        }
        if {$error * $step > 0} break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $cells $best_index]_ASAP7_75t$flavour]
    puts [format "trim %s: %s kept, error %+.1f ps" $name [lindex $cells $best_index] $best_error]
}

# Report the tree as built
lassign [arrival_spread [unscheduled_pins] ss] mean least greatest
puts [format "tree: unscheduled core_clk registers at SS from %.1f to %.1f ps, mean %.1f ps" $least $greatest $mean]

# Schedule sram_early
# Each macro gets its own buffer beside its clock pin, 120 ps before the
# unscheduled mean at SS, so that the macros' 50 ps input hold is met at FF
# without hold buffers. The buffers hang on BUFx24 drivers of their own on
# the root net: one for the south row beside the root buffer, and two for the
# north row, its east and west halves, beside the register tree's first
# buffer, where that net ends. Each driver loads the root net with one
# input only. The buffers and their drivers are SLVT, since the north row's
# macros are only just early enough. Hung on the register tree's first
# buffer itself, the macro wires made every register about 23 ps later in
# the second full run, with a BUFx24 for each macro at the tree's first
# buffer the registers came 45 ps later, and with one driver for the whole
# north row its macros were 9 to 17 ps late.
set tree_root [get_cells clkbuf_regs_0_core_clk]
if {[llength $tree_root] != 1} {
    error "found [llength $tree_root] first buffers of the core_clk register tree, not 1"
}
set tree_root [sta::sta_to_db_inst $tree_root]
if {[[$tree_root findITerm A] getNet] ne [sta::sta_to_db_net $core_root]} {
    error "[$tree_root getName] is not on the core_clk root net"
}
set root_driver [sta::sta_to_db_inst [get_cells core_clk_root_buffer*]]

# Sort the macro clock pins into rows
set middle [expr {[[$block getDieArea] yMax] / 2}]
set centre [lindex [$tree_root getLocation] 0]
set rows [dict create]
foreach pin $macro_pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set row south
    if {[$box yCenter] > $middle} {
        set row [expr {[$box xCenter] > $centre ? "north_east" : "north_west"}]
    }
    dict lappend rows $row $pin
}

proc row_centre {pins} {
    set xs [lmap pin $pins {[[sta::sta_to_db_pin $pin] getBBox] xCenter}]
    set ys [lmap pin $pins {[[sta::sta_to_db_pin $pin] getBBox] yCenter}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Give each row a driver at its source
# The south row's driver stands beside the root buffer, 75 um of wire from
# its macros, and its wire gets a repeater among them. The driver's wire is
# then one point-to-point wire into the repeater, and the repeater drives
# only the short branches to the macros' buffers. Driven straight from the
# root, the row's net spread over 200 um, wire made up most of the delay to
# its macros, and they came 10 to 16 ps late of the scaled offset at FF,
# since wire delay does not scale with the corner as the cells do. The
# north rows' drivers stand at the register tree's first buffer, within
# 110 um of their macros, and take no repeater: with one, their far macros
# came 25 ps late at SS when the tree was built. Standing among its macros
# on a branch of the root net, the north-east driver made the registers
# later and left the south row 10 to 20 ps early.
foreach {row place} [list north_west $tree_root north_east $tree_root south $root_driver] {
    set row_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] core_clk_sram_early_${row}]
    set row_net [odb::dbNet_create $block core_clock_sram_early_${row}]
    $row_net setSigType CLOCK
    [$row_root findITerm A] connect [sta::sta_to_db_net $core_root]
    [$row_root findITerm Y] connect $row_net
    $row_root setLocation {*}[$place getLocation]
    $row_root setPlacementStatus PLACED
    if {$row ne "south"} continue

    set trunk_net [odb::dbNet_create $block core_clock_sram_early_${row}_trunk]
    $trunk_net setSigType CLOCK
    [$row_root findITerm Y] disconnect
    [$row_root findITerm Y] connect $trunk_net
    lassign [row_centre [dict get $rows $row]] x y
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] core_clk_sram_early_${row}_repeater]
    [$repeater findITerm A] connect $trunk_net
    [$repeater findITerm Y] connect $row_net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "schedule: %s row of %d macros, repeater at (%.1f, %.1f) um" $row [llength [dict get $rows $row]] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
detailed_placement

# Schedule each macro on its row
set groups {}
dict for {row pins} $rows {
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set name [string map {. _} [regsub {\.u_macro$} [[$iterm getInst] getName] {}]]
        schedule_group ${name}_sram_early [list $pin] -120.0 [list [$box xCenter] [$box yCenter]] \
            [get_nets core_clock_sram_early_${row}] _SL
        lappend groups [list ${name}_sram_early [list $pin] -120.0 _SL]
    }
}

# Schedule decode_early
# The CRC-register bits that the control decode reads launch 50 ps early, to
# give the decode and mirror update loop that time. Each direction's bits
# get a buffer of their own at their centre.
foreach direction {dn up} {
    set pins [get_pins u_${direction}_crc_check.decode_early_*/CLK]
    if {![llength $pins]} {
        error "no decode_early registers in u_${direction}_crc_check"
    }
    set xs [lmap pin $pins {[[sta::sta_to_db_pin $pin] getBBox] xCenter}]
    set ys [lmap pin $pins {[[sta::sta_to_db_pin $pin] getBBox] yCenter}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    schedule_group ${direction}_decode_early $pins -50.0 $centre $core_root
    lappend groups [list ${direction}_decode_early $pins -50.0]
}

# Schedule ingress_early
# The flit inputs are timed from the mean register arrival, and their port
# registers would be among the tree's latest leaves, which cost two delay
# cells on most of the 1,106 inputs at FF. The port registers are clocked
# early instead, in clusters of about 40 by place, each on a leaf buffer of
# its own. Each direction's leaf buffers hang on one group buffer at their
# centre, fed by a repeater beside the driver of the tree net that it taps,
# so that the tree sees one input and the group's long wire hangs on the
# repeater. With that wire on the tapped net, every register came 30 ps
# later at SS, and with each leaf buffer on a tree net near it, the nets
# with early enough arrivals lay too far away.
set ingress_offset $::env(FLC_INGRESS_OFFSET)
set ingress_cluster 40
# The leaves keep to BUFx6f and stronger, so that their 40 clock pins keep a
# sharp edge, and the group buffer gives the offset.
set ingress_cells {BUFx12f BUFx10 BUFx8 BUFx6f}
set ingress_leaves {}
foreach direction {dn up} {
    set pins [get_pins -of_objects [get_cells u_${direction}_ingress.*] -filter "name == CLK"]
    set sorted [lsort -integer -index 1 [lmap pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        list $pin [$box yCenter] [$box xCenter]
    }]]
    set count [expr {int(ceil([llength $sorted] / double($ingress_cluster)))}]
    set leaf_inputs {}
    set xs {}
    set ys {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        set members [lrange $sorted $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set name ${direction}_ingress_early_leaf_${index}
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $name]
        set leaf_net [odb::dbNet_create $block ${name}_clock]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        foreach member $members {
            [sta::sta_to_db_pin [lindex $member 0]] connect $leaf_net
        }
        $leaf setLocation [expr {int($x)}] [expr {int($y)}]
        $leaf setPlacementStatus PLACED
        lappend ingress_leaves [list $leaf [lmap member $members {lindex $member 0}]]
        lappend leaf_inputs [get_pins $name/A]
        lappend xs $x
        lappend ys $y
    }
    puts "schedule: ${direction}_ingress_early, [llength $pins] registers on $count leaf buffers"
    set centre [list [expr {int([tcl::mathop::+ {*}$xs] / $count)}] [expr {int([tcl::mathop::+ {*}$ys] / $count)}]]
    schedule_group ${direction}_ingress_early $pins $ingress_offset $centre $core_root _SL $leaf_inputs 1
    lappend groups [list ${direction}_ingress_early $pins $ingress_offset _SL]
}

# Errors of the ingress_early leaves against the offset, at SS and FF
# As for the other groups, the error is the mean of the two corners' errors,
# with the FF target scaled by the ratio of the unscheduled means.
proc ingress_errors {leaves offset} {
    estimate_parasitics -placement
    set means [lmap corner {ss ff} {lindex [arrival_spread [unscheduled_pins] $corner] 0}]
    set errors {}
    foreach item $leaves {
        lassign $item leaf pins
        set error 0.0
        foreach corner {ss ff} corner_mean $means {
            set target [expr {$offset * $corner_mean / [lindex $means 0]}]
            set error [expr {$error + ([lindex [arrival_spread $pins $corner] 0] - $corner_mean - $target) / 2}]
        }
        lappend errors $error
    }
    return $errors
}

# Size each leaf a step at a time towards the offset, so the clusters line up
proc size_ingress_leaves {leaves offset cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set stepped 0
        set errors [ingress_errors $leaves $offset]
        foreach item $leaves error $errors {
            set leaf [lindex $item 0]
            if {abs($error) <= 2.0} continue
            set index [lsearch $cells [regsub {_ASAP7_75t_.*$} [[$leaf getMaster] getName] {}]]
            incr index [expr {$error > 0 ? -1 : 1}]
            if {$index < 0 || $index >= [llength $cells]} continue
            $leaf swapMaster [[ord::get_db] findMaster [lindex $cells $index]_ASAP7_75t_SL]
            incr stepped
        }
        puts [format "schedule ingress_early: round %d, leaf errors %+.1f to %+.1f ps, %d leaf buffers sized" $round \
            [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $stepped]
        if {!$stepped} break
    }
}
detailed_placement
size_ingress_leaves $ingress_leaves $ingress_offset $ingress_cells 4

# Strengthen the tree buffers that drive a group's wire
# The group wires reach the macro rows from taps near the root, and their
# load on the trunk made every register about 23 ps later. A BUFx24 on each
# tapped net takes only 2 ps off the latest arrival at SS once the tree is
# timed again after repair (346.0 to 343.6 ps), because the long wire from
# the root at the south edge, not the tap load, sets most of that delay.
set strengthened {}
foreach inst [$block getInsts] {
    if {![string match *_early_buffer [$inst getName]] || [string match *_ingress_early_buffer [$inst getName]]} continue
    set tap [[$inst findITerm A] getNet]
    foreach iterm [$tap getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq $::env(FLC_CLOCK_BUFFER) && [lsearch $strengthened [$driver getName]] < 0} {
            $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
            lappend strengthened [$driver getName]
        }
    }
}
puts "tree: [llength $strengthened] tap drivers strengthened: $strengthened"

# Legalize the group buffers, and size them again
detailed_placement
foreach group $groups {
    trim_group {*}$group
}
size_ingress_leaves $ingress_leaves $ingress_offset $ingress_cells 3
detailed_placement

# Order each scan chain by clock leaf
# The chains were stitched by place before the tree existed, so half their
# links joined flops on different leaf nets, up to 50 ps apart at FF, and
# hold repair gave nearly every link a buffer. Each chain keeps its flops,
# its head and its last flop, whose output net may also feed logic on its
# way to scan_out. The other flops are taken leaf by leaf. The next leaf is
# the nearest of those within 5 ps of the latest arrival at FF left, so a
# link between leaves is captured at most 5 ps after it launches, which the
# 10 ps that a link within a leaf has without buffers covers. Within a leaf
# the next flop is the nearest.
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

# Flops of one chain in order, with the net that feeds the first and the pin
# on the last flop's output net that leads to scan_out
proc chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set next [chain_next $net]
        if {[llength $next] > 1} {
            error "chain $index forks after [llength $flops] flops"
        }
        if {![llength $next]} break
        if {![llength $flops]} {
            set head [[lindex $next 0] getNet]
        }
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] "scan_out\[$index\]"]} {
                set tail $iterm
            }
        }
    }
    if {![llength $flops] || $tail eq ""} {
        error "chain $index does not run from scan_in to scan_out"
    }
    return [list $head $flops $tail]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
# Note every pin on each net but the scan inputs, which the order must keep
proc net_loads {} {
    set loads [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        dict set loads [$net getName] [lsort $pins]
    }
    return $loads
}

proc distance {flop x y} {
    lassign [$flop getLocation] fx fy
    return [expr {abs($fx - $x) + abs($fy - $y)}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set loads_before [net_loads]
set chain_links 0
set leaf_links 0
for {set index 0} {$index < 16} {incr index} {
    lassign [chain_flops $index] head flops tail
    set last [lindex $flops end]
    set leaves [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set arrivals [dict create]
    dict for {leaf members} $leaves {
        dict set arrivals $leaf [clock_arrival [get_pins "[[lindex $members 0] getName]/CLK"] ff]
    }
    set order {}
    lassign [[lindex $flops 0] getLocation] x y
    while {[dict size $leaves]} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set best ""
        set best_distance 1e18
        dict for {leaf members} $leaves {
            if {[dict get $arrivals $leaf] < $latest - 5.0} continue
            foreach flop $members {
                if {[distance $flop $x $y] < $best_distance} {
                    lassign [list $leaf [distance $flop $x $y]] best best_distance
                }
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        dict unset arrivals $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance 1e18
            for {set position 0} {$position < [llength $members]} {incr position} {
                set flop_distance [distance [lindex $members $position] $x $y]
                if {$flop_distance < $nearest_distance} {
                    lassign [list $position $flop_distance] nearest nearest_distance
                }
            }
            set flop [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $flop
            lassign [$flop getLocation] x y
        }
    }
    lappend order $last
    foreach flop $order {
        [$flop findITerm SI] disconnect
    }
    set previous $head
    set count [dict create]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        dict set count [[[$flop findITerm CLK] getNet] getName] 1
    }
    incr chain_links [expr {[llength $order] - 1}]
    incr leaf_links [expr {[dict size $count] - 1}]
    puts "chain $index: [llength $order] flops on [dict size $count] leaf nets"
}
puts "chains: at least $leaf_links of $chain_links links between leaf nets"

# Stop if the order moved any pin but a scan input
set loads_after [net_loads]
dict for {net pins} $loads_before {
    if {![dict exists $loads_after $net] || [dict get $loads_after $net] ne $pins} {
        error "ordering the chains changed the pins of net $net"
    }
}

# Remove the buffers that fed only a chain link
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    puts "chains: [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Write the measured schedule
write_schedule $::env(FLC_BUILD)/7_cts_schedule_before_repair.rpt

# Time the ports against the built tree
# The constraints count port budgets from the mean register arrival, which
# exists only now.
set ::clock_tree_built 1
read_constraints $::env(FLC_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, at both corners
# scan_en is free in these constraints, so the chain links are hold-repaired
# here as well as the functional paths.
repair_timing -setup -setup_margin $::env(FLC_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
# Free the delay cells for hold repair. The platform's *xp* pattern bars
# them, and with buffers alone the flit port registers took 7,800 of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(FLC_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Give the trunk double spacing
# Only the nets from each root down to the clock gates and the leaf buffers
# get the rule. The leaf nets keep the default rule, because their many pins
# would crowd M5 to M7. The gated branches keep it too: they are short, and
# with the rule on them global routing piled up to 200 routes on one
# 24-track cell beside the comparators' clock gates and never converged.
# The width stays at the minimum, since the width tables of M5 to M7 allow
# five times it but not twice: with double width the router left 1,150
# RECTONLY markers on the trunk after ten passes.
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032 M7 0.032} -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk 0
foreach root [list $core_root $ahb_root] {
    set queue [list [sta::sta_to_db_net $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
    }
}
puts "clock trunk: $trunk nets with double spacing"

# Report
estimate_parasitics -placement
write_schedule $::env(FLC_BUILD)/7_cts_schedule.rpt
report_design_area
report_figures cts
report_paths

finish_stage $::env(FLC_BUILD)/7_cts.odb
