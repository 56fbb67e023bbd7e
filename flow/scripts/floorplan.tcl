# Floorplan and pins

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
foreach lef $::env(FLC_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLC_BUILD)/1_synth.v
link_design flc_top
source $::env(PLATFORM_HOME)/setRC.tcl
read_constraints $::env(FLC_FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the scan netlist's area
# Every DFFHQN is counted as the SDFH that the scan stage puts in its place.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "scan netlist: %.0f um2 of cells (%d flops as SDFH), %.0f um2 of macros" $cell_area $flops $macro_area]

# Fix the outline
# The outline was sized at RTL freeze from the scan netlist of commit
# d7f230b: the die is 1.3 times as tall as it is wide, and its core, inset by
# 1 um on the site and row grid, held the cells and macros at 53%. It stays
# fixed from then on, whatever a later netlist's area.
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set inset_x [expr {ceil(1.0 / $site_width) * $site_width}]
set inset_y [expr {ceil(1.0 / $row_height) * $row_height}]
set die_width 173.340
set die_height 225.450

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $::env(PLATFORM_HOME)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# Block the monitor keep-out
# The 28 x 28 um corner holds the chip's process and thermal monitor: no
# cells, and no wires on M1 to M3.
set keepout 28.0
set keepout_dbu [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

# Start the rows east of the keep-out
# tapcell does not see placement blockages, so rows that reach into the
# keep-out are rebuilt from its east edge on.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $keepout_dbu || [$box yMin] >= $keepout_dbu} continue
    set spacing [$row getSpacing]
    set skipped [expr {($keepout_dbu - [$box xMin] + $spacing - 1) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set sites [expr {[$row getSiteCount] - $skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {[$box xMin] + $skipped * $spacing}] [$box yMin] $orientation HORIZONTAL $sites $spacing
}

# Find the shadow buffer macros
# Each direction has four 256x128 macros, taken in name order as slots 0 to
# 3, and one 256x32 macro after them.
set macros [dict create dn {} up {}]
foreach master {fakeram_256x128 fakeram7_256x32} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        if {![regexp {(?:^|[._])(dn|up)(?:[._]|$)} $name -> direction]} {
            error "macro $name names no direction"
        }
        dict lappend macros $direction [$block findInst $name]
    }
}
foreach direction {dn up} {
    set masters [lmap inst [dict get $macros $direction] {[$inst getMaster] getName}]
    if {$masters ne "fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram7_256x32"} {
        error "direction $direction has the macros $masters"
    }
}

# Place the macro rows
# In both fakeram LEFs every signal pin is on M4 at the west edge: read data
# below, write data above it, and address, write enable, chip enable and
# clock in the top 6 um. The dn row sits flush with the north edge in MX and
# R180 and the up row flush with the south edge in R0 and MY, so the address
# pins face the middle band and the data pins face their channel. Macros 0
# and 1 stand back to back, and each x is rounded up to the site grid.
set channels {10.0 0.0 12.0 0.0 12.0}
set orientations [dict create dn {MX R180 MX R180 MX} up {R0 MY R0 MY R0}]
foreach direction {dn up} {
    set x $keepout
    foreach inst [dict get $macros $direction] channel $channels orientation [dict get $orientations $direction] {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {$core_left + ceil(($x + $channel - $core_left) / $site_width - 1e-6) * $site_width}]
        set y [expr {$direction eq "dn" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "macro %-40s %-16s %-4s at (%.3f, %.3f)" [$inst getName] [$master getName] $orientation $x $y]
        set x [expr {$x + $width}]
    }
}
set row_east $x

# Put the macro pins on the M4 tracks
# The detailed router reaches a fakeram's M4 pins only from the M4 tracks
# (DRT-0255), and a row flush with the core's edge can leave them off the
# track grid. Each macro is moved into the core onto the next track, down
# for the dn row and up for the up row.
set m4_tracks [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
foreach direction {dn up} {
    foreach inst [dict get $macros $direction] {
        set pin_y [[[$inst findITerm clk] getBBox] yCenter]
        set index [lsearch -integer -sorted -bisect $m4_tracks $pin_y]
        if {[lindex $m4_tracks $index] == $pin_y} continue
        set track [lindex $m4_tracks [expr {$direction eq "dn" ? $index : $index + 1}]]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $track - $pin_y}]
        $inst setPlacementStatus FIRM
        puts [format "macro %-40s moved by %d nm onto the M4 tracks" [$inst getName] [expr {$track - $pin_y}]]
    }
}

# Place a group of pins in order along one edge. Layers alternate along the
# group, and place_pin moves each pin onto the nearest track of its layer.
proc place_pin_group {pins edge layers start step} {
    set sizes [dict create M4 {0.3 0.024} M5 {0.024 0.3} M6 {0.3 0.032} M7 {0.032 0.3}]
    set position $start
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $sizes $layer] width height
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

proc port_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the flit pins
# dn takes the upper half of the west edge above the keep-out and up the
# lower half, at 0.18 um or closer where the edge is short. Both start at
# the middle with valid, link state and bit 0, so the two flit headers
# arrive next to each other for the retry mirror.
set flit_pitch 0.18
set middle [expr {($keepout + $die_height) / 2}]
foreach direction {dn up} sign {1 -1} {
    set pins [concat ${direction}_valid [port_bits ${direction}_link_state 8] [port_bits ${direction}_flit 544]]
    set span [expr {($die_height - $keepout) / 2 - 1.0}]
    set pitch [expr {min($flit_pitch, $span / [llength $pins])}]
    puts [format "%s flit pins at %.3f um pitch" $direction $pitch]
    place_pin_group $pins west {M4 M6} [expr {$middle + $sign * 0.5}] [expr {$sign * $pitch}]
}

# Place the trace pins centred on the east edge, at twice the flit pitch
set trace_pins [concat [lrange [port_bits trace_data 256] 0 127] [port_bits trace_tag 8] trace_valid trace_ready \
    [lrange [port_bits trace_data 256] 128 end]]
set trace_pitch 0.36
set trace_start [expr {$die_height / 2 - ([llength $trace_pins] - 1) * $trace_pitch / 2}]
place_pin_group $trace_pins east {M4 M6} $trace_start $trace_pitch

# Place AHB-Lite and trigger pins at the east end of the north edge
set north_pins [concat [port_bits trig_out 4] hclk hresetn hsel [port_bits htrans 2] hwrite [port_bits hsize 3] hready \
    [port_bits haddr 12] [port_bits hwdata 32] [port_bits hrdata 32] hreadyout hresp]
place_pin_group $north_pins north {M5 M7} [expr {$core_right - 1.0}] -0.192

# Place the core clock and reset in the up row's central channel
set up_slots [dict get $macros up]
set channel_west [expr {[[[lindex $up_slots 1] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[lindex $up_slots 2] getBBox] xMin] / double($dbu)}]
place_pin_group {core_clk core_rst_n} south {M5 M7} [expr {($channel_west + $channel_east) / 2}] 0.192

# Place the test pins at the east end of the south edge
set scan_pins [concat scan_clk scan_mode scan_en [port_bits scan_in 16] [port_bits scan_out 16]]
place_pin_group $scan_pins south {M5 M7} [expr {$core_right - 1.0}] -0.192

# Insert taps and end caps as the platform does
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

puts [format "floorplan: die %.3f x %.3f um, macro rows x %.1f to %.3f um" $die_width $die_height $keepout $row_east]
finish_stage $::env(FLC_BUILD)/2_floorplan.odb
