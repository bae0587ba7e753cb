source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Core = (cells + SRAMs) / 0.52, 1.5 times as tall as wide, rounded up to whole sites and rows. Cells are
# counted as the floorplan step leaves them: ABC's buffers are removed there and every flop becomes a scan flop.
set utilization 0.52
set aspect 1.5
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]

set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    continue
  } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {($cell_area + $macro_area) / $um2 / $utilization}]
set site_width 0.48
set row_height 3.78
set width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {$row_height * ceil($aspect * $width / $row_height)}]

# two rows and sixteen sites between core and die
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] $width $height]
set out [open $::env(FLOORPLAN_AREA) w]
puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
