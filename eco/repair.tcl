# Timing repair after the counter patch

source $::env(FLC_SCRIPTS)/common.tcl
source $::env(FLC_SCRIPTS)/report.tcl
source $::env(FLC_SCRIPTS)/routing.tcl
set ::clock_tree_built 1

# Choose the mode
# OpenSTA holds one mode a session, so functional mode is repaired first
# and shift mode in a session of its own on that result.
set mode $::env(FLC_ECO_MODE)
if {$mode eq "func"} {
    set start $::env(FLC_ECO_BUILD)/11_patch
    set result $::env(FLC_ECO_BUILD)/12_func
    set sdc $::env(FLC_FUNC_SDC)
} else {
    set start $::env(FLC_ECO_BUILD)/12_func
    set result $::env(FLC_ECO_BUILD)/13_shift
    set sdc $::env(FLC_SHIFT_SDC)
}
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
read_constraints $sdc
set_dont_use $::env(FLC_DONT_USE)

# Time the gated registers in shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so with scan_en set to 1 the registers behind the clock gates are left
# untimed. In this session scan_en stays 1 at every register's SE pin and
# is freed at the gates, which then pass the clock. It is static in shift,
# so its paths into the gates are not timed.
if {$mode eq "shift"} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers] -filter "lib_pin_name == SE"]
    set_input_delay 0 -clock scan_clk [get_ports scan_en]
    set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "repair shift: [llength $gates] clock gates pass scan_clk"
}
check_constrained

# Count what is left to repair
set setup_wns [worst_slack -corner ss -max]
set hold_wns [tcl::mathfunc::min [worst_slack -corner ss -min] [worst_slack -corner ff -min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "repair %s: setup WNS %.1f ps at SS, hold WNS %.1f ps, %d slew or capacitance violations" \
    $mode $setup_wns $hold_wns $electrical]

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair at the stages' margins
# The cells of the 1.0 database are still dont_touch from the patch, so
# slew and setup repair add buffers and size only the cells that the ECO
# added. Hold repair only adds delay buffers, but it can put one at a port
# or a 1.0 cell's input only if those cells are free, so they are released
# first and checked afterwards. Shift mode is repaired for hold alone,
# since its setup has over 500 ps.
global_route -start_incremental
if {$mode eq "func"} {
    # Hold every net that the patch left alone
    # Slew and capacitance are repaired with the fifth in hand of the 1.0
    # stages, because the reroute below lengthens nets. The 1.0 nets closed
    # up to 284 ps against the 320 ps limit, so only the patch's nets are
    # free here, and the 1.0 nets stay as they were signed off.
    set patch_nets [dict create]
    set names [open $::env(FLC_ECO_BUILD)/11_patch_nets.txt]
    foreach name [split [string trim [read $names]] "\n"] {
        if {[$block findNet $name] eq "NULL"} {
            error "net $name of the patch is not in the database"
        }
        dict set patch_nets $name 1
    }
    close $names
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend kept $net
    }
    puts "repair func: [dict size $patch_nets] patch nets free, [llength $kept] nets held"

    # Free the 1.0 cells that only load the patch's nets
    # The buffer that repair puts ahead of a load is refused at a dont_touch
    # load (RSZ-3006). A 1.0 cell that drives a free net stays dont_touch,
    # so that repair cannot resize it, and the check below stops on any
    # other resize.
    set released {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        set drives_free 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $patch_nets [$net getName]]} {
                set drives_free 1
            }
        }
        if {!$drives_free} {
            $inst setDoNotTouch 0
            lappend released $inst
        }
    }
    repair_design -slew_margin 20 -cap_margin 20
    foreach net $kept {
        $net setDoNotTouch 0
    }
    foreach inst $released {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $::env(FLC_SETUP_MARGIN)
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Keep hold buffers off the nets that functional setup needs
# This session cannot see functional setup. In the first full ECO a shift
# hold buffer on trace_ready, the port that ends a trace_tag hold path in
# shift, left the trace_data registers 7.8 ps short of setup in functional
# mode. The functional round lists every net with less than 100 ps of setup
# slack at SS, which a delay cell at SS could use up.
set held {}
if {$mode eq "shift"} {
    set names [open $::env(FLC_ECO_BUILD)/12_func_setup.txt]
    foreach name [split [string trim [read $names]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of the setup list is not in the database"
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    close $names
    puts "repair shift: [llength $held] nets with little functional setup slack held"
}
repair_timing -hold -hold_margin $::env(FLC_HOLD_MARGIN)
foreach net $held {
    $net setDoNotTouch 0
}

# Stop if repair changed a cell of the start database
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        error "repair resized $name"
    }
}

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the nets of new, resized or moved cells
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
puts "repair $mode: $changed cells new, resized or moved, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file ${result}_congestion.rpt
detailed_route -output_drc ${result}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
    error "no violation count from the detailed router"
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}
puts "repair $mode: $violations routing violations"
set count [open ${result}_drc_count.txt w]
puts $count $violations
close $count
set names [open ${result}_nets.txt w]
puts $names [join [lsort [dict keys $touched]] "\n"]
close $names

# Rename every net that is named like an instance
# A SPEF reader takes a node NET:N of such a net for pin N of the instance.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
    }
}

# List the nets with little setup slack for the shift round
if {$mode eq "func"} {
    set names [open ${result}_setup.txt w]
    foreach net [get_nets *] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < 100.0} {
                puts $names [[sta::sta_to_db_net $net] getName]
                break
            }
        }
    }
    close $names
}

# Save before extraction, which drops the router's patches
finish_stage $result.odb
extract_routed $result.spef
report_design_area
report_figures $mode drc_count $violations
report_paths
