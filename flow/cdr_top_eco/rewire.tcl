# Metal-only change of release 1.6 on release 1.5's routed top. A LOG_CTRL
# write with hwdata[7:4] all zero must leave the select registers as they are.
# Synthesis built each select bit as D = !(load & hwdata | load_n & Q | reset)
# inverted, in a sg13g2_a221oi_1 and a sg13g2_inv_1, with load and load_n shared
# by the four bits and by u_ahb.log_enable. Three spares of the AHB fence give
# the four bits a load of their own:
#   zero   = nor4(hwdata[4], hwdata[5], hwdata[6], hwdata[7])
#   load'  = nor2(load_n, zero)     at each select bit's A1
#   load_n' = or2(load_n, zero)     at each select bit's B1
# No cell is added, removed, moved or resized. The script sets, for the
# routing step, the lists eco_new_nets, eco_rerouted_nets and eco_branch_nets
# (net, the instance and pin that the branch starts from, the spare and its
# pin), and eco_spares.

# SELECT BITS BY QUERY
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driving cell"
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    $iterm getNet
}

proc eco_expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        error "[$inst getName] is [[$inst getMaster] getName], not $master"
    }
}

# The data bit reaches the a221oi through input buffers and hold delay cells
# from its port, and nothing else lies on that path.
proc eco_port_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [[eco_net_driver $net] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            error "[$net getName] is driven by [$driver getName], not by a buffer chain from a port"
        }
        set net [eco_pin_net $driver A]
    }
}

# The cell that a net comes from through buffers and inverters, and the
# number of inversions on the way.
proc eco_source_of {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
        set driver [[eco_net_driver $net] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [list $driver $inversions]
        }
        set net [eco_pin_net $driver A]
    }
}

set eco_select_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop ""
    foreach inst [$block getInsts] {
        if {[string match "u_ahb.log_select\\\[$bit\\\]\$_*" [string map {\\ {}} [$inst getName]]]
                && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set flop $inst
        }
    }
    if {$flop eq ""} { error "no register u_ahb.log_select\[$bit\]" }
    set inverter [[eco_net_driver [eco_pin_net $flop D]] getInst]
    eco_expect_master $inverter sg13g2_inv_1
    set gate [[eco_net_driver [eco_pin_net $inverter A]] getInst]
    eco_expect_master $gate sg13g2_a221oi_1
    set port [eco_port_of [eco_pin_net $gate A2]]
    if {$port ne "hwdata\[[expr {$bit + 4}]\]"} {
        error "A2 of [$gate getName] comes from $port, not hwdata\[[expr {$bit + 4}]\]"
    }
    lassign [eco_source_of [eco_pin_net $gate B2]] source inversions
    if {$source ne $flop || $inversions != 0} {
        error "B2 of [$gate getName] is not the register's own Q"
    }
    lassign [eco_source_of [eco_pin_net $gate C1]] source inversions
    if {[string match *dbInst* $source]} { set source [string map {\\ {}} [$source getName]] }
    if {![string match {u_resets.ahb_hrst_n*} $source] || $inversions % 2 != 1} {
        error "C1 of [$gate getName] is not the inverted hclk reset"
    }
    lappend eco_select_bits [dict create flop $flop gate $gate data [eco_pin_net $gate A2] \
        load [eco_pin_net $gate A1] load_n [eco_pin_net $gate B1]]
}

# The four bits share one load and one load_n, and load_n is load inverted.
set eco_load [dict get [lindex $eco_select_bits 0] load]
set eco_load_n [dict get [lindex $eco_select_bits 0] load_n]
foreach select $eco_select_bits {
    if {[dict get $select load] ne $eco_load || [dict get $select load_n] ne $eco_load_n} {
        error "the select bits do not share one load pair"
    }
}
set load_n_driver [[eco_net_driver $eco_load_n] getInst]
eco_expect_master $load_n_driver sg13g2_inv_1
if {[eco_pin_net $load_n_driver A] ne $eco_load} { error "load_n is not load inverted" }

proc eco_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }
}
puts "load [$eco_load getName] before: [eco_loads $eco_load]"
puts "load_n [$eco_load_n getName] before: [eco_loads $eco_load_n]"

# SPARES BY QUERY
# A free spare has no net on its output and every input on a tie net of its
# group. The nearest free spare of each kind to the cells it serves is taken.
proc eco_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc eco_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set eco_taken {}
proc eco_take_spare {master x y} {
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $::eco_taken $inst] >= 0 || ![eco_spare_free $inst]} continue
        lassign [eco_centre [list $inst]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "no free $master spare" }
    lappend ::eco_taken $best
    return $best
}

set gates [lmap select $eco_select_bits { dict get $select gate }]
lassign [eco_centre $gates] gates_x gates_y
set eco_zero_spare [eco_take_spare sg13g2_nor4_1 $gates_x $gates_y]
set eco_hold_spare [eco_take_spare sg13g2_or2_1 $gates_x $gates_y]
set eco_load_spare [eco_take_spare sg13g2_nor2_1 $gates_x $gates_y]
set eco_spares [list $eco_zero_spare $eco_hold_spare $eco_load_spare]

# REWIRING
# A spare input leaves its tie net, whose wires are then routed again. The
# data nets are long and keep their wires: each gets a branch from the
# select bit's a221oi pin to the spare.
set eco_new_nets {}
set eco_rerouted_nets {}
set eco_branch_nets {}

proc eco_mark {list net} {
    upvar #0 $list names
    if {[lsearch -exact $names [$net getName]] < 0} { lappend names [$net getName] }
}

# Spares and their tie nets are dont_touch against repair, so the hold is
# lifted for the edit alone.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        eco_mark ::eco_rerouted_nets $old
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    $net setSigType SIGNAL
    lappend ::eco_new_nets $name
    return $net
}

set zero [eco_new_net eco_select_zero]
set load [eco_new_net eco_select_load]
set load_n [eco_new_net eco_select_load_n]

# A branch starts from the net's pin nearest the spare.
proc eco_nearest_pin {net inst} {
    lassign [eco_centre [list $inst]] x y
    set best ""
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        lassign [eco_centre [list [$iterm getInst]]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $iterm
        }
    }
    return $best
}

foreach pin {A B C D} select $eco_select_bits {
    set data [dict get $select data]
    set anchor [eco_nearest_pin $data $eco_zero_spare]
    eco_connect $eco_zero_spare $pin $data
    lappend eco_branch_nets [list [$data getName] [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
        [$eco_zero_spare getName] $pin]
}
eco_connect $eco_zero_spare Y $zero

eco_connect $eco_hold_spare A $eco_load_n
eco_connect $eco_hold_spare B $zero
eco_connect $eco_hold_spare X $load_n

eco_connect $eco_load_spare A $eco_load_n
eco_connect $eco_load_spare B $zero
eco_connect $eco_load_spare Y $load

foreach select $eco_select_bits {
    eco_connect [dict get $select gate] A1 $load
    eco_connect [dict get $select gate] B1 $load_n
}
eco_mark eco_rerouted_nets $eco_load_n

# The data nets gained a pin but keep their wires, so they are branch nets,
# not rerouted ones.
foreach branch $eco_branch_nets {
    set index [lsearch -exact $eco_rerouted_nets [lindex $branch 0]]
    if {$index >= 0} { set eco_rerouted_nets [lreplace $eco_rerouted_nets $index $index] }
}

puts "load [$eco_load getName] after: [eco_loads $eco_load]"
puts "load_n [$eco_load_n getName] after: [eco_loads $eco_load_n]"
foreach branch $eco_branch_nets {
    set net [$block findNet [lindex $branch 0]]
    puts "data net [$net getName]: [llength [eco_loads $net]] loads after the change"
    if {[llength [eco_loads $net]] > 8} { error "[$net getName] would drive more than eight loads" }
}
puts "eco spares: [lmap inst $eco_spares { $inst getName }]"
puts "eco new nets: $eco_new_nets"
puts "eco rerouted nets: $eco_rerouted_nets"
puts "eco branch nets: [lmap branch $eco_branch_nets { lindex $branch 0 }]"
