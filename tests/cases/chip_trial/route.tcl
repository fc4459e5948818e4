# Chip-level trial of the block's abstract: two instances on a trial die, the die's pins placed,
# the signals routed globally and in detail, the chip's TopMetal2 grid over both, and the checks
# by query of the routed database. Run by the router (make trial, make trial-probe).
#   TRIAL_LEF      the abstract under test
#   TRIAL_DIR      output folder: route.def, route.odb, feeds.tsv, summary.txt
#   TRIAL_THREADS  thread count, pinned so that the route is repeatable
#   TRIAL_FEED_POINTS  the feed points per net of the release's drop analysis, which the TopVia2
#                  count must find as crossings of each instance's straps with the chip's grid
#   TRIAL_EXPECT   clean: routing, pins and every feed must pass (exit 1 on any miss);
#                  feed_miss: the TopVia2 count must find missing feeds (exit 1 if it finds none);
#                  routed: the route is recorded only, for the merged-GDS checks
set case_dir [file dirname [file normalize [info script]]]
source $case_dir/floorplan.tcl
source $case_dir/top.tcl
source $case_dir/checks.tcl

set out_dir $::env(TRIAL_DIR)
set expect $::env(TRIAL_EXPECT)
if {$expect ni {clean feed_miss routed}} { error "trial: TRIAL_EXPECT is clean, feed_miss or routed" }
if {![info exists ::env(TRIAL_FEED_POINTS)] || ![string is digit -strict $::env(TRIAL_FEED_POINTS)] || \
        $::env(TRIAL_FEED_POINTS) == 0} {
    error "trial: TRIAL_FEED_POINTS is the count of feed points per net"
}
file mkdir $out_dir
set_thread_count $::env(TRIAL_THREADS)

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(TRIAL_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster dongying_pcp]
if {$master eq "NULL"} { error "trial: the abstract holds no dongying_pcp" }
set block [odb::dbBlock_create [odb::dbChip_create $db] trial_top]

set plan [trial_floorplan $block $master]
trial_top $block $master $plan
make_tracks

# Signals on Metal2 to Metal5. TopMetal1 is left to the blocks' supply straps and TopMetal2 to the
# chip's grid; the blocks' pins and the die's pins are on Metal3 and Metal4.
set_routing_layers -signal Metal2-Metal5
tee -variable pins_log { place_pins -hor_layers Metal3 -ver_layers Metal4 }

# The chip's grid in the integration notes' places: horizontal TopMetal2 straps across the die,
# VDD at y = 61.34 + 200 k um in the blocks' coordinates and VSS halfway between (both instances
# stand at one height), and TopVia2 wherever a strap crosses a block's TopMetal1 strap of its net.
# The straps are 10 um wide: over TM2.a's 2 um, wide enough for five rows of TopVia2 cuts, and
# under the 35 um above which metal needs slits. Being wider than 5 um, they keep TM2.bR's 5 um
# from each other over their whole run; VDD and VSS lie 100 um apart, so the gap is 90 um.
set strap_width 10.0
set south [expr {double([dict get $plan south]) / $dbu}]
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch 200 -offset [expr {$south + 61.34}] \
    -spacing [expr {100 - $strap_width}] -starts_with POWER
define_pdn_grid -macro -name blocks -instances {u_r0 u_my}
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
tee -variable grid_log [list pdngen -failed_via_report $out_dir/failed_vias.rpt]

set start [clock milliseconds]
tee -variable global_log { global_route -verbose }
set global_ms [expr {[clock milliseconds] - $start}]
set start [clock milliseconds]
tee -variable detail_log [list detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1]
set detail_ms [expr {[clock milliseconds] - $start}]
set violations [detailed_route_num_drvs]
write_def $out_dir/route.def
write_db $out_dir/route.odb

# what the router reports: warnings and errors of its pin placement, grid, global and detailed
# routing, and among them those on pin access
set findings {}
foreach {step text} [list pins $pins_log grid $grid_log global $global_log detail $detail_log] {
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} { lappend findings "$step: $line" }
    }
}
set access_findings [lsearch -all -inline -regexp -nocase $findings {access}]

lassign [trial_open_nets $block] open_nets wire_length via_count
set unplaced [trial_unplaced_pins $block]
set clearance [[$tech findLayer TopMetal1] getSpacing]
set feeds [trial_feed_count $block {u_r0 u_my} {VDD VSS} $clearance $out_dir/feeds.tsv]

# the release's drop analysis feeds each net at its block straps x the chip straps over them:
# 45 x 7 = 315 in releases 2.0.1 and 2.1, 39 x 6 = 234 in release 3.0
set feed_points $::env(TRIAL_FEED_POINTS)
set feed_missing 0
set crossings_short 0

set summary [open $out_dir/summary.txt w]
proc say {text} {
    puts $::summary $text
    puts "trial: $text"
}
say "abstract [file normalize $::env(TRIAL_LEF)]"
say "threads $::env(TRIAL_THREADS)"
lassign [dict get $plan die] x0 y0 x1 y1
say [format "die %.2f x %.2f um" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
set pins [dict get $plan pins]
say "block pins west [dict get $pins west] east [dict get $pins east] north [dict get $pins north]"
foreach side {channel west east south north} {
    say [format "%s %.2f um" $side [expr {double([dict get $plan $side]) / $dbu}]]
}
foreach {name place} [dict get $plan places] {
    lassign $place x y orient
    say [format "instance %s at %.2f %.2f um %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
set signal_pins [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getSigType }] SIGNAL]]
say "die signal pins $signal_pins, not placed on the edge [llength $unplaced] [lrange $unplaced 0 9]"
say [format "routing wire length %.1f um, vias %d, violations %d, global %.1f s, detailed %.1f s" \
    [expr {double($wire_length) / $dbu}] $via_count $violations [expr {$global_ms / 1000.0}] [expr {$detail_ms / 1000.0}]]
say "router findings [llength $findings], on pin access [llength $access_findings]"
foreach line $findings { say "  $line" }
say "open nets [llength $open_nets] [lrange $open_nets 0 9]"
say "feeds instance net found valid missing arrays cuts (of $feed_points per net)"
dict for {name by_net} $feeds {
    dict for {net figures} $by_net {
        lassign $figures found valid arrays cuts
        set missing [expr {$feed_points - $valid}]
        say "feeds $name $net $found $valid $missing $arrays $cuts"
        incr feed_missing $missing
        if {$found != $feed_points} { incr crossings_short }
    }
}

set routing_clean [expr {$violations == 0 && [llength $open_nets] == 0 && [llength $unplaced] == 0 && \
    [llength $access_findings] == 0 && [llength [lsearch -all -regexp $findings {^\w+: \[(ERROR|CRITICAL)}]] == 0}]
say "routing [expr {$routing_clean ? "clean" : "NOT clean"}]"
# A count that did not find every crossing cannot judge the feeds.
if {$crossings_short} {
    say "MISS: the count found other than $feed_points crossings per net for $crossings_short instance and net pairs"
    close $summary
    exit 1
}
say "feeds missing $feed_missing"
switch $expect {
    clean {
        set miss [expr {!$routing_clean || $feed_missing}]
    }
    feed_miss {
        set miss [expr {$feed_missing == 0}]
        if {$miss} { say "MISS: the TopVia2 count found no missing feed on an abstract that should fail it" }
    }
    routed {
        set miss 0
    }
}
say "verdict [expr {$miss ? "MISS" : "pass"}] (expected: $expect)"
close $summary
exit $miss
