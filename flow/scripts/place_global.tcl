# Global placement and scan chains

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FLC_BUILD)/4_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so scan_mode gets its
# buffer by insert_buffer.
buffer_ports
insert_buffer -net [get_nets scan_mode] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Place globally
global_placement -timing_driven -density 0.55

# Give each constant pin its own tie cell next to it
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# Order flops along a serpentine of 5 um bands, west to east and back.
proc serpentine {flops} {
    set band 5000
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Connect one chain from its scan_in port to its scan_out port. Synthesis
# left a buffer between scan_out and its tie cell, which now takes the chain.
proc stitch {index flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set load $output
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set load [[$iterm getInst] findITerm A]
        }
    }
    $load disconnect
    $load connect $previous
}

# Sort the scan flops by clock
# The spare flops stay on no chain.
set core_flops {}
set ahb_flops {}
foreach cell [all_registers -cells -clock [get_clocks core_clk]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend core_flops $inst
    }
}
foreach cell [all_registers -cells -clock [get_clocks hclk]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend ahb_flops $inst
    }
}

# Find the decode_early registers
# They are the CRC-register bits that the retry mirror's decode reads, so
# they are found as the CRC-register flops in the fan-in of the mirror's
# registers.
set mirror_pins [get_pins -of_objects [get_cells $::env(FLC_MIRROR_REGISTERS)] -filter "direction == input"]
set early_names [dict create]
foreach cell [get_fanin -to $mirror_pins -flat -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    foreach pattern $::env(FLC_CRC_REGISTERS) {
        if {[string match $pattern $name]} {
            dict set early_names $name 1
        }
    }
}

# Keep the decode_early registers together
set early {}
set others {}
foreach flop [serpentine $core_flops] {
    if {[dict exists $early_names [string map {\\ {}} [$flop getName]]]} {
        if {![llength $early]} {
            set early_at [llength $others]
        }
        lappend early $flop
    } else {
        lappend others $flop
    }
}

if {![llength $early]} {
    error "no decode_early registers found in the fan-in of $::env(FLC_MIRROR_REGISTERS)"
}

# Cut the core_clk flops into fifteen chains of equal length
# The decode_early group goes in whole. Where a chain boundary falls inside
# it, the group moves to that boundary.
set chains 15
set total [llength $core_flops]
set bounds {}
for {set chain 0} {$chain <= $chains} {incr chain} {
    lappend bounds [expr {($total * $chain) / $chains}]
}
foreach bound $bounds {
    if {$bound > $early_at && $bound < $early_at + [llength $early]} {
        set early_at [expr {$bound - $early_at < $early_at + [llength $early] - $bound ? $bound : $bound - [llength $early]}]
    }
}
set order [linsert $others $early_at {*}$early]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
    stitch $chain $flops
    puts "chain $chain: [llength $flops] core_clk flops"
}
puts "decode_early: [llength $early] flops from position $early_at"

# Give the hclk flops the last chain
stitch 15 [serpentine $ahb_flops]
puts "chain 15: [llength $ahb_flops] hclk flops"

# Buffer the chain inputs at their pins
set dbu [expr {double([$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < 16} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set location [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu + 1.5}]]
    insert_buffer -net [get_nets "scan_in\[$chain\]"] \
        -buffer_cell BUFx2_ASAP7_75t_L -location $location \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# Place the spare cells
source [file join [file dirname [info script]] spare_place.tcl]

# Connect the supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format end
report_checks -path_delay max -fields {slew cap fanout}

finish_stage $::env(FLC_BUILD)/5_place_global.odb
