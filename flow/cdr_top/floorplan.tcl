source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/cdr_top/straps.tcl
set build_dir $::env(TOP_BUILD)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$log_master.lef
read_lef $chan_views/cdr_chan.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib
read_liberty $sram_dir/lib/${log_master}_$sram_corner(slow).lib
read_liberty $chan_views/cdr_chan_slow.lib

read_verilog $build_dir/synth.v
link_design cdr_top
read_sdc constraints/cdr_top_func.sdc
set_flow_rc slow

# SCAN FLOPS
# The scan twins are larger than the flops, so they take their place before
# anything is fixed around them.
source flow/scan/scan_replace.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Centre of a master's pin, in microns from the master's origin.
proc pin_centre {master name} {
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layer {master name} {
    set mpin [lindex [[$master findMTerm $name] getMPins] 0]
    [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}

# PARTITION PITCH
set chans [instances_of cdr_chan]
if {[llength $chans] != 4} { error "expected four cdr_chan instances, found [llength $chans]" }
set chan_master [[lindex $chans 0] getMaster]
set chan_width [um [$chan_master getWidth]]
set chan_height [um [$chan_master getHeight]]
lassign [strap_grid $chan_master $strap_layer $strap_width] chan_strap_pitch
set chan_pitch [expr {ceil($chan_width / $chan_strap_pitch) * $chan_strap_pitch}]
set channel [expr {$chan_pitch - $chan_width}]
if {$channel > $chan_channel_max} { error "channel of $channel um is wider than $chan_channel_max um" }
puts [format "partition %.2f x %.2f um, pitch %.2f um (%d straps), channel %.2f um" \
    $chan_width $chan_height $chan_pitch [expr {round($chan_pitch / $chan_strap_pitch)}] $channel]

# OUTLINE
set die_width [expr {2 * $die_margin + 3 * $chan_pitch + $chan_width}]
set die_height [expr {$die_margin + $chan_height + $strip_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# PARTITIONS
# u_chan0 to u_chan3 from west to east, all R0.
set chan_west {}
foreach chan $chans {
    set x [expr {$die_margin + [llength $chan_west] * $chan_pitch}]
    $chan setOrient R0
    $chan setLocation [dbu $x] [dbu $die_margin]
    $chan setPlacementStatus FIRM
    lappend chan_west $x
    puts [format "partition %s at %.2f %.2f" [$chan getName] $x $die_margin]
}
set chan_north [expr {$die_margin + $chan_height}]

# FAIL LOG MACROS
# Each half of the log stands over the pin-free western part of the partition
# that log_over names, mirrored so that its pins face north to the writer.
set logs [instances_of $log_master]
if {[llength $logs] != 2} { error "expected two $log_master instances, found [llength $logs]" }
set log_by_half {}
foreach log $logs {
    if {[string match *u_log_low* [$log getName]]} { dict set log_by_half low $log }
    if {[string match *u_log_high* [$log getName]]} { dict set log_by_half high $log }
}
set log_y [expr {$chan_north + $log_halo}]
set log_width [um [[[lindex $logs 0] getMaster] getWidth]]
set log_height [um [[[lindex $logs 0] getMaster] getHeight]]
foreach {half chan_index} $log_over {
    set x [expr {[lindex $chan_west $chan_index] + $log_inset}]
    if {$x + $log_width + $log_halo > [lindex $chan_west $chan_index] + $chan_pin_clear} {
        error "the $half log macro and its halo reach the pins of u_chan$chan_index"
    }
    set log [dict get $log_by_half $half]
    $log setOrient MX
    $log setLocation [dbu $x] [dbu $log_y]
    $log setPlacementStatus FIRM
    puts [format "log macro %s at %.2f %.2f" [$log getName] $x $log_y]
}
set log_north [expr {$log_y + $log_height}]

# KEEP-OUTS
# Cells stay in the north strip, out of the fail log halos. The strip starts one
# halo above the partitions, whose channels and side margins carry only wires.
# No rows stand within log_channel north of the macros, so that the strip's
# east-west wires pass them in a band without cells, rails or via stacks.
# A band of rows along the south edge holds the comparator input buffers.
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]

cut_rows -halo_width_x $log_halo -halo_width_y $log_halo
set strip_south [expr {$chan_north + $log_halo}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < [dbu $strip_south]} { odb::dbRow_destroy $row }
}

# Rows north of the macros stop short of the band
set site_dbu [$site getWidth]
set band_north [dbu [expr {$log_north + $log_channel}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $log_north] || [$box yMin] >= $band_north} continue
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach log $logs {
        set west [expr {[[$log getBBox] xMin] - [dbu $log_halo]}]
        set east [expr {[[$log getBBox] xMax] + [dbu $log_halo]}]
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$west > $start} { lappend kept [list $start [expr {min($end, $west)}]] }
            if {$east < $end} { lappend kept [list [expr {max($start, $east)}] $end] }
        }
        set pieces $kept
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        set start [expr {$origin + int(ceil(($start - $origin) / double($site_dbu))) * $site_dbu}]
        set sites [expr {($end - $start) / $site_dbu}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $site_dbu
        }
        incr index
    }
}

# A row piece narrower than a strap pitch may cross no strap of one supply
# and so get no via stack, as west of a macro at the strip's west end.
foreach row [$block getRows] {
    if {[[$row getBBox] getDX] < [dbu [expr {$chan_strap_pitch + $strap_width}]]} { odb::dbRow_destroy $row }
}

set sites [expr {[$core dx] / [$site getWidth]}]
set row_index 0
dict for {y orient} $row_orient {
    if {$y + [$site getHeight] > [dbu [expr {$die_margin - $south_halo}]]} continue
    odb::dbRow_create $block SOUTH_$row_index $site [$core xMin] $y $orient HORIZONTAL $sites [$site getWidth]
    incr row_index
}

# Synthesis names registers after their module but not the gates between
# them. A gate joins a fence when every input comes from the fence's own cells
# or a constant, so that a unit's read multiplexers (the feed slice's two
# entries) stand beside their registers and only the selected word leaves.
proc net_drivers {} {
    set drivers {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set drivers [[$iterm getNet] getName] $inst
            }
        }
    }
    return $drivers
}
proc fence_members {patterns drivers} {
    set members {}
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] $inst }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$::block getInsts] {
            if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} continue
            if {[$inst isDoNotTouch] || [string match *slgcp* [[$inst getMaster] getName]]} continue
            set inputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [[$iterm getNet] getName]
                if {![dict exists $drivers $net]} { set inside 0; break }
                set driver [dict get $drivers $net]
                if {[dict exists $members [$driver getName]]} {
                    incr inputs
                } elseif {![string match *tielo* [[$driver getMaster] getName]] && ![string match *tiehi* [[$driver getMaster] getName]]} {
                    set inside 0
                    break
                }
            }
            if {$inside && $inputs > 0} {
                dict set members [$inst getName] $inst
                set grown 1
            }
        }
    }
    dict values $members
}
set drivers [net_drivers]

# CHANNEL LOGIC
# The feed slice and flag driver of each channel are fenced in above their own
# partition's pins, in the south part of the strip. The record queues stay
# free: synthesis merges each queue's read multiplexer with the writer's
# channel select, and a fenced queue sent all 832 entry bits across the strip
# to the writer (27% of the die over capacity at global route, against 4%
# with the queues free). The rest of the strip (fail log writer, AHB slave,
# resets) stays free around the fences.
foreach chan $chans x $chan_west index {0 1 2 3} {
    set west [expr {$x + $chan_pin_clear}]
    set east [expr {$x + $chan_width}]
    set region [odb::dbRegion_create $block "channel$index"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $west] [dbu $strip_south] [dbu $east] [dbu [expr {$strip_south + $fence_height}]]
    set group [odb::dbGroup_create $region "channel$index"]
    set members [fence_members [list "u_feed$index.*"] $drivers]
    foreach inst $members { $group addInst $inst }
    puts [format "fence channel%d: %d cells over %.2f to %.2f" $index [llength $members] $west $east]
}

# FEED FLANKS
# The feed slice's wires to its partition's feed pins converge on the west end
# of its fence. West of a fence with no fail log macro beside it, the placer
# stacked the corridor's port buffers against the fence's edge, and global
# route ended a few tracks over there at every strip height tried. Rows within
# feed_flank west of each fence hold no cells.
foreach x $chan_west {
    set east [expr {$x + $chan_pin_clear}]
    odb::dbBlockage_create $block [dbu [expr {$east - $feed_flank}]] [dbu $strip_south] [dbu $east] \
        [dbu [expr {$strip_south + $fence_height}]]
}

# FEED CORRIDORS
# Each feed slice's data comes in at the north edge straight over its
# partition's feed pins and runs down to its fence. No other fence covers the
# feed pins' span up to feed_clearance east of the last one, so that the feed's
# port buffers and gates stand in that corridor. Fences over it pushed them
# out over the fail log macro and past the AHB fence, and their wires
# overflowed the fences' west edges (top-grt-24, top-grt-33).
set feed_east 0.0
foreach mterm [$chan_master getMTerms] {
    if {[regexp {^feed_} [$mterm getName]]} {
        set feed_east [expr {max($feed_east, [lindex [pin_centre $chan_master [$mterm getName]] 0])}]
    }
}
set corridor_east [expr {$feed_east + $feed_clearance}]

# AHB
# The AHB slave and the global registers are fenced in at the east end, along
# the core's north edge, west of u_chan3's feed corridor and of its queue's
# second box. About 184 of the slave's nets run west to the rest of the strip.
# With the fence east of the corridor they all crossed it, beside the feed's
# own wires, and the last tracks over capacity at every strip height from 420
# to 480 um lay at the corridor's east edge. The 90 nets of its pins cross the
# corridor instead. The fence is as wide as a queue's column and as high as
# its cells need at ahb_fill.
set members [fence_members {u_ahb.*} $drivers]
set ahb_area 0.0
foreach inst $members {
    set ahb_area [expr {$ahb_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set ahb_members $members

# RECORD QUEUES
# Each record queue is fenced over its own partition's fail record pins, north
# of the feed slice fence, in a column from the feed corridor to the
# partition's east edge and up to the core's north edge. The fence's area is
# the queue's cell area at queue_fill. What the column lacks is added west of
# the corridor, north of the band without rows over a partition that carries a
# fail log macro. A lane of free rows, queue_gap wide, parts
# that box from the corridor, where the wires of the column and the corridor
# turn west into the band. With the box against the corridor the last track
# over capacity lay there (top-grt-67).
set queue_south [expr {$strip_south + $fence_height}]
set core_north [um [$core yMax]]
set band_top [expr {$log_north + $log_channel}]
foreach chan $chans x $chan_west index {0 1 2 3} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match "u_queue$index.*" [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set need [expr {$area / $queue_fill}]
    set east [expr {$x + $chan_width}]
    set north $core_north
    set column_west [expr {$x + $corridor_east}]
    set column [expr {($east - $column_west) * ($north - $queue_south)}]
    set boxes [list [list $column_west $queue_south $east $north]]
    if {$need > $column} {
        set extension_south [expr {$index in [dict values $log_over] ? $band_top : $queue_south}]
        set extension_east [expr {$x + $chan_pin_clear - $queue_gap}]
        set extension [expr {($need - $column) / ($core_north - $extension_south)}]
        if {$extension_east - $extension < $x} { error "queue$index needs a taller strip for [format %.0f $need] um2" }
        lappend boxes [list [expr {$extension_east - $extension}] $extension_south $extension_east $core_north]
    }
    set region [odb::dbRegion_create $block "queue$index"]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box west south box_east box_north
        odb::dbBox_create $region [dbu $west] [dbu $south] [dbu $box_east] [dbu $box_north]
    }
    set group [odb::dbGroup_create $region "queue$index"]
    foreach inst $members { $group addInst $inst }
    puts [format "fence queue%d: %d cells, %.0f um2, fence %.0f um2 in %s" $index [llength $members] $area $need \
        [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
    set queue_west($index) [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
}

set ahb_east [expr {min($queue_west(3), [lindex $chan_west 3] + $chan_pin_clear) - $queue_gap}]
set ahb_width [expr {$chan_width - $corridor_east}]
set ahb_west [expr {$ahb_east - $ahb_width}]
set ahb_south [expr {$core_north - $ahb_area / $ahb_fill / $ahb_width}]
set region [odb::dbRegion_create $block ahb]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $ahb_west] [dbu $ahb_south] [dbu $ahb_east] [$core yMax]
set group [odb::dbGroup_create $region ahb]
foreach inst $ahb_members { $group addInst $inst }
puts [format "fence ahb: %d cells, %.0f um2, %.2f to %.2f and north of %.2f" [llength $ahb_members] $ahb_area \
    $ahb_west $ahb_east $ahb_south]


# PINS
# Each top pin lies straight across the margin or strip from the partition pin
# that it serves, on the same layer.
set die_north [dbu $die_height]
proc place_over {port x layer edge} {
    set y [expr {$edge eq "south" ? 0.0 : [um $::die_north]}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

foreach chan $chans x $chan_west index {0 1 2 3} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set name "cmp_data\[$bit\]"
        place_over "cmp_data\[[expr {32 * $index + $bit}]\]" \
            [expr {$x + [lindex [pin_centre $chan_master $name] 0]}] [pin_layer $chan_master $name] south
    }
    place_over "cmp_valid\[$index\]" [expr {$x + [lindex [pin_centre $chan_master cmp_valid] 0]}] \
        [pin_layer $chan_master cmp_valid] south

    for {set bit 0} {$bit < 64} {incr bit} {
        set name "feed_data\[$bit\]"
        place_over "feed_data\[[expr {64 * $index + $bit}]\]" \
            [expr {$x + [lindex [pin_centre $chan_master $name] 0]}] [pin_layer $chan_master $name] north
    }
    foreach name {feed_valid feed_ready flag_lock flag_pass flag_fail} {
        place_over "$name\[$index\]" [expr {$x + [lindex [pin_centre $chan_master $name] 0]}] \
            [pin_layer $chan_master $name] north
    }
}

# The forwarded lclk and lrst_n leave near the fail log leaf, at the centre of the north edge.
set centre [expr {$die_width / 2}]
place_over lclk_out [expr {$centre - 2.4}] Metal2 north
place_over lrst_n [expr {$centre + 2.4}] Metal2 north

# The west and east pins stay where release 1.4 had them: wclk at the
# southwest corner beside the first partition, the test ports on the west edge
# and the AHB on the east edge, both within the strip. The table is written
# from release 1.4's abstract, because the pin placer orders them by the
# netlist, and on the folded RTL it moved 126 of them.
source flow/cdr_top/edge_pins.tcl
foreach {port layer west south east north} $edge_pins {
    place_pin -pin_name $port -layer $layer \
        -location [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]] \
        -pin_size [list [expr {$east - $west}] [expr {$north - $south}]] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no place on the edge" }
}

# CLOCK LEAVES AND HUB
# The leaf of each partition stands beside its clock pins, the fail log leaf
# between the two log macros north of their pins, and the AHB leaf at the east
# end north of the channel fence. The hub stands at the centre of the four
# partitions' clock pins, in the first free rows north of the partitions.
proc clock_pins_x {master} {
    set sum 0.0
    foreach name {wclk lclk hclk} { set sum [expr {$sum + [lindex [pin_centre $master $name] 0]}] }
    expr {$sum / 3}
}
set leaf_sites {}
foreach x $chan_west index {0 1 2 3} {
    dict set leaf_sites u_leaf$index [list [expr {$x + [clock_pins_x $chan_master]}] $strip_south]
}
set log_centre [expr {([lindex $chan_west [dict get $log_over low]] + [lindex $chan_west [dict get $log_over high]]) / 2 \
    + $log_inset + $log_width / 2}]
dict set leaf_sites u_leaf_log [list $log_centre [expr {$log_north + $log_channel}]]
dict set leaf_sites u_leaf_ahb [list [expr {($ahb_west + $ahb_east) / 2}] [expr {($ahb_south + $die_height) / 2}]]
set hub_x [expr {[tcl::mathop::+ {*}$chan_west] / 4 + [clock_pins_x $chan_master]}]
set hub_y $strip_south
foreach log $logs {
    set box [$log getBBox]
    if {$hub_x > [um [$box xMin]] - $log_halo && $hub_x < [um [$box xMax]] + $log_halo} {
        set hub_y [expr {$log_north + $log_channel}]
    }
}
dict set leaf_sites u_hub [list $hub_x $hub_y]

# Cells of a group are set side by side in rows from the given point, on the
# site grid, and fixed, so that the placer builds the rest around them.
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_south [um [[$block getCoreArea] yMin]]
set core_west [um [[$block getCoreArea] xMin]]
proc place_group {prefix x y} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
    set row [expr {ceil(($y - $::core_south) / $::row_height)}]
    set start [expr {$::core_west + round(($x - $::core_west) / $::site_width) * $::site_width}]
    set cursor $start
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
        set width [um [[$inst getMaster] getWidth]]
        if {$cursor + $width > $start + 40.0} {
            set cursor $start
            set row [expr {$row + 1}]
        }
        set row_y [dbu [expr {$::core_south + $row * $::row_height}]]
        $inst setOrient [dict get $::row_orient $row_y]
        $inst setLocation [dbu $cursor] $row_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $width}]
    }
    puts [format "%s: %d cells at %.2f %.2f" $prefix [llength $cells] $x $y]
}
dict for {prefix point} $leaf_sites {
    place_group $prefix {*}$point
}

# RESULTS
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
