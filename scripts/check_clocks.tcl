#!/bin/sh
# Clock tree check
# Restart in openroad with the arguments in the environment \
exec env FLC_SCRIPT_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] session.tcl]

# Clock limits
set max_insertion 350.0
set max_skew 80.0
set schedule_tolerance 20.0
# The ingress_early offset is set for the inputs' hold with the group at
# the late edge of a 10 ps allowance, which is reported beside the limit.
set group_allowance [dict create ingress_early 10.0]
# The ingress_early offset is the flow's setting (flow/config.mk)
if {![info exists ::env(FLC_INGRESS_OFFSET)] || ![string is double -strict $::env(FLC_INGRESS_OFFSET)]} {
    fail "no ingress_early offset in FLC_INGRESS_OFFSET"
}
set scheduled [list sram_early -120.0 decode_early -50.0 ingress_early $::env(FLC_INGRESS_OFFSET)]
set decode_early_pattern {u_*_crc_check.decode_early_*}
set ingress_early_pattern {u_*_ingress.*}

set failures {}
set figures {}

proc check {name passed detail} {
    puts [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    lappend ::figures [format "%-4s  %s: %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend ::failures $name
    }
}

proc note {text} {
    puts $text
    lappend ::figures "      $text"
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "cannot read $what (got '$value')"
    }
    return $value
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# The -clock_path slew limit that a mode's SDC sets (the smallest, where it
# sets several), or nothing
proc clock_slew_limit {file} {
    if {![file isfile $file]} {
        fail "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limits {}
    foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
        set value ""
        foreach word [regexp -all -inline {\S+} $line] {
            if {[string is double -strict $word]} {
                set value $word
                break
            }
        }
        if {$value eq ""} {
            fail "cannot read the limit in '$line' of $file"
        }
        puts "$file: $line"
        lappend limits $value
    }
    return [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
}

# Whether a clock pin sits behind a clock gate, through buffers and
# inverters of the tree
proc gated {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Latencies, skew and schedule of the functional clocks at one corner
proc measure_func {corner} {
    set block [ord::get_db_block]

    # Collect the register and macro clock pins
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [plain [$inst getName]]
        }
    }
    set pins [all_registers -clock_pins]
    if {![llength $pins] || ![llength $macros]} {
        fail "found [llength $pins] register clock pins and [llength $macros] macros"
    }
    set groups [dict create sram_early {} decode_early {} ingress_early {} unscheduled {} hclk {}]
    set late [dict create]
    set nominal [dict create]
    set pin_of [dict create]
    set found_macros 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set inst [plain [get_full_name [get_cells -of_objects $pin]]]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            fail "$name is reached by [llength $clocks] clocks ([join $clocks {, }])"
        }
        set latest [number [get_property $pin arrival_max_rise] "the late arrival at $name"]
        set earliest [number [get_property $pin arrival_min_rise] "the early arrival at $name"]
        dict set late $name $latest
        dict set pin_of $name $pin
        dict set nominal $name [expr {($latest + $earliest) / 2.0}]
        if {$inst in $macros} {
            set group sram_early
            incr found_macros
        } elseif {[string match $::decode_early_pattern $inst]} {
            set group decode_early
        } elseif {[string match $::ingress_early_pattern $inst]} {
            set group ingress_early
        } elseif {$clocks eq "core_clk"} {
            set group unscheduled
        } elseif {$clocks eq "hclk"} {
            set group hclk
        } else {
            fail "$name is clocked by $clocks, which is no functional clock"
        }
        if {$group in {sram_early decode_early ingress_early} && $clocks ne "core_clk"} {
            fail "$name of $group is clocked by $clocks"
        }
        dict lappend groups $group $name
    }
    puts "clock pins: [llength $pins] ([join [lmap {group members} $groups {format "%s %d" $group [llength $members]}] {, }])"
    if {$found_macros != [llength $macros]} {
        fail "found the clock pins of $found_macros of [llength $macros] macros"
    }
    dict for {group members} $groups {
        if {![llength $members]} {
            fail "the $group group is empty"
        }
    }

    # Insertion delay of every register and macro, late arrival with OCV
    set worst ""
    dict for {name value} $late {
        if {$worst eq "" || $value > [dict get $late $worst]} {
            set worst $name
        }
    }
    foreach clock {core_clk hclk} {
        set members [dict get $groups hclk]
        if {$clock eq "core_clk"} {
            set members [concat [dict get $groups unscheduled] [dict get $groups sram_early] [dict get $groups decode_early] \
                [dict get $groups ingress_early]]
        }
        lassign [summary [lmap name $members {dict get $late $name}]] low high
        check "$corner $clock insertion" [expr {$high <= $::max_insertion}] \
            [format "%.1f to %.1f ps late arrival over %d clock pins, at most %.0f" $low $high [llength $members] $::max_insertion]
    }
    note [format "%s latest clock pin: %s at %.1f ps" $corner $worst [dict get $late $worst]]

    # Skew of the unscheduled core_clk registers, midway between early and late
    set unscheduled [dict get $groups unscheduled]
    lassign [summary [lmap name $unscheduled {dict get $nominal $name}]] low high mean
    set first [lindex [lsort -real -index 1 [lmap name $unscheduled {list $name [dict get $nominal $name]}]] 0 0]
    set last [lindex [lsort -real -index 1 [lmap name $unscheduled {list $name [dict get $nominal $name]}]] end 0]
    check "$corner core_clk skew" [expr {$high - $low <= $::max_skew}] \
        [format "%.1f ps over %d unscheduled registers (%.1f to %.1f ps, mean %.1f), at most %.0f" \
            [expr {$high - $low}] [llength $unscheduled] $low $high $mean $::max_skew]
    note "$corner earliest unscheduled: $first, latest: $last"
    lassign [summary [lmap name [dict get $groups hclk] {dict get $nominal $name}]] hclk_low hclk_high
    note [format "%s hclk spread: %.1f ps over %d registers" $corner [expr {$hclk_high - $hclk_low}] [llength [dict get $groups hclk]]]

    # Spread of the registers behind the configuration clock gates
    set behind_gates {}
    foreach name $unscheduled {
        if {[gated [sta::sta_to_db_pin [dict get $pin_of $name]]]} {
            lappend behind_gates [expr {[dict get $nominal $name] - $mean}]
        }
    }
    if {[llength $behind_gates]} {
        lassign [summary $behind_gates] gate_low gate_high
        note [format "%s gated registers: %d, offsets from the unscheduled mean %.1f to %.1f ps" \
            $corner [llength $behind_gates] $gate_low $gate_high]
    }

    # Offsets of the scheduled groups from the unscheduled mean. The schedule
    # is written at SS. At FF every offset is scaled by the ratio of the
    # unscheduled means, because the tree's buffers all speed up together.
    set scale 1.0
    set basis "written at SS"
    if {$corner ne "ss"} {
        if {![info exists ::env(FLC_CLOCK_SS_MEAN)]} {
            fail "the SS session left no unscheduled mean to scale the schedule by"
        }
        set ss_mean [number $::env(FLC_CLOCK_SS_MEAN) "the SS unscheduled mean"]
        set scale [expr {$mean / $ss_mean}]
        set basis [format "SS offset scaled by %.3f (%.1f / %.1f ps)" $scale $mean $ss_mean]
    }
    foreach {group written} $::scheduled {
        set target [expr {$written * $scale}]
        set offsets [lmap name [dict get $groups $group] {expr {[dict get $nominal $name] - $mean}}]
        lassign [summary $offsets] low high average
        set passed [expr {abs($low - $target) <= $::schedule_tolerance && abs($high - $target) <= $::schedule_tolerance}]
        check "$corner $group offset" $passed \
            [format "mean %.1f ps, members %.1f to %.1f ps over %d pins, target %.1f ps (%s) within %.0f" \
                $average $low $high [llength $offsets] $target $basis $::schedule_tolerance]
        if {[dict exists $::group_allowance $group]} {
            set allowance [dict get $::group_allowance $group]
            set inside [expr {abs($low - $target) <= $allowance && abs($high - $target) <= $allowance}]
            note [format "%s %s members %+.1f to %+.1f ps from the target, %s the %.0f ps allowance" $corner $group \
                [expr {$low - $target}] [expr {$high - $target}] [expr {$inside ? "inside" : "outside"}] $allowance]
        }
    }
    return $mean
}

# Slew at every pin of the clock network against the SDC's clock-path limit
proc measure_slew {corner mode limit} {
    set pins [get_pins -hierarchical *]
    set worst ""
    set worst_slew 0.0
    set count 0
    set over 0
    foreach pin $pins {
        if {![sta::is_clock $pin]} continue
        incr count
        set name [get_full_name $pin]
        set slew [number [get_property $pin slew_max] "the slew at $name"]
        if {$slew > $worst_slew} {
            set worst $name
            set worst_slew $slew
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 10} {
                puts [format "  over: %s %.1f ps" $name $slew]
            }
        }
    }
    if {!$count} {
        fail "found no clock network pin in $mode"
    }
    check "$corner $mode clock slew" [expr {$over == 0}] \
        [format "%d of %d clock network pins over %.1f ps, worst %.1f ps at %s" $over $count $limit $worst_slew $worst]
}

lassign [script_arguments] database report
if {$database eq ""} {
    fail "usage: scripts/check_clocks.tcl DATABASE \[REPORT\]"
}
if {$report eq ""} {
    set report [file join [file dirname $database] checks clocks.rpt]
}
set work [file rootname $report]

if {[info exists ::env(FLC_CLOCK_SESSION)]} {
    # One corner and mode in this session
    lassign $::env(FLC_CLOCK_SESSION) corner mode
    read_corners $corner
    read_database $database
    check_liberty_coverage
    read_parasitics $::env(FLC_CLOCK_SPEF)
    read_mode [mode_constraints $mode]
    set mean ""
    if {$mode eq "func"} {
        set mean [measure_func $corner]
    }
    set limit [clock_slew_limit [mode_constraints $mode]]
    if {$limit ne ""} {
        measure_slew $corner $mode $limit
    } elseif {$mode eq "func"} {
        note "$corner $mode clock slew: the SDC sets no -clock_path limit"
    }
    set channel [open $::env(FLC_CLOCK_RESULT) w]
    puts $channel [list $mean $figures]
    close $channel
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Parasitics for every session
read_database $database
lassign [routed_nets] routed nets
puts "$routed of $nets signal nets have detailed routing"
file mkdir [file dirname $report]
if {$routed > 0} {
    if {$routed < $nets} {
        fail "[expr {$nets - $routed}] signal nets are not routed"
    }
    set spef $work.spef
    extract_spef $spef
    set parasitics "extracted by OpenRCX from the routing ($spef)"
} else {
    set spef ""
    set parasitics "estimated from placement, because the database has no detailed routing"
}
set ::env(FLC_CLOCK_SPEF) $spef

# Sessions: the slow corner first, whose mean scales the schedule at FF.
# Shift has its own sessions only where its SDC limits the clock slew.
clock_slew_limit [mode_constraints func]
set sessions {{ss func} {ff func}}
if {[clock_slew_limit [mode_constraints shift]] ne ""} {
    lappend sessions {ss shift} {ff shift}
}
set lines {}
foreach session $sessions {
    lassign $session corner mode
    puts "\n=== $corner $mode"
    set ::env(FLC_CLOCK_SESSION) $session
    set ::env(FLC_CLOCK_RESULT) $work.$corner.$mode.result
    file delete $::env(FLC_CLOCK_RESULT)
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]
    if {![file isfile $::env(FLC_CLOCK_RESULT)]} {
        lappend failures "$corner $mode session"
        lappend lines "FAIL  $corner $mode: the session stopped before its figures (see its output)"
        continue
    }
    set channel [open $::env(FLC_CLOCK_RESULT)]
    lassign [read $channel] mean session_lines
    close $channel
    file delete $::env(FLC_CLOCK_RESULT)
    if {$corner eq "ss" && $mode eq "func"} {
        set ::env(FLC_CLOCK_SS_MEAN) $mean
    }
    lappend lines {*}$session_lines
    if {$status} {
        lappend failures "$corner $mode"
    }
}

# Report
set channel [open $report w]
puts $channel "Clock tree check"
puts $channel ""
puts $channel "database    $database"
puts $channel "parasitics  $parasitics"
puts $channel "limits      insertion $max_insertion ps, core_clk skew $max_skew ps outside the groups,\
    groups within $schedule_tolerance ps of [join [lmap {group offset} $scheduled {format "%s %s ps" $group $offset}] {, }]"
puts $channel "arrivals    insertion is the late arrival (5% OCV); skew and offsets are midway between early and late"
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
puts "\nwrote $report"
if {[llength $failures]} {
    puts "clock check FAILED: [join $failures {, }]"
    exit 1
}
puts "clock check passed"
