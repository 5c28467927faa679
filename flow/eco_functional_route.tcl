set rerouted [route_nets [read_list [file join $work touched_nets.txt]]]
write_list [file join $work rerouted_route.txt] [list $rerouted]
orfs_write_db $::env(ECO_OUTPUT)
