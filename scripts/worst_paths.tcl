#!/bin/sh
# Worst paths by class
# Restart in openroad with the arguments in the environment \
exec env FLC_SCRIPT_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] session.tcl]

# Path classes in table order
set classes {
    flit     {flit ports to port registers}
    crc      {CRC registers to retry mirror}
    compare  {SRAM read to compare capture}
    write    {write buses to macros}
    trace    {trace and trigger outputs}
    ready    {trace_ready input}
    ahb      {AHB-Lite}
    mailbox  {mailbox crossings}
    chain    {chain links}
}

# Shift keeps every functional port on scan_clk and times the SDFH data arcs
# whatever the scan enable, so every class is timed in both modes.
set mode_classes {
    func   {flit crc compare write trace ready ahb mailbox chain}
    shift  {flit crc compare write trace ready ahb mailbox chain}
}

# The mailbox crossings are bounded by set_max_delay and have no hold check
# in either mode.
set hold_cut {mailbox}

set sessions {{ss func max} {ff func min} {ss shift max} {ff shift min}}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "cannot read $what (got '$value')"
    }
    return $value
}

# Registers whose clock comes through the hclk mux
# The tree is walked from the hclk pin, because in shift scan_clk drives
# both trees and no clock tells them apart.
proc hclk_tree {clock_pins registers} {
    set port [[ord::get_db_block] findBTerm hclk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "found no hclk net"
    }
    set found [dict create]
    set visited [dict create]
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        if {[dict size $visited] > 2000} {
            fail "the walk from hclk passed 2000 nets without ending at registers"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {[dict exists $clock_pins $name/[[$iterm getMTerm] getName]]} {
                dict set found $name 1
                continue
            }
            if {[dict exists $registers $name]} {
                fail "hclk reaches $name/[[$iterm getMTerm] getName], which is no clock pin"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Objects of a list of {name side object} whose name matches a pattern
proc pick {items patterns {side any}} {
    set objects {}
    foreach item $items {
        lassign $item name item_side object
        if {$side ne "any" && $side ne $item_side} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend objects $object
                break
            }
        }
    }
    return $objects
}

proc require {objects class what} {
    if {![llength $objects]} {
        fail "$class: nothing matches $what"
    }
    return $objects
}

# Ports of one direction, each pattern matching at least one
proc class_ports {class direction patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $matched]} {
            fail "$class: no $direction port matches $pattern"
        }
        lappend ports {*}$matched
    }
    return $ports
}

proc path_arguments {delay from to count} {
    set arguments [list -path_delay $delay -group_path_count $count -endpoint_path_count 1]
    if {[llength $from]} {
        lappend arguments -from $from
    }
    if {[llength $to]} {
        lappend arguments -to $to
    }
    return $arguments
}

# Worst path over a class's from and to lists, as slack, startpoint,
# endpoint and whether a path delay bounds it. The path ends are read at
# once, because the next search frees them.
proc worst_path {delay ends} {
    set worst {}
    foreach {from to} $ends {
        foreach path [find_timing_paths {*}[path_arguments $delay $from $to 1]] {
            if {[$path is_unconstrained]} continue
            set slack [number [get_property $path slack] "the slack of a path"]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack \
                    [plain [get_full_name [get_property $path startpoint]]] \
                    [plain [get_full_name [get_property $path endpoint]]] \
                    [$path is_path_delay]]
            }
        }
    }
    return $worst
}

# Endpoints with a path of one class
proc endpoint_count {delay ends} {
    set endpoints [dict create]
    foreach {from to} $ends {
        foreach path [find_timing_paths {*}[path_arguments $delay $from $to 100000]] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict size $endpoints]
}

lassign [script_arguments] database report
if {$database eq ""} {
    fail "usage: scripts/worst_paths.tcl DATABASE \[REPORT\]"
}
if {$report eq ""} {
    set report [file join [file dirname $database] checks worst_paths.rst]
}
set work [file rootname $report]

if {[info exists ::env(FLC_PATHS_SESSION)]} {
    # One corner and mode in this session
    lassign $::env(FLC_PATHS_SESSION) corner mode delay
    read_corners $corner
    read_database $database
    check_liberty_coverage
    read_parasitics $::env(FLC_PATHS_SPEF)
    read_mode [mode_constraints $mode]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set corner_name [string toupper $corner]

    # Sort the registers by tree
    set block [ord::get_db_block]
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [plain [$inst getName]] 1
        }
    }
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [plain [get_full_name $cell]] $cell
    }
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [plain [get_full_name $pin]] 1
    }
    set ahb_tree [hclk_tree $clock_pins $registers]
    if {$mode eq "func"} {
        set clocked [lsort [lmap cell [all_registers -cells -clock [get_clocks hclk]] {plain [get_full_name $cell]}]]
        if {$clocked ne [lsort [dict keys $ahb_tree]]} {
            fail "the hclk tree holds [dict size $ahb_tree] registers, but hclk clocks [llength $clocked]"
        }
    }
    puts "registers: [dict size $registers], of which [dict size $ahb_tree] on the hclk tree and [dict size $macros] macros"

    # Collect the register cells and their data pins by kind
    set flops {}
    set macro_cells {}
    dict for {name cell} $registers {
        set side [expr {[dict exists $ahb_tree $name] ? "hclk" : "core"}]
        if {[dict exists $macros $name]} {
            lappend macro_cells [list $name $side $cell]
        } else {
            lappend flops [list $name $side $cell]
        }
    }
    set data_pins {}
    set scan_pins {}
    set macro_pins {}
    foreach pin [all_registers -data_pins] {
        if {![regexp {^(.*)/([^/]+)$} [plain [get_full_name $pin]] -> name port]} {
            fail "cannot read the pin name [get_full_name $pin]"
        }
        set side [expr {[dict exists $ahb_tree $name] ? "hclk" : "core"}]
        if {[dict exists $macros $name]} {
            lappend macro_pins [list $name $side $pin]
        } elseif {$port eq "D"} {
            lappend data_pins [list $name $side $pin]
        } elseif {$port eq "SI"} {
            lappend scan_pins [list $name $side $pin]
        }
    }
    if {[dict size $macros] != [llength $macro_cells]} {
        fail "STA finds [llength $macro_cells] of [dict size $macros] macros as registers"
    }
    puts "data pins: [llength $data_pins] D, [llength $scan_pins] SI, [llength $macro_pins] macro inputs"

    # From and to lists of each class
    set all_flops [lmap item $flops {lindex $item 2}]
    set flit_inputs [class_ports flit input {dn_* up_*}]
    set trace_inputs [class_ports ready input {trace_*}]
    set trace_outputs [class_ports trace output {trace_* trig_out*}]
    set ahb_inputs [class_ports ahb input {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
    set ahb_outputs [class_ports ahb output {hrdata[*] hreadyout hresp}]
    set ends [dict create]
    dict set ends flit [list $flit_inputs [require [pick $data_pins {u_*_ingress.*}] flit "the u_*_ingress registers"]]
    dict set ends crc [list \
        [require [pick $flops {u_*_crc_check.*}] crc "the u_*_crc_check registers"] \
        [require [pick $data_pins {u_retry_mirror.*}] crc "the u_retry_mirror registers"]]
    dict set ends compare [list \
        [require [pick $macro_cells {u_*_shadow_buffer.u_*.u_macro}] compare "the u_*_shadow_buffer macros"] \
        [require [pick $data_pins {u_*_shadow_buffer.*}] compare "the u_*_shadow_buffer registers"]]
    dict set ends write [list $all_flops [require [lmap item $macro_pins {lindex $item 2}] write "the macro inputs"]]
    dict set ends trace [list {} $trace_outputs]
    dict set ends ready [list $trace_inputs {}]
    dict set ends ahb [list \
        [concat $ahb_inputs [require [pick $flops * hclk] ahb "the hclk tree registers"]] \
        [concat $ahb_outputs [pick $data_pins * hclk]]]
    dict set ends mailbox [list \
        [require [pick $flops {u_mailbox.* u_regs.*} hclk] mailbox "the hclk side of u_mailbox"] \
        [require [pick $data_pins * core] mailbox "the core tree registers"] \
        [require [pick $flops {u_mailbox.* u_regs.*} core] mailbox "the core side of u_mailbox and u_regs"] \
        [require [pick $data_pins * hclk] mailbox "the hclk tree registers"]]
    dict set ends chain [list $all_flops [require [lmap item $scan_pins {lindex $item 2}] chain "the SI pins"]]

    # Worst path of each class
    set rows {}
    foreach class [dict get $mode_classes $mode] {
        set class_ends [dict get $ends $class]
        set worst [worst_path $delay $class_ends]
        if {![llength $worst] && $delay eq "min" && $class in $hold_cut} {
            set crossings [endpoint_count max $class_ends]
            if {!$crossings} {
                fail "$class: no path in $mode at $corner_name"
            }
            puts "$class: no hold check on $crossings endpoints"
            lappend rows [list $class $mode $corner_name hold cut "no hold check" "$crossings endpoints"]
            continue
        }
        if {![llength $worst]} {
            fail "$class: no $check path in $mode at $corner_name"
        }
        lassign $worst slack startpoint endpoint path_delay
        set kind [expr {$path_delay ? "$delay delay" : $check}]
        puts [format "%s: %s %.1f ps, %s to %s" $class $kind $slack $startpoint $endpoint]
        lappend rows [list $class $mode $corner_name $kind [format "%.1f" $slack] $startpoint $endpoint]
    }
    set channel [open $::env(FLC_PATHS_RESULT) w]
    puts $channel $rows
    close $channel
    exit 0
}

# Parasitics for every session
read_database $database
lassign [routed_nets] routed nets
puts "$routed of $nets signal nets have detailed routing"
if {$routed == 0} {
    fail "$database has no detailed routing"
}
if {$routed < $nets} {
    fail "[expr {$nets - $routed}] signal nets are not routed"
}
file mkdir [file dirname $report]
set spef $work.spef
extract_spef $spef
set ::env(FLC_PATHS_SPEF) $spef

# Sessions, one corner each
# With more than one corner loaded, the fast corner can be timed with slow
# delays, so every corner gets an openroad of its own.
set rows {}
set failures {}
foreach session $sessions {
    lassign $session corner mode delay
    puts "\n=== $corner $mode $delay"
    set ::env(FLC_PATHS_SESSION) $session
    set ::env(FLC_PATHS_RESULT) $work.$corner.$mode.result
    file delete $::env(FLC_PATHS_RESULT)
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]
    if {$status || ![file isfile $::env(FLC_PATHS_RESULT)]} {
        lappend failures "$corner $mode"
        continue
    }
    set channel [open $::env(FLC_PATHS_RESULT)]
    set session_rows [read $channel]
    close $channel
    file delete $::env(FLC_PATHS_RESULT)
    foreach class [dict get $mode_classes $mode] {
        set found [lsearch -all -inline -index 0 $session_rows $class]
        if {[llength $found] != 1} {
            lappend failures "$class in $corner $mode"
            continue
        }
        set slack [lindex $found 0 4]
        if {[llength [lindex $found 0]] != 7 || !([string is double -strict $slack] || $slack eq "cut")} {
            lappend failures "unreadable $class row of $corner $mode"
            continue
        }
        lappend rows {*}$found
    }
}
if {[llength $failures]} {
    fail "no table: [join $failures {, }]"
}

# Table in class order, the names as literals
set header {class mode corner check {slack ps} startpoint endpoint}
set cells {}
foreach {class title} $classes {
    foreach row [lsearch -all -inline -index 0 $rows $class] {
        lassign $row class mode corner check slack startpoint endpoint
        if {$slack ne "cut"} {
            set startpoint "``$startpoint``"
            set endpoint "``$endpoint``"
        }
        lappend cells [list $title $mode $corner $check $slack $startpoint $endpoint]
    }
}
set widths [lmap title $header {string length $title}]
foreach row $cells {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {widths values} {
    return [string trimright [join [lmap width $widths value $values {format "%-*s" $width $value}] "  "]]
}
set lines [list $rule [table_line $widths $header] $rule]
foreach row $cells {
    lappend lines [table_line $widths $row]
}
lappend lines $rule

# Report
set channel [open $report w]
puts $channel "Worst paths by class"
puts $channel "===================="
puts $channel ""
puts $channel "Written by scripts/worst_paths.tcl from ``$database``, with parasitics"
puts $channel "extracted by OpenRCX from its routing. Setup is checked at SS and hold at FF,"
puts $channel "each corner in an OpenSTA session of its own."
set cut_modes [lsort -unique [lmap row [lsearch -all -inline -index 4 $rows cut] {lindex $row 1}]]
if {[llength $cut_modes]} {
    puts $channel "The mailbox crossings are bounded by set_max_delay, so their slack is"
    puts $channel "against the bound, and the constraints cut their hold check in [join $cut_modes { and }]."
}
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
puts ""
foreach line $lines {
    puts $line
}
puts "\nwrote $report"
