# Fill and final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage $::env(FLC_BUILD)/10_eco_shift.odb
set block [ord::get_db_block]

# Read the violation count of the last detailed route
set count_file $::env(FLC_BUILD)/10_eco_shift_drc_count.txt
if {[catch {string trim [exec cat $count_file]} violations] || ![string is integer -strict $violations]} {
    error "no violation count in $count_file"
}

# Fill every row
filler_placement $::env(FLC_FILL_CELLS)
global_connect
check_placement -verbose

# Stop on an unplaced cell
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced cells are not placed"
}

# Check both supply nets
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# Save the database and the DEF before extraction, which drops the router's patches
write_def $::env(FLC_BUILD)/final.def
finish_stage $::env(FLC_BUILD)/final.odb

# Report with the routed wires extracted
extract_routed $::env(FLC_BUILD)/final.spef
report_design_area
report_figures finish drc_count $violations
report_paths
