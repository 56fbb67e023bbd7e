# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cells of one group
# These are the LVT masters that synthesis maps to. The platform bars the xp
# and x1p sizes to ease congestion, and XOR2x2 is smaller than XOR2x1.
set group_cells {
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    xor2 XOR2x2_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    inverter1 INVx1_ASAP7_75t_L
    inverter2 INVx1_ASAP7_75t_L
    buffer BUFx2_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}
set group_area 0.0
set group_width 0
foreach {cell master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    incr group_width [$master getWidth]
}

# Measure the room under 53%
# Cell and macro areas are summed as check_area.tcl sums them: logic and tie
# cells, macros, and the whole core.
set target_utilization 53.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set room [expr {$target_utilization / 100.0 * $core_area - $cell_area - $macro_area}]
set group_count [expr {max(0, int(floor($room / $group_area)))}]
puts [format "spares: utilization %.2f%% without the pool, %.1f um2 left under %.0f%%, room for %d groups of %.3f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $room $target_utilization $group_count $group_area]
if {$group_count < 1} {
    error "spares: no room for a spare group under $target_utilization% utilization"
}

# Size the dense pool
# Each dense region gets a group for every 100 of its cells, at least one.
# Register changes land in these regions, and in the flat netlist only their
# registers keep the instance path, so the count follows the registers.
set dense [dict create]
set dense_cells [dict create]
set left $group_count
foreach {region path} $::env(FLC_SPARE_REGIONS) {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $path.* [$inst getName]]} {
            incr count
        }
    }
    if {!$count} {
        error "spares: no cells under the instance path $path"
    }
    set groups [expr {min($left, max(1, int(ceil($count / 100.0))))}]
    dict set dense $region $groups
    dict set dense_cells $region $count
    incr left -$groups
    puts "spares: $region ($path) has $count cells, dense groups $groups"
}

# Grid points at a pitch, as {x y orientation} in database units. The core
# is cut into tiles of about pitch by pitch. A tile whose rows cover at
# least a quarter of it gets the row point nearest its centre that holds a
# group, so macros, their halos and the keep-out get none.
proc grid_points {pitch group_width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns [expr {max(1, round([$core dx] / $pitch))}]
    set lines [expr {max(1, round([$core dy] / $pitch))}]
    set tile_width [expr {[$core dx] / double($columns)}]
    set tile_height [expr {[$core dy] / double($lines)}]
    set half [expr {$group_width / 2}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {[$core xMin] + $column * $tile_width}]
            set y0 [expr {[$core yMin] + $line * $tile_height}]
            set x1 [expr {$x0 + $tile_width}]
            set y1 [expr {$y0 + $tile_height}]
            set centre_x [expr {($x0 + $x1) / 2}]
            set centre_y [expr {($y0 + $y1) / 2}]
            set covered 0.0
            set best ""
            set best_distance 1e18
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[$box yMin] < $y0 || [$box yMin] >= $y1} continue
                set covered [expr {$covered + max(0, min([$box xMax], $x1) - max([$box xMin], $x0)) * double([$box dy])}]
                set low [expr {max([$box xMin] + $half, $x0)}]
                set high [expr {min([$box xMax] - $half, $x1)}]
                if {$low > $high} continue
                set x [expr {min(max($centre_x, $low), $high)}]
                set distance [expr {abs($x - $centre_x) + abs([$box yMin] - $centre_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list [expr {round($x)}] [$box yMin] [$row getOrient]]
                }
            }
            if {$best ne "" && $covered >= 0.25 * $tile_width * $tile_height} {
                lappend points $best
            }
        }
    }
    return $points
}

# Choose the grid pitch
# The pitch starts at 40 um and widens in 1 um steps until the grid fits the
# groups that the dense pool leaves.
set pitch 40.0
set points {}
if {$left > 0} {
    set points [grid_points [expr {$pitch * $dbu}] $group_width]
    while {[llength $points] > $left} {
        set pitch [expr {$pitch + 1.0}]
        set points [grid_points [expr {$pitch * $dbu}] $group_width]
    }
}
incr left -[llength $points]
puts [format "spares: grid of %d groups at a %.0f um pitch" [llength $points] $pitch]

# Give the groups left over to the dense pool
# Each goes to the region with the most cells for each of its groups.
while {$left > 0} {
    set fullest ""
    foreach region [dict keys $dense] {
        set load [expr {[dict get $dense_cells $region] / double([dict get $dense $region])}]
        if {$fullest eq "" || $load > $fullest_load} {
            set fullest $region
            set fullest_load $load
        }
    }
    dict incr dense $fullest
    incr left -1
}

# Find the clock nets
# Each spare flop hangs on the net that most of its clock's registers are
# on before the tree is built, so the tree builder takes it as a sink.
proc clock_root {clock} {
    set counts [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict incr counts [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "spares: $clock flops on $name, with [dict get $counts $name] of [tcl::mathop::+ {*}[dict values $counts]] $clock register clock pins"
    return [[ord::get_db_block] findNet $name]
}
set core_clock [clock_root core_clk]
set ahb_clock [clock_root hclk]

# Create one group with its inputs on its own tie cell and its outputs
# open. Its cells are named spare_<region>_<group>_<cell>, which the
# placement, the views and the layout picture read. A location puts every
# cell's centre there, fixed, for global placement to work around.
proc create_group {region index clock_net location} {
    set block [ord::get_db_block]
    set prefix spare_${region}_$index
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach {cell master_name} $::group_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$cell]
        foreach iterm [$inst getITerms] {
            set pin [$iterm getMTerm]
            if {[$pin getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } elseif {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            } elseif {$cell eq "tie" && [$pin getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            }
        }
        if {[llength $location]} {
            lassign $location x y orientation
            $inst setOrient $orientation
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus FIRM
        }
        lappend cells $inst
    }
    return $cells
}

# Create the dense pool
# A group over the AHB slave takes hclk, because every register of
# flc_ahb_slave is on hclk. The other regions are core_clk logic.
set created {}
dict for {region groups} $dense {
    set clock_net [expr {$region eq "ahb_slave" ? $ahb_clock : $core_clock}]
    for {set index 0} {$index < $groups} {incr index} {
        lappend created {*}[create_group $region $index $clock_net {}]
    }
}

# Create the grid on its points
set index 0
foreach point $points {
    lappend created {*}[create_group grid $index $core_clock $point]
    incr index
}

# Hold the gates and their tie nets
# global_connect skips dont_touch cells, so the supplies are connected
# first. The flops stay free, because the tree builder must connect their
# clock pins.
global_connect
foreach inst $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Report the pool
set by_region [dict create]
set by_master [dict create]
set pool_area 0.0
foreach inst $created {
    regexp {^spare_(.+)_\d+_[a-z0-9]+$} [$inst getName] -> region
    dict incr by_region $region
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set pool_area [expr {$pool_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
puts "spares: region        groups  cells"
dict for {region count} $by_region {
    puts [format "  %-12s %7d %6d" $region [expr {$count / ([llength $group_cells] / 2)}] $count]
}
puts "spares: master                 cells"
dict for {master count} $by_master {
    puts [format "  %-24s %5d" $master $count]
}
puts [format "spares: %d cells, %.1f um2, utilization %.2f%% with the pool" [llength $created] $pool_area \
    [expr {100.0 * ($cell_area + $macro_area + $pool_area) / $core_area}]]
