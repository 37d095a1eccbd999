source flow/load.tcl

# a first placement, by wire length alone, gives the places by which the chains are stitched
global_placement -density 0.70 -skip_io

report_stage gplace
save_stage gplace
