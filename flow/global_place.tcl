source flow/load.tcl

# wire-length placement for scan stitching
global_placement -density 0.70 -skip_io

report_stage gplace
save_stage gplace
