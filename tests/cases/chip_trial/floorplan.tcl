# The trial die: u_r0 (R0) on the west, u_my (MY) on the east, one routing channel between them.
# u_r0 turns its west pins to the die's west edge and its east pins to the channel; u_my, mirrored,
# turns its west pins to the die's east edge and its east pins to the channel as well.
#
# Each margin and the channel are sized from the wires that must run along them: every such wire
# gets one track on each of the two layers of that direction (Metal2 and Metal4 vertical at
# 0.48 um, Metal3 and Metal5 horizontal at 0.42 um), so that at most half of those tracks are used
# and the router keeps room to detour. That is width = wires x pitch:
# - channel: both instances' east pins, which turn north or south in it (vertical tracks)
# - south margin: the channel's wires again, which run along the south edge to their die pins
#   (horizontal tracks)
# - north margin: one instance's north pins, whose die pins above may lie to one side (horizontal
#   tracks)
# - west and east margins: the west pins of one instance each (vertical tracks)
# The results are whole numbers of tracks, so the blocks' pins stay on the die's tracks: x steps
# of 0.48 um keep the north pins (Metal4) on track, y steps of 0.42 um the west and east pins
# (Metal3), in both orientations.

proc trial_edge_pins {master} {
    set counts {west 0 east 0 north 0 south 0}
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box xMin] == 0} {
            dict incr counts west
        } elseif {[$box xMax] == $width} {
            dict incr counts east
        } elseif {[$box yMax] == $height} {
            dict incr counts north
        } elseif {[$box yMin] == 0} {
            dict incr counts south
        } else {
            error "trial: pin [$mterm getName] lies on no edge of the block"
        }
    }
    return $counts
}

proc trial_pitch {tech names} {
    set pitch 0
    foreach name $names {
        set pitch [expr {max($pitch, [[$tech findLayer $name] getPitch])}]
    }
    return $pitch
}

# all figures in database units
proc trial_floorplan {block master} {
    set tech [[$block getDataBase] getTech]
    set vertical [trial_pitch $tech {Metal2 Metal4}]
    set horizontal [trial_pitch $tech {Metal3 Metal5}]
    set pins [trial_edge_pins $master]
    if {[dict get $pins south] != 0} {
        error "trial: the floorplan has no room for pins on the block's south edge"
    }

    set channel_wires [expr {2 * [dict get $pins east]}]
    set plan [dict create \
        pins $pins \
        channel [expr {$channel_wires * $vertical}] \
        west [expr {[dict get $pins west] * $vertical}] \
        east [expr {[dict get $pins west] * $vertical}] \
        south [expr {$channel_wires * $horizontal}] \
        north [expr {[dict get $pins north] * $horizontal}]]

    set width [$master getWidth]
    set height [$master getHeight]
    set my_x [expr {[dict get $plan west] + $width + [dict get $plan channel]}]
    set die_width [expr {$my_x + $width + [dict get $plan east]}]
    set die_height [expr {[dict get $plan south] + $height + [dict get $plan north]}]
    dict set plan die [list 0 0 $die_width $die_height]
    dict set plan places [list \
        u_r0 [list [dict get $plan west] [dict get $plan south] R0] \
        u_my [list $my_x [dict get $plan south] MY]]

    $block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
    $block setCoreArea [odb::new_Rect 0 0 $die_width $die_height]
    return $plan
}
