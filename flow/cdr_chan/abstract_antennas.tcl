# ABSTRACT ANTENNAS
# The top's antenna check sees a partition's pin only through the gate and
# diffusion areas that its abstract states. Both are summed here from the
# loaded database: the gate area of every cell input on the pin's net and the
# diffusion of every driver and diode on it. A pin that the written abstract
# leaves without a figure gets it, and a stated figure that differs from the
# database stops the session, as does a pin that only one of them has.
# Partial metal areas are left as written, since sign-off's checker does not
# read them.
proc area_sum {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return $sum
}

proc same_area {stated expected} {
    expr {abs($stated - $expected) <= 0.001 + 0.001 * $expected}
}

proc annotate_abstract_antennas {path} {
    set block [ord::get_db_block]
    set areas {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
            continue
        }
        set gate 0.0
        set diffusion 0.0
        set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        foreach iterm $iterms {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
            }
            set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
        }
        dict set areas [$bterm getName] [list $gate $diffusion]
    }

    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source

    # STATED FIGURES
    set layer_order {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend layer_order [$layer getName]
    }
    set stated {}
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            dict set stated $pin {gate 0.0 gate_layer "" diffusion 0.0 diffusion_layer "" model 0}
        } elseif {$pin ne "" && [regexp {^  END } $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s+ANTENNAMODEL } $line]} {
            dict set stated $pin model 1
        } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?} $line -> kind value layer]} {
            set key [expr {$kind eq "GATE" ? "gate" : "diffusion"}]
            if {$value > [dict get $stated $pin $key]} {
                dict set stated $pin $key $value
                dict set stated $pin ${key}_layer $layer
            }
        }
    }

    # CHECK AND FILL IN
    set added 0
    set checked 0
    set errors {}
    set high_diodes {}
    set additions {}
    foreach pin [dict keys $areas] {
        if {![dict exists $stated $pin]} {
            lappend errors "$pin: in the database, not in the abstract"
        }
    }
    dict for {pin figures} $stated {
        if {$pin in $supplies} continue
        if {![dict exists $areas $pin]} {
            lappend errors "$pin: in the abstract, not in the database"
            continue
        }
        lassign [dict get $areas $pin] gate diffusion
        foreach key {gate diffusion} expected [list $gate $diffusion] {
            set value [dict get $figures $key]
            if {$value == 0.0 && $expected > 0.0} {
                dict lappend additions $pin [list $key $expected]
                incr added
            } elseif {$value > 0.0 && ![same_area $value $expected]} {
                lappend errors "$pin: $key area $value in the abstract, [format %.4f $expected] in the database"
            } elseif {$value > 0.0} {
                incr checked
            }
        }
        if {[dict get $figures model] && [dict get $figures gate] == 0.0 && $gate > 0.0} {
            lappend errors "$pin: antenna model without a gate area"
        }

        # A diode that joins the net above the gate's layer leaves the gate
        # open to the top's wire on the layers between.
        set gate_layer [dict get $figures gate_layer]
        set diffusion_layer [dict get $figures diffusion_layer]
        if {$gate_layer ne "" && $diffusion_layer ne ""
            && [lsearch $layer_order $diffusion_layer] > [lsearch $layer_order $gate_layer]} {
            lappend high_diodes "$pin (gate on $gate_layer, diffusion on $diffusion_layer)"
        }
    }
    if {[llength $errors]} {
        error "abstract antennas disagree with the database:\n[join $errors \n]"
    }

    # Diffusion goes under the pin's USE line, ahead of any antenna model, and
    # a missing gate area with its model ahead of the first PORT.
    set target [open $path w]
    set pin ""
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin [expr {[dict exists $additions $name] ? $name : ""}]
            set pending {}
            if {$pin ne ""} {
                set pending [dict get $additions $pin]
            }
        }
        if {$pin ne "" && [regexp {^\s+PORT\s*$} $line]} {
            foreach addition $pending {
                lassign $addition key value
                if {$key eq "diffusion"} {
                    puts $target [format "    ANTENNADIFFAREA %.6f ;" $value]
                } else {
                    puts $target "    ANTENNAMODEL OXIDE1 ;"
                    puts $target [format "    ANTENNAGATEAREA %.6f ;" $value]
                }
            }
            set pin ""
        }
        puts $target $line
        if {$pin ne "" && [regexp {^\s+USE\s} $line]} {
            set index [lsearch -index 0 $pending diffusion]
            if {$index >= 0} {
                puts $target [format "    ANTENNADIFFAREA %.6f ;" [lindex $pending $index 1]]
                set pending [lreplace $pending $index $index]
            }
        }
    }
    close $target

    puts "abstract antennas: $checked figures agree with the database, $added added"
    foreach entry $high_diodes {
        puts "abstract antennas: diode above the gate at $entry"
    }
}
