# Hold repair in shift mode on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
set start $::env(FLC_BUILD)/10_eco_clock
set result $::env(FLC_BUILD)/10_eco_shift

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
read_constraints $::env(FLC_SHIFT_SDC)
set_dont_use $::env(FLC_DONT_USE)

# Time the gated registers
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so with scan_en at 1 the registers behind the gates would be untimed.
# Here scan_en stays 1 at every register's SE pin and is freed at the
# gates, which then pass scan_clk. It is static in shift, so its paths into
# the gates are not timed.
# The spare flops are left out, since their SE pins are tied low.
set gates [get_cells -filter "ref_name =~ ICG*" *]
unset_case_analysis [get_ports scan_en]
set scanned [lsearch -all -inline -not -glob [lmap cell [all_registers] {get_full_name $cell}] spare_*]
set_case_analysis 1 [get_pins -of_objects [get_cells $scanned] -filter "lib_pin_name == SE"]
set_input_delay 0 -clock scan_clk [get_ports scan_en]
set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
puts "eco shift: [llength $gates] clock gates pass scan_clk"
check_constrained

# Repair every path under the tree stage's margin
# No earlier stage repairs shift mode, so its paths get the margin that the
# functional paths got after the tree. Sign-off's extraction read the 1.0
# shift paths 2.6 ps worse than this session: a trace_ready path at +5.5 ps
# here was +2.9 ps there, under the 5 ps floor.
set hold_wns [tcl::mathfunc::min [worst_slack -corner ss -min] [worst_slack -corner ff -min]]
puts [format "eco shift: hold WNS %.1f ps, setup WNS %.1f ps at SS" $hold_wns [worst_slack -corner ss -max]]

if {$hold_wns < $::env(FLC_HOLD_MARGIN)} {
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # Keep hold buffers off the nets that functional setup needs
    # This session cannot see functional setup, so the functional round
    # lists every net with under 100 ps of setup slack at SS, which a delay
    # cell could use up.
    set held {}
    set names [open $::env(FLC_BUILD)/10_eco_clock_setup.txt]
    foreach name [split [string trim [read $names]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of the setup list is not in the database"
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    close $names
    puts "eco shift: [llength $held] nets with little functional setup slack held"

    repair_timing -hold -hold_margin $::env(FLC_HOLD_MARGIN)
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Stop if repair resized a cell
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            error "shift repair resized $name"
        }
    }

    # Legalize the new cells around the others
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Route the nets of new or moved cells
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
    puts "eco shift: $changed cells new or moved, [dict size $touched] nets to route"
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
    puts "eco shift: nothing to repair"
    if {[catch {string trim [exec cat ${start}_drc_count.txt]} violations] || ![string is integer -strict $violations]} {
        error "no violation count in ${start}_drc_count.txt"
    }
}
puts "eco shift: $violations routing violations"
set count [open ${result}_drc_count.txt w]
puts $count $violations
close $count

# Rename every net that is named like an instance
# A SPEF reader takes a node NET:N of such a net for pin N of the instance.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# Save before extraction, which drops the router's patches
finish_stage $result.odb
extract_routed $result.spef
puts [format "eco shift: hold WNS %.1f ps at FF, %.1f ps at SS after repair" \
    [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
report_design_area
report_figures eco_shift drc_count $violations
report_paths
