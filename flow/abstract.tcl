source flow/load.tcl

# the partition as a block of the top: its pins, its M6 supply straps, and every layer it uses closed
write_abstract_lef -bloat_occupied_layers $out/$level.lef
