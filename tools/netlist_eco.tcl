# Netlist change on the routed layout, sourced by the late ECO stage
# update_netlist pairs registers, blocks and ports by name and keeps every cell whose signal it
# proves unchanged, so scan, tree, hold and repair cells stay. follow_edits places the cells that
# changed and routes the nets whose pins changed, in a session opened before the first edit.
# update_layout was tried in its place on the eight-bank drop: its repair closed setup, but it
# moved 1,622 cells by up to 110 um and rerouted 267 clock nets whose pins had not changed.
proc open_edits {} {
    follow_edits
}

proc apply_netlist {file} {
    set nets [update_netlist $file]
    puts "late ECO: $nets nets with other pins"
}

proc route_edits {} {
    set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7] \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]]
    puts "late ECO: placed and routed, $result"
    return $result
}

# A change is made as a trial, so that the layout as routed can be had back for a second try.
proc begin_change {} {
    begin_trial
}

proc keep_change {} {
    end_trial -keep
}

proc undo_change {} {
    end_trial -undo
}
