source flow/cdr_chan/libraries.tcl

read_def $::env(PICTURE_DEF)

# A small picture of the whole partition, sized for the repository.
save_image -resolution 3.0 $::env(PICTURE_FILE)
