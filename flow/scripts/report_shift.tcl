# Shift mode timing

# Time the final database under the shift constraints in a session of its
# own, because this OpenSTA crashes on a second mode in one session.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(FLC_BUILD)/final.odb
source $::env(PLATFORM_HOME)/setRC.tcl
read_constraints $::env(FLC_SHIFT_SDC)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLC_BUILD)/final.spef
}

# Report
puts [format "shift: setup WNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
