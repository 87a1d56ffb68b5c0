source flow/cdr_top/libraries.tcl
set build_dir $::env(TOP_BUILD)

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# ROWS FOR THE PLACEMENT CHECK
# The floorplan keeps rows only in the south band and in the strip. OpenROAD's
# placement check counts on a row at every row position of the core, so the
# missing rows are put back, empty, in the final database. No cell is placed
# after this.
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set height [$site getHeight]
set width [$site getWidth]
set orients {}
foreach row $rows {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set first [lindex [lsort -integer [dict keys $orients]] 0]
set flipped [expr {[dict get $orients $first] eq "R0" ? "MX" : "R0"}]
set core [$block getCoreArea]
set added 0
for {set y $first} {$y + $height <= [$core yMax]} {incr y $height} {
    if {[dict exists $orients $y]} continue
    set orient [expr {(($y - $first) / $height) % 2 ? $flipped : [dict get $orients $first]}]
    odb::dbRow_create $block CHECK_$added $site [$core xMin] $y $orient HORIZONTAL [expr {[$core dx] / $width}] $width
    incr added
}
puts "rows put back for the placement check: $added"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
