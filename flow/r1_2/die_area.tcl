source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Revision 1.2's outline: the largest core of whole sites and rows whose die, with the release's margins of
# sixteen sites and two rows, is 1.5 times as tall as wide (to the nearest row) and stays within the die area
# limit. Cells are counted as in the release (ABC's buffers removed, every flop a scan flop) and give the
# utilization at floorplan, which the plan puts near 62%.
set die_limit $::env(R12_DIE_LIMIT_UM2)
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set best ""
for {set sites 2000} {$sites < 3000} {incr sites} {
  set die_width [expr {$sites * $site_width + 2 * $margin_x}]
  set rows [expr {int(round((1.5 * $die_width - 2 * $margin_y) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
  if {$die_width * $die_height <= $die_limit} {
    set best [list $sites $rows $die_width $die_height]
  }
}
if {$best eq ""} {
  error "die area: no outline within $die_limit um2"
}
lassign $best sites rows die_width die_height
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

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

puts [format "die area: core %d sites x %d rows = %.2f x %.2f um, die %.2f x %.2f um = %.0f um2 (limit %.0f), ratio %.4f" \
  $sites $rows $width $height $die_width $die_height [expr {$die_width * $die_height}] $die_limit \
  [expr {$die_height / $die_width}]]
puts [format "die area: cells %.0f um2, SRAMs %.0f um2, utilization %.3f" [expr {$cell_area / $um2}] \
  [expr {$macro_area / $um2}] $utilization]
if {$utilization < $::env(R12_UTILIZATION_MIN) || $utilization > $::env(R12_UTILIZATION_MAX)} {
  error "die area: utilization $utilization outside $::env(R12_UTILIZATION_MIN) to $::env(R12_UTILIZATION_MAX)"
}
set out [open $::env(FLOORPLAN_AREA) w]
puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
