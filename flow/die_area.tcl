source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# The outline is frozen with the RTL (doc/spec.rst, RTL freeze), so the core keeps its size and the cells only set
# the utilization, which must stay near the plan's 52%. Cells are counted as the floorplan step leaves them: ABC's
# buffers are removed there and every flop becomes a scan flop.
set width 1301.28
set height 1954.26
set utilization_limit 0.54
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
set utilization [expr {($cell_area + $macro_area) / $um2 / ($width * $height)}]
set site_width 0.48
set row_height 3.78

# two rows and sixteen sites between core and die
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.3f" [expr {$cell_area / $um2}] \
  [expr {$macro_area / $um2}] $width $height $utilization]
if {$utilization > $utilization_limit} {
  error "die area: utilization $utilization over $utilization_limit in the frozen outline"
}
set out [open $::env(FLOORPLAN_AREA) w]
puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
