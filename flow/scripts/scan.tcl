# Scan flip-flops

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FLC_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQN for its SDFH twin
# scan_replace fails on ASAP7, so the master is exchanged by odb: the flop is
# rebuilt under its own name with its nets, and SE joins scan_en. SI stays
# open until the chains are stitched after global placement. Synchronizer
# flops keep their plain masters and stay out of the chains.
set unscanned $::env(FLC_UNSCANNED)
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} continue
    set synchronizer 0
    foreach pattern $unscanned {
        set synchronizer [expr {$synchronizer || [string match $pattern $name]}]
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept"
foreach name $kept {
    puts "  unscanned $name"
}
global_connect

# Check that every clock gate's test enable is on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates take scan_en"

# Create the spare-cell pool
source [file join [file dirname [info script]] spare_cells.tcl]

finish_stage $::env(FLC_BUILD)/3_scan.odb
