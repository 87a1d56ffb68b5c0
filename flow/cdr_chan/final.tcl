source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)

read_db $build_dir/route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
