# The open-net check of the trial seen to fail: on a routed trial database with no open net, one
# net's wire removed must be reported as the one open net, and then u_r0 moved north by one Metal3
# track (0.42 um) must open each net of its west and east pins. TRIAL_DIR holds route.odb.
source [file dirname [file normalize [info script]]]/checks.tcl
read_db $::env(TRIAL_DIR)/route.odb
set block [ord::get_db_block]
set miss 0

lassign [trial_open_nets $block] open
if {[llength $open] != 0} {
    puts "open probe: MISS: the routed database has open nets already ([llength $open]); the probe cannot judge"
    exit 1
}

set cut r0_s_axis_tdata_0
odb::dbWire_destroy [[$block findNet $cut] getWire]
lassign [trial_open_nets $block] open
if {$open eq [list $cut]} {
    puts "open probe: wire of $cut removed: reported open ($open)"
} else {
    puts "open probe: MISS: wire of $cut removed, open nets reported: $open"
    set miss 1
}

set inst [$block findInst u_r0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 420}]
set expected {}
set width [[$inst getMaster] getWidth]
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [[$iterm getMTerm] getBBox]
    if {[$box xMin] == 0 || [$box xMax] == $width} { lappend expected [[$iterm getNet] getName] }
}
lassign [trial_open_nets $block] open
set missed {}
foreach net $expected {
    if {$net ni $open} { lappend missed $net }
}
if {[llength $missed] == 0} {
    puts "open probe: u_r0 moved north by 0.42 um: [llength $open] open nets reported, including all\
        [llength $expected] of its west and east pins"
} else {
    puts "open probe: MISS: u_r0 moved north by 0.42 um, not reported open: $missed"
    set miss 1
}
puts "open probe: [expr {$miss ? "MISS" : "pass"}]"
exit $miss
