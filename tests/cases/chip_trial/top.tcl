# The trial's top, generated at run time from the abstract: the two instances, and for each signal
# pin of each a net to a die pin of its own, r0_<pin> or my_<pin> with a bus bit flattened
# (s_axis_tdata[3] becomes r0_s_axis_tdata_3). The supply pins join VDD and VSS.

proc trial_die_pin_name {prefix pin} {
    return ${prefix}_[string map {[ _ ] {}} $pin]
}

proc trial_top {block master plan} {
    set prefixes {u_r0 r0 u_my my}
    foreach {name place} [dict get $plan places] {
        lassign $place x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        # the origin is the lower-left corner of the placed outline in either orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set prefix [dict get $prefixes $name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set die_pin [trial_die_pin_name $prefix [$mterm getName]]
            if {[$block findNet $die_pin] ne "NULL"} {
                error "trial: two pins flatten to $die_pin"
            }
            set net [odb::dbNet_create $block $die_pin]
            set bterm [odb::dbBTerm_create $net $die_pin]
            $bterm setIoType [$mterm getIoType]
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}
