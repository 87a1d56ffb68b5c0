# Options that only laypnr has, added to OpenROAD commands of the flow
# scripts. The values come from the flow's own settings. Another tool that
# takes OpenROAD's Tcl gets an empty list here.
proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {
            # The tree builder spends skew on timing unless a limit bounds it.
            return [list -max_skew $::cts_max_skew]
        }
        repair_design {
            # scan_en and test_mode sit under case analysis, and their nets
            # get no buffer tree without this.
            return {-case_ports}
        }
        default {
            return {}
        }
    }
}
