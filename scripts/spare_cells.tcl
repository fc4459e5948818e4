# Spare cells are named spare_* and go into the layout with every input on a net that a tie cell
# drives and every output open. A metal fix that wires one into the function keeps its name, so
# the name alone does not tell a used spare. The rule: a spare is in use once one of its input
# pins has left its tie net, that is, the pin is on a net that no tie cell drives, or on no net.
# A used spare is checked as any other cell of its kind, an unused one is left out. An input on
# no net is a fault either way, as is an unused spare whose output drives a load; the layout
# check reports both. Tie cells have no input and are outside the rule.

proc spare_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Sets spare_unused and spare_used, dicts from name to instance, and the faults: spare_open, the
# input pins on no net, and spare_loaded, the unused spares whose output reaches a pin or port.
proc spare_survey {block} {
    set ::spare_unused [dict create]
    set ::spare_used [dict create]
    set ::spare_open {}
    set ::spare_loaded {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set inputs 0
        set used 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs
                if {$net eq "NULL"} {
                    lappend ::spare_open $name/[[$iterm getMTerm] getName]
                    set used 1
                } elseif {![spare_tied $net]} {
                    set used 1
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} { set loaded 1 }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { set loaded 1 }
                }
            }
        }
        if {$inputs == 0} continue
        if {$used} {
            dict set ::spare_used $name $inst
        } else {
            dict set ::spare_unused $name $inst
            if {$loaded} { lappend ::spare_loaded $name }
        }
    }
}

# whether an instance, by name, is an unused spare
proc spare_unused {name} {
    dict exists $::spare_unused $name
}
