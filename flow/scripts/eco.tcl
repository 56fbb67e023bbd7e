# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(FLC_BUILD)/9_route.odb
source $::env(PLATFORM_HOME)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(FLC_CLOCK_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# Read the parasitics that the route stage extracted. Extracting here would
# drop the router's patches from the database, and the detailed router then
# finds thousands of broken nets and crashes.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLC_BUILD)/9_route.spef
}

# Read the constraints once the parasitics are in
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Picked before the parasitics, that
# register was 29 ps later than the mean at FF in the first full run, so the
# repair saw 26 ps of hold on chain heads that sign-off read at -3.1 ps.
read_constraints $::env(FLC_FUNC_SDC)
set_dont_use $::env(FLC_DONT_USE)

# Read the violation count that detailed routing left
set count_file $::env(FLC_BUILD)/9_route_drc_count.txt
if {[catch {string trim [exec cat $count_file]} violations] || ![string is integer -strict $violations]} {
    error "no violation count in $count_file"
}

# Count what is left to repair
set setup_wns [worst_slack -corner ss -max]
set hold_wns [worst_slack -corner ff -min]
# The fanout count is left out, because it crashes this OpenROAD on the
# extracted database (CheckFanouts::check) and the kit sets no fanout limit.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew or capacitance violations" \
    $setup_wns $hold_wns $electrical]

if {$setup_wns < 0 || $hold_wns < 0 || $electrical > 0} {
    # Repair, and legalize the new and resized cells
    remove_fillers
    global_route -start_incremental
    # Slew, capacitance and setup are repaired with margins that the full
    # reroute below eats into: in the second full run, 10% of slew margin
    # left 18 pins up to 45 ps over the 320 ps limit, and 10 ps of setup
    # margin came out at -3.0 ps on a trace FIFO write.
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin [expr {$::env(FLC_SETUP_MARGIN) + 20}]
    # Hold is repaired with 10 ps more in hand than at the earlier stages,
    # because every net is routed again afterwards: on the trial database
    # hold at FF went from +3.6 ps to -4.2 ps through the ECO's route.
    repair_timing -hold -hold_margin [expr {$::env(FLC_HOLD_MARGIN) + 10}]
    detailed_placement
    check_placement -verbose
    global_connect

    # Take the wires off every signal net
    # Rerouting only the nets of new, resized or moved cells stopped the
    # router on a pin without an access point (DRT-1231), on cells that had
    # not changed, and again with the nets of every cell within 2 um of a
    # change rerouted as well. Every signal net is therefore routed again
    # from the updated global routes.
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $rerouted nets to route again"

    # Route
    global_route -end_incremental -congestion_report_file $::env(FLC_BUILD)/10_eco_congestion.rpt
    detailed_route -output_drc $::env(FLC_BUILD)/10_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {![string is integer -strict $violations]} {
        error "no violation count from the detailed router"
    }
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
} else {
    puts "eco: nothing to repair"
}
puts "eco: $violations routing violations"
set count [open $::env(FLC_BUILD)/10_eco_drc_count.txt w]
puts $count $violations
close $count

# Rename every net that is named like an instance
# A SPEF reader takes a node NET:N of such a net for pin N of the instance,
# and leaves the net without parasitics. The clock tree stage named the
# hclk scan-clock delay chain so in the second full run.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from instances"

# Save before extraction, which drops the router's patches
finish_stage $::env(FLC_BUILD)/10_eco.odb

# Report with the routed wires extracted
extract_routed $::env(FLC_BUILD)/10_eco.spef
report_design_area
report_figures eco drc_count $violations
report_paths
