# Global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
load_stage $::env(FLC_BUILD)/7_cts.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(FLC_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(FLC_CLOCK_LAYER)

# Leave tracks to the detailed router
set_layer_adjustments

# Route globally
# global_route stops on any overflow that its congestion passes leave, so a
# saved database has none.
pin_access
global_route -congestion_report_file $::env(FLC_BUILD)/8_grt_congestion.rpt -verbose
set overflow 0
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "%s before repair: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Repair against the routed wires
# Slew and capacitance are repaired with a fifth in hand, because detailed
# routing lengthens nets beyond their global routes: without it, 255 pins
# were over the kit's 320 ps slew limit after the trial route.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(FLC_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLC_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLC_BUILD)/8_grt_congestion_repair.rpt
check_placement -verbose
global_connect

# Repair antennas
repair_antennas -iterations 5
check_antennas

# Report
estimate_parasitics -global_routing
write_schedule $::env(FLC_BUILD)/8_grt_schedule.rpt
report_design_area
report_figures grt overflow $overflow
report_paths

finish_stage $::env(FLC_BUILD)/8_grt.odb
