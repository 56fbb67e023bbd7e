# Stage reports

# Print a stage's timing, cell area and hold-buffer share on one line, which
# make collects into summary.txt. Extra figures come as name value pairs.
proc report_figures {stage args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set line [format "figures: %s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ff %.1f hold_tns_ff %.1f cell_area_um2 %.0f hold_buffer_pct %.2f" \
        $stage [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [total_negative_slack -corner ff -min] \
        $cell_area [expr {100.0 * $hold_area / $cell_area}]]
    foreach {name value} $args {
        append line " $name $value"
    }
    puts $line
}

# Extract the routed wires and annotate both corners with them. The kit has
# one set of extraction rules, and read_spef without -corner would leave the
# fast corner on estimates.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 routed
    extract_parasitics -ext_model_file $::env(PLATFORM_HOME)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Print the worst paths and the electrical violations
proc report_paths {} {
    report_checks -path_delay max -corner ss -group_path_count 10 -format end
    report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner ff -group_path_count 10 -format end
    report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Clock arrival of a pin at one corner in ps, midway between early and late
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrives at [get_full_name $pin] at $corner"
    }
    set seconds [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    return [expr {$seconds * 1e12}]
}

# Clock pins of the core_clk registers that no group schedules
proc unscheduled_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_*_crc_check.decode_early_* $name] || [string match *.u_macro/clk $name]} continue
        if {[string match u_*_ingress.* $name]} continue
        lappend pins $pin
    }
    return $pins
}

# Mean, least and greatest arrival of a list of pins at one corner
proc arrival_spread {pins corner} {
    sta::worst_slack_cmd max
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Write the measured schedule
# Offsets are from the mean of the unscheduled core_clk registers at each
# corner. The insertion delay is the latest arrival of any register or macro.
proc write_schedule {file} {
    set report [open $file w]
    set groups [dict create sram_early {-120.0 *_sram_early_clock*} decode_early {-50.0 *_decode_early_clock*} \
        ingress_early [list $::env(FLC_INGRESS_OFFSET) {}]]
    foreach corner {ss ff} {
        set unscheduled [unscheduled_pins]
        lassign [arrival_spread $unscheduled $corner] mean least greatest
        puts $report [format "%s: unscheduled core_clk registers %d, mean %.1f ps, spread %.1f to %.1f ps, skew %.1f ps" \
            $corner [llength $unscheduled] $mean $least $greatest [expr {$greatest - $least}]]
        if {$corner eq "ss"} {
            set slow_mean $mean
        }
        dict for {group setting} $groups {
            lassign $setting offset pattern
            # ingress_early is found by its registers, since the ECO can
            # move some of them to copies of their leaf buffers
            if {$pattern eq ""} {
                set pins [get_pins -of_objects [get_cells {u_dn_ingress.* u_up_ingress.*}] -filter "name == CLK"]
            } else {
                set pins [get_pins -of_objects [get_nets $pattern] -filter "direction == input"]
            }
            lassign [arrival_spread $pins $corner] group_mean group_least group_greatest
            set target [expr {$offset * $mean / $slow_mean}]
            puts $report [format "%s: %-12s %3d pins, written %+.0f ps (%+.1f here), measured %+.1f ps (%+.1f to %+.1f), members %+.1f to %+.1f ps from it" \
                $corner $group [llength $pins] $offset $target [expr {$group_mean - $mean}] \
                [expr {$group_least - $mean}] [expr {$group_greatest - $mean}] \
                [expr {$group_least - $mean - $target}] [expr {$group_greatest - $mean - $target}]]
        }
        set all [concat [all_registers -clock [get_clocks core_clk] -clock_pins] [get_pins u_*_shadow_buffer.u_*.u_macro/clk]]
        lassign [arrival_spread $all $corner] all_mean all_least all_greatest
        puts $report [format "%s: core_clk insertion delay %.1f to %.1f ps" $corner $all_least $all_greatest]
        set ahb [all_registers -clock [get_clocks hclk] -clock_pins]
        lassign [arrival_spread $ahb $corner] ahb_mean ahb_least ahb_greatest
        puts $report [format "%s: hclk registers %d, insertion delay %.1f to %.1f ps, skew %.1f ps" \
            $corner [llength $ahb] $ahb_least $ahb_greatest [expr {$ahb_greatest - $ahb_least}]]
    }
    close $report
    puts [exec cat $file]
}
