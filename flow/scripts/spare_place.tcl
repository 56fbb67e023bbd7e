# Spare cell placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the groups
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_(\d+)_[a-z0-9]+$} [$inst getName] -> region index]} {
        dict lappend groups "$region $index" $inst
    }
}
if {![dict size $groups]} {
    error "spares: no spare cells in the database"
}

# Split points into parts of nearly equal count, halving each part across
# the longer side of its bounding box, so the parts follow the density of
# the points.
proc split_points {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * $first / double($count))}]
    return [concat [split_points [lrange $sorted 0 $cut-1] $first] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Find the point of each dense group
# The cells under the region's instance path are split into as many parts
# as the region has groups. A group goes to the cell of its part that is
# nearest the part's median, so it never lands on a macro.
set anchors [dict create]
foreach {region path} $::env(FLC_SPARE_REGIONS) {
    set indices {}
    foreach key [dict keys $groups] {
        if {[lindex $key 0] eq $region} {
            lappend indices [lindex $key 1]
        }
    }
    if {![llength $indices]} continue
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $path.* [$inst getName]] && [$inst isPlaced]} {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $points] < [llength $indices]} {
        error "spares: [llength $points] placed cells under $path for [llength $indices] groups"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts [format "spares: %s, %d cells under %s within x %.1f to %.1f um, y %.1f to %.1f um" $region [llength $points] $path \
        [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] \
        [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}]]
    foreach index [lsort -integer $indices] part [split_points $points [llength $indices]] {
        set xs [lsort -integer [lmap point $part {lindex $point 0}]]
        set ys [lsort -integer [lmap point $part {lindex $point 1}]]
        set median_x [lindex $xs [expr {[llength $xs] / 2}]]
        set median_y [lindex $ys [expr {[llength $ys] / 2}]]
        set nearest ""
        set nearest_distance 1e18
        foreach point $part {
            lassign $point x y
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$distance < $nearest_distance} {
                set nearest $point
                set nearest_distance $distance
            }
        }
        dict set anchors "$region $index" $nearest
    }
}

# Take the grid groups' points from their cells, which the scan stage fixed
# there
dict for {key cells} $groups {
    if {[dict exists $anchors $key]} continue
    set first [lindex $cells 0]
    if {[$first getPlacementStatus] ne "FIRM"} {
        error "spares: group $key belongs to no region of FLC_SPARE_REGIONS and has no fixed point"
    }
    set box [$first getBBox]
    dict set anchors $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lay each group out in one row
# The group goes on the row nearest its point that holds its width, centred
# on the point where the row allows, on the site grid. Its cells are left
# PLACED, for detailed placement to legalize.
set rows [$block getRows]
dict for {key cells} $groups {
    lassign [dict get $anchors $key] x y
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set best ""
    set best_distance 1e18
    foreach row $rows {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set start [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($start + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $start]
        }
    }
    if {$best eq ""} {
        error "spares: no row holds group $key"
    }
    lassign $best row start
    set site [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set start [expr {$origin + (($start - $origin) / $site) * $site}]
    set row_y [[$row getBBox] yMin]
    foreach inst $cells {
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $start $row_y
        incr start [[$inst getMaster] getWidth]
    }
    puts [format "spares: group %-14s %2d cells at (%.2f, %.2f) um, %.1f um from its point" [join $key _] [llength $cells] \
        [expr {[lindex [[lindex $cells 0] getLocation] 0] / $dbu}] [expr {$row_y / $dbu}] [expr {$best_distance / $dbu}]]
}
