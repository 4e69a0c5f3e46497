# Helpers for the L outline, the plain channels and the edge pins

# Channels between banks, on the site grid and never over 12 um
proc channel_width {} {
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    return [expr {[ord::microns_to_dbu 12.0] / $site_width * $site_width}]
}

# Instances of a master, in order of name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Cut every row that crosses the box {x0 y0 x1 y1} and keep its parts outside the box
proc remove_rows_in {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} continue
        if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        set orient [$row getOrient]
        set row_x0 [$bounds xMin]
        set row_x1 [$bounds xMax]
        set row_y [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL \
                $west_sites $site_width
        }
        set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x1 - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL \
                $east_sites $site_width
        }
    }
}

# fill_data[0:255] stands for fill_data[0] up to fill_data[255], in that order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set i $first} {$i != $last + $step} {incr i $step} {
                lappend ports "$base\[$i\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# Place ports from (x, y) in steps of (step_x, step_y), each on the nearest track of its layer.
# A pin reaches into the die from the edge that it sits on, in the direction (inward_x, inward_y).
# A pin whose track falls in a keep-out of the avoid list ({period start end} in dbu along the
# edge) moves on to the next free track, and the pins after it keep at least the step from it.
proc place_edge_pins {ports layer_name x y step_x step_y inward_x inward_y {avoid {}}} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [$layer getWidth]
    set length [ord::microns_to_dbu 0.192]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set step [expr {abs($step_x) + abs($step_y)}]
    set direction [expr {$step_x + $step_y < 0 ? -1 : 1}]
    set previous ""
    foreach port $ports {
        set along [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
        set track [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
        while 1 {
            set blocked [expr {$previous ne "" && $direction * ($track - $previous) < $step - $pitch / 2}]
            foreach {period start end} $avoid {
                if {($track - $start) - floor(double($track - $start) / $period) * $period < $end - $start} {
                    set blocked 1
                }
            }
            if {!$blocked} break
            set track [expr {$track + $direction * $pitch}]
        }
        set previous $track
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center_x [expr {$x + $inward_x * $length / 2}]
            set location [list $center_x $track]
            set size [list $length $width]
        } else {
            set center_y [expr {$y + $inward_y * $length / 2}]
            set location [list $track $center_y]
            set size [list $width $length]
        }
        place_pin -pin_name $port -layer $layer_name \
            -location [lmap value $location {ord::dbu_to_microns $value}] \
            -pin_size [lmap value $size {ord::dbu_to_microns $value}]
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}
