source flow/load.tcl

# abstract for the top, occupied layers blocked
write_abstract_lef -bloat_occupied_layers $out/$level.lef
