# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage $::env(FLC_BUILD)/8_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "8_grt.odb holds no global routes"
}

# Route in detail
set drc_report $::env(FLC_BUILD)/9_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(FLC_BUILD)/9_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
    error "no violation count from the detailed router"
}
puts "detailed route: $violations violations"
set count [open $::env(FLC_BUILD)/9_route_drc_count.txt w]
puts $count $violations
close $count

# Check the result
if {![design_is_routed]} {
    error "nets are left unrouted"
}
check_antennas
check_placement -verbose

# Save before extraction, which drops the router's patches
finish_stage $::env(FLC_BUILD)/9_route.odb

# Report with the routed wires extracted
extract_routed $::env(FLC_BUILD)/9_route.spef
write_schedule $::env(FLC_BUILD)/9_route_schedule.rpt
report_design_area
report_figures route drc_count $violations
report_paths
