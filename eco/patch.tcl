# Counters that clear on a read

source $::env(FLC_SCRIPTS)/common.tcl
source $::env(FLC_SCRIPTS)/report.tcl
source $::env(FLC_SCRIPTS)/routing.tcl
set ::clock_tree_built 1
set start $::env(FLC_ECO_START)
set result $::env(FLC_ECO_BUILD)/11_patch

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
puts [format "patch: start setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min]]

# Index the registers by their RTL names
# Synthesis appends the flop type after a dollar sign, as in
# u_mailbox.access$_SDFF_PP0_.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> rtl_name]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}
puts "patch: [dict size $registers] registers indexed"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "register $name is not in the database"
    }
    return [dict get $::registers $name]
}

# Every flop of the kit has only an inverted output, so each register's QN
# net carries the complement of its RTL value.
proc inverted {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "register $name drives nothing"
    }
    return $net
}

# Take out the fill, which goes back in the finishing stage, and open the
# incremental global route before the netlist changes
remove_fillers
global_route -start_incremental

set start_cells [get_cells *]
set db [ord::get_db]

# Add a cell beside the register that it serves
# The cell goes at the register's origin, and the legalization below moves
# it to the nearest free site.
set added {}
proc add_cell {name master inputs near} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "cannot add cell eco_$name"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block eco_${name}_net]
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $output
}

# Put a cell between a register's D pin and the net that drives it
set old_data {}
proc data_net {register} {
    set pin [$register findITerm D]
    set net [$pin getNet]
    $pin disconnect
    lappend ::old_data $net
    return $net
}

proc drive_data {register net} {
    [$register findITerm D] connect $net
}

# Decode a read of a counter
# A read is the mailbox's access pulse with the write bit low, outside the
# core reset, in the low register region (address bits 11 to 7 low). The
# counter words 8 to 15 have bits 6 and 5 at 0 and 1, and words 16 to 20 at
# 1 and 0, and bits 4 to 2 select the word within the group.
set access [register u_mailbox.access]
set access_high [add_cell access_high INVx1_ASAP7_75t_L [list A [inverted u_mailbox.access]] $access]
foreach bit {2 3 4 5 6} {
    set address_high($bit) [add_cell address_high_$bit INVx1_ASAP7_75t_L \
        [list A [inverted u_mailbox.access_addr\[$bit\]]] [register u_mailbox.access_addr\[$bit\]]]
    set address_low($bit) [inverted u_mailbox.access_addr\[$bit\]]
}
set upper_low [add_cell upper_low AND4x1_ASAP7_75t_L [list \
    A [inverted u_mailbox.access_addr\[11\]] B [inverted u_mailbox.access_addr\[10\]] \
    C [inverted u_mailbox.access_addr\[9\]] D [inverted u_mailbox.access_addr\[8\]]] $access]
set read [add_cell read AND4x1_ASAP7_75t_L [list \
    A $access_high B [inverted u_mailbox.access_write] C [inverted rst] D $upper_low] $access]
set group(0) [add_cell read_words_8_15 AND4x1_ASAP7_75t_L [list \
    A $read B [inverted u_mailbox.access_addr\[7\]] C $address_low(6) D $address_high(5)] $access]
set group(1) [add_cell read_words_16_23 AND4x1_ASAP7_75t_L [list \
    A $read B [inverted u_mailbox.access_addr\[7\]] C $address_high(6) D $address_low(5)] $access]
for {set word 0} {$word < 8} {incr word} {
    set inputs {}
    foreach bit {2 3 4} pin {A B C} {
        lappend inputs $pin [expr {($word >> ($bit - 2)) & 1 ? $address_high($bit) : $address_low($bit)}]
    }
    set select($word) [add_cell read_word_$word AND3x1_ASAP7_75t_L $inputs $access]
}

# Restart each counter at its step on a read
# Bits above the step are held low by an AND with the inverted read. The
# one-bit counters need no step net: without a clear, D of bit 0 is the bit
# XOR the step, so XOR with the bit once more leaves the step. TRACE_DROP
# adds the four-bit drop count, which is taken from its register.
set counters 13
for {set counter 0} {$counter < $counters} {incr counter} {
    set word [expr {8 + $counter}]
    set base u_regs.g_counter\[$counter\].counter_q
    set first [register $base\[0\]]
    set read_low($counter) [add_cell read_low_$counter NAND2x1_ASAP7_75t_L \
        [list A $group([expr {$word >> 3 == 1 ? 0 : 1}]) B $select([expr {$word & 7}])] $first]
    if {$counter == 12} {
        set read_high [add_cell read_high_$counter INVx1_ASAP7_75t_L [list A $read_low($counter)] $first]
        for {set bit 0} {$bit < 4} {incr bit} {
            set flop [register $base\[$bit\]]
            set step [add_cell step_${counter}_$bit INVx1_ASAP7_75t_L \
                [list A [inverted u_trace.dropped_q\[$bit\]]] $flop]
            drive_data $flop [add_cell next_${counter}_$bit AO22x1_ASAP7_75t_L \
                [list A1 $read_high A2 $step B1 $read_low($counter) B2 [data_net $flop]] $flop]
        }
        set low_bits 4
    } else {
        set flop $first
        set kept [add_cell kept_${counter}_0 NOR2x1_ASAP7_75t_L \
            [list A $read_low($counter) B [inverted $base\[0\]]] $flop]
        drive_data $flop [add_cell next_${counter}_0 XOR2x1_ASAP7_75t_L [list A [data_net $flop] B $kept] $flop]
        set low_bits 1
    }
    for {set bit $low_bits} {$bit < 32} {incr bit} {
        set flop [register $base\[$bit\]]
        drive_data $flop [add_cell next_${counter}_$bit AND2x2_ASAP7_75t_L \
            [list A [data_net $flop] B $read_low($counter)] $flop]
    }
}

# Return the new ID
# ID is word 0, so an access with address bits 7 to 2 low loads local_data_q
# with it, whatever the region. Bit 0 goes low and bit 1 high.
set id_low [add_cell id_low_bits AND3x1_ASAP7_75t_L [list \
    A [inverted u_mailbox.access_addr\[7\]] B $address_low(6) C $address_low(5)] $access]
set id_high [add_cell id_high_bits AND3x1_ASAP7_75t_L [list \
    A $address_low(4) B $address_low(3) C $address_low(2)] $access]
set id_read_low [add_cell id_read_low NAND3x1_ASAP7_75t_L [list A $access_high B $id_low C $id_high] $access]
set id_read_high [add_cell id_read_high INVx1_ASAP7_75t_L [list A $id_read_low] $access]
set flop [register u_regs.local_data_q\[0\]]
drive_data $flop [add_cell id_bit_0 AND2x2_ASAP7_75t_L [list A [data_net $flop] B $id_read_low] $flop]
set flop [register u_regs.local_data_q\[1\]]
drive_data $flop [add_cell id_bit_1 OR2x2_ASAP7_75t_L [list A [data_net $flop] B $id_read_high] $flop]
puts "patch: [llength $added] cells added, [llength $old_data] register inputs moved behind them"

# Keep every cell of the start database as it is
# Repair may add buffers and size the new cells, but resizes no other cell.
set_dont_touch $start_cells

# Buffer the read decode's loads, then place the new cells around the others
# Every other cell is locked, so that the legalizer moves only the new ones.
repair_design
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets
# The nets that lost a register input or gained a new load lose their
# wires, and the new nets have none. Every other net keeps its wires.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $old_data {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file ${result}_congestion.rpt
detailed_route -output_drc ${result}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
    error "no violation count from the detailed router"
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}
puts "patch: $violations routing violations"
set count [open ${result}_drc_count.txt w]
puts $count $violations
close $count
set names [open ${result}_nets.txt w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names

# Save before extraction, which drops the router's patches
finish_stage $result.odb
extract_routed $result.spef
report_figures patch drc_count $violations
report_paths
