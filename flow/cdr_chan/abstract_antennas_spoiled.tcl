source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
source flow/cdr_chan/abstract_antennas.tcl
set build_dir $::env(CHAN_BUILD)
set view $build_dir/views/cdr_chan.lef

read_db $build_dir/route.odb

proc copy_view {from to edit} {
    set source [open $from]
    set lines [split [read $source] "\n"]
    close $source
    set target [open $to w]
    foreach line $lines {
        set line [apply $edit $line]
        if {$line ne "-"} {
            puts $target $line
        }
    }
    close $target
}

# WRONG GATE AREA
# The first stated gate area is doubled, which must stop the check.
set spoiled $build_dir/views/cdr_chan_spoiled.lef
set ::doubled 0
copy_view $view $spoiled {{line} {
    if {!$::doubled && [regexp {^(\s+ANTENNAGATEAREA\s+)(\S+)(.*)$} $line -> head value tail]} {
        set ::doubled 1
        return "$head[format %.6f [expr {2 * $value}]]$tail"
    }
    return $line
}}
if {![catch {annotate_abstract_antennas $spoiled} message]} {
    puts "spoiled abstract was not caught"
    exit 1
}
puts "spoiled abstract stopped the check as it must: [lindex [split $message \n] 1]"

# NO ANTENNA FIGURES
# An abstract without gate and diffusion areas, as another layout tool may
# write it, gets every figure back from the database.
set bare $build_dir/views/cdr_chan_bare.lef
copy_view $view $bare {{line} {
    if {[regexp {^\s+ANTENNA(GATEAREA|DIFFAREA|MODEL|MAX)} $line]} {
        return "-"
    }
    return $line
}}
annotate_abstract_antennas $bare
annotate_abstract_antennas $bare
