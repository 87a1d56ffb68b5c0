# The repair after the clock tree was seen to move the scan port gates of the
# partition onto an inverted copy of scan_en, which no mode can show, because
# every mode holds scan_en by case analysis. So after each repair the scan
# enable pins are traced through buffers and inverters back to the scan_en
# port, and a pin behind an odd number of inverters is moved to the nearest
# net upstream with the port's own polarity. Repeaters left without a load
# are removed.
proc scan_enable_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        if {[regexp {^scan_(in|out)_gate_\d+$} $name]} {
            lappend pins [$inst findITerm B]
        } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend pins [$inst findITerm SCE]
        }
    }
    return $pins
}

proc repeater_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {[[$inst getMaster] isBlock] || [llength $inputs] != 1 || $outputs != 1} { return NULL }
    return [lindex $inputs 0]
}

proc restore_scan_enable_polarity {} {
    set block [ord::get_db_block]
    set moved 0
    set removed 0
    set checked 0
    foreach pin [scan_enable_pins $block] {
        set net [$pin getNet]
        if {$net eq "NULL"} { error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected" }
        incr checked

        # Nets from the pin up to the port, each with the count of inverters
        # between it and the pin.
        set path {}
        set inverters 0
        while 1 {
            lappend path $net $inverters
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} {
                set ports [lmap bterm [$net getBTerms] { $bterm getName }]
                if {"scan_en" ni $ports} {
                    error "[[$pin getInst] getName]/[[$pin getMTerm] getName] does not trace to scan_en"
                }
                break
            }
            set inst [$driver getInst]
            set input [repeater_input $inst]
            if {$input eq "NULL"} {
                error "[[$pin getInst] getName]/[[$pin getMTerm] getName] traces to [$inst getName], not to scan_en"
            }
            if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { incr inverters }
            set net [$input getNet]
        }
        if {$inverters % 2 == 0} continue

        # The first net upstream of an odd number of inverters from the pin
        # has the port's polarity.
        foreach {upstream count} $path {
            if {$count % 2 == 1} break
        }
        set old [$pin getNet]
        foreach touched [list $old $upstream] {
            if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
        }
        $pin disconnect
        $pin connect $upstream
        incr moved
        puts "scan enable polarity: [[$pin getInst] getName]/[[$pin getMTerm] getName] moved from [$old getName] to [$upstream getName]"

        # Repeaters that now drive nothing.
        while {$old ne "NULL"} {
            set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] || [llength [$old getBTerms]]} break
            set driver NULL
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set input [repeater_input $inst]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            incr removed
            set old $next
        }
    }
    puts "scan enable polarity: $checked pins checked, $moved moved, $removed repeaters removed"
}
