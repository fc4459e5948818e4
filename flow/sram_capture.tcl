# The clock pins of the registers that capture an SRAM's read data straight from its pins: each
# register whose D pin an output of the SRAM drives. The clock tree stage sets each SRAM's lead
# against them (release 2.0) and the clock report measures it.
proc sram_capture_clock_pins {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
            set clock [[$load getInst] findITerm CLK]
            if {$clock ne "NULL"} { lappend pins [sta::db_to_sta_pin $clock] }
        }
    }
    lsort -unique $pins
}
