source flow/load.tcl

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# The core holds the synthesized cell area grown by 14.2% at 68% utilization, the growth of the
# routed partition (11,186 um2 of cells from 9,793 synthesized). H = 2 W - 40 keeps the block at
# 2:1. W and H are rounded to the nearest M5 pitch and row pair because W rounded up left the routed
# partition at 67.4%, below the band of 67.5 to 68.5%.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {$cell_area * 1.142 / 0.68}]
set margin 1.08
set b [expr {2 * $margin - 40}]
set core_width [expr {(-$b + sqrt($b * $b + 8 * $core_area)) / 4}]
set width [expr {round(($core_width + 2 * $margin) / 0.432) * 0.432}]
set height [expr {round((2 * $width - 40) / 0.54) * 0.54}]
puts "outline: synthesized area [format %.1f $cell_area] um2, core [format %.1f $core_area] um2, die [format %.3f $width] x [format %.3f $height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
routing_layers

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/grid_partition.tcl

# pins
source flow/pins.tcl

# ingest in the west third, in the order of the block link pins below
set data_bits [llength [get_ports ing_data*]]
place_group [concat [bus ing_data [expr {$data_bits - 1}]] ing_valid ing_clk ing_rst_n] \
  1 [expr {$width / 3 - 1}]

# core_clk at the centre between the partial sums
set sum_bits [llength [get_ports sum_i*]]
set center [lindex [free_tracks [expr {$width / 2 - 0.5}] [expr {$width / 2 + 0.5}]] 0]
place_pin -pin_name core_clk -layer M5 -location [list $center 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
place_group [bus sum_i [expr {$sum_bits - 1}]] [expr {$width / 3 + 1}] [expr {$center - 1}]
place_group [bus sum_q [expr {$sum_bits - 1}]] [expr {$center + 1}] [expr {2 * $width / 3 - 1}]

# control, configuration and test in the east third
set carriers [llength [get_ports carrier_en*]]
set control [concat core_rst_n [bus gain [expr {[llength [get_ports gain*]] - 1}]] \
  [bus carrier_en [expr {$carriers - 1}]] [bus nco_sync [expr {$carriers - 1}]] sample_tick \
  cfg_clk cfg_rst_n cfg_sel cfg_write [bus cfg_addr 7] [bus cfg_wdata 31] [bus cfg_rdata 31] \
  test_mode scan_en [bus scan_in 3] [bus scan_out 3]]
place_group $control [expr {2 * $width / 3 + 1}] [expr {$width - 1}]

# carrier regions two abreast above the shared strip, carrier 0 southwest and 3 northeast
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set region_width [expr {($core_x1 - $core_x0) / 2}]

# The strip is sized for the shared logic (FIFOs, input registers, sum, configuration) at 55%, about
# 62% once its flops become scan flops, because the carrier regions are closed to other cells during
# placement. It is 16 um high unless that needs more.
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "g_lane*.u_carrier.*" [$inst getName]] && [$master getType] eq "CORE"} {
    set shared_area [expr {$shared_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set strip [expr {max(16.0, ceil($shared_area / 0.55 / ($core_x1 - $core_x0) / 0.54) * 0.54)}]
puts "shared strip: [format %.1f $shared_area] um2 of shared cells, [format %.2f $strip] um high"
set rows [expr {($carriers + 1) / 2}]
set region_height [expr {($core_y1 - $core_y0 - $strip) / $rows}]

for {set lane 0} {$lane < $carriers} {incr lane} {
  set x0 [expr {$core_x0 + ($lane % 2) * $region_width}]
  set y0 [expr {$core_y0 + $strip + ($lane / 2) * $region_height}]
  set x1 [expr {$x0 + $region_width}]
  set y1 [expr {$y0 + $region_height}]

  set region [odb::dbRegion_create $block carrier$lane]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region carrier$lane]
  set members 0
  foreach inst [get_cells "g_lane\\\[$lane\\\].u_carrier.*"] {
    $group addInst [$block findInst [get_full_name $inst]]
    incr members
  }

  # The carrier clock gate is fixed at the centre of its region. The enable register is left to the
  # placer because it also masks the carrier in the partial sum. Placed beside the gate, it made the
  # sum path miss by 47 ps. From the strip the enable path to the gate keeps 270 ps, more than the
  # 150 ps by which the gate sees the clock early.
  set gate [$block findInst "g_lane\[$lane\].u_gate.u_icg"]
  fix_near $gate [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  puts "carrier $lane: region [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1], $members cells"
}

report_stage floorplan
save_stage floorplan
