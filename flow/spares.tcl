set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one spare in 200 logic cells, buffers and tie cells not counted
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] exists already"
  }
  if {[$master isCore] && ![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
    incr logic
  }
}
set target [expr {round(0.005 * $logic)}]

# A cluster is one row of cells around its two tie cells. Every second cluster also gets a flop, whose clock
# and D are tied low and reset held inactive, so it needs no clock tree.
set cluster {
  nand2 sg13g2_nand2_1 hi
  nand2 sg13g2_nand2_1 hi
  tiehi sg13g2_tiehi {}
  inv sg13g2_inv_2 lo
  inv sg13g2_inv_2 lo
  tielo sg13g2_tielo {}
  nor2 sg13g2_nor2_1 lo
  buf sg13g2_buf_8 lo
  dff sg13g2_dfrbpq_1 {}
}
set cluster_width 0
foreach {kind name tie} $cluster {
  set cluster_width [expr {$cluster_width + [[[ord::get_db] findMaster $name] getWidth]}]
}
# six gates and half a flop a cluster
set clusters [expr {round($target / 6.5)}]

# SRAM keep-outs by track
set keepouts {}
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::env(SRAM_NAME)
      && [regexp {g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
    dict set keepouts $track [$blockage getBBox]
  }
}
if {[dict size $keepouts] != 8} {
  error "spares: found [dict size $keepouts] of 8 SRAM keep-outs"
}

# Bands: each track's band lies east of the column and reaches halfway to its neighbours, each pair's channel
# lies between its two keep-outs, and the north band spans the core above the column.
proc middle {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set column_east [[dict get $keepouts 0] xMax]
set column_top [[dict get $keepouts 7] yMax]
set bands {}
for {set track 0} {$track < 8} {incr track} {
  set box [dict get $keepouts $track]
  set bottom [expr {$track == 0 ? [$core yMin] : ([middle [dict get $keepouts [expr {$track - 1}]]] + [middle $box]) / 2}]
  set top [expr {$track == 7 ? $column_top : ([middle $box] + [middle [dict get $keepouts [expr {$track + 1}]]]) / 2}]
  dict set bands track$track [list $column_east $bottom [$core xMax] $top]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [dict get $keepouts [expr {2 * $pair}]]
  set upper [dict get $keepouts [expr {2 * $pair + 1}]]
  dict set bands channel$pair [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
dict set bands north [list [$core xMin] $column_top [$core xMax] [$core yMax]]

# clusters in each band by its share of the area, on a grid close to the band's own aspect
set total_area 0.0
dict for {band box} $bands {
  lassign $box x0 y0 x1 y1
  set total_area [expr {$total_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set centres {}
dict for {band box} $bands {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set count [expr {max(1, round($clusters * $width * $height / $total_area))}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set rows [expr {max(1, round(double($count) / $columns))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres $band [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
        [expr {round($y0 + ($row + 0.5) * $height / $rows)}]
    }
  }
}

# hard blockages, which rows under the SRAM gaps still cross
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the nearest row in the band that holds the whole cluster clear of every hard blockage
proc cluster_site {rows keepout_boxes band_box x y width} {
  lassign $band_box band_x0 band_y0 band_x1 band_y1
  set best ""
  set best_distance ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
      continue
    }
    set origin_x [lindex [$row getOrigin] 0]
    set site_width [[$row getSite] getWidth]
    set left [expr {$origin_x + $site_width * round(double($x - $width / 2 - $origin_x) / $site_width)}]
    set right [expr {$left + $width}]
    if {$left < [$box xMin] || $right > [$box xMax] || $left < $band_x0 || $right > $band_x1} {
      continue
    }
    set clear 1
    foreach keepout $keepout_boxes {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$left < $kx1 && $kx0 < $right && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
        set clear 0
        break
      }
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$clear && ($best eq "" || $distance < $best_distance)} {
      set best [list $left [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# cells, ties and placement
set rows [$block getRows]
set number {}
set placed {}
set untouched {}
set index 0
foreach {band x y} $centres {
  set site [cluster_site $rows $keepout_boxes [dict get $bands $band] $x $y $cluster_width]
  if {$site eq ""} {
    error "spares: no row for a cluster in $band near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  lassign $site left bottom orient
  set nets [dict create \
    lo [odb::dbNet_create $block spare_lo_$index] \
    hi [odb::dbNet_create $block spare_hi_$index]]
  foreach {kind name tie} $cluster {
    if {$kind eq "dff" && $index % 2} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    set count [expr {[dict exists $number $kind] ? [dict get $number $kind] : 0}]
    dict set number $kind [expr {$count + 1}]
    set inst [odb::dbInst_create $block $master spare_${kind}_$count]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    switch $kind {
      tielo {[$inst findITerm L_LO] connect [dict get $nets lo]}
      tiehi {[$inst findITerm L_HI] connect [dict get $nets hi]}
      dff {
        [$inst findITerm D] connect [dict get $nets lo]
        [$inst findITerm CLK] connect [dict get $nets lo]
        [$inst findITerm RESET_B] connect [dict get $nets hi]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect [dict get $nets $tie]
          }
        }
      }
    }
    if {$kind ne "dff"} {
      lappend untouched $inst
    }
    dict lappend placed $band $kind
  }
  incr index
}

# Supplies first, since global_connect skips dont_touch cells. The resizer must leave the gates and ties alone,
# but a dont_touch flop would stop the tree builder (ODB-0370), so the flops stay free.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set total 0
dict for {kind count} $number {
  if {![string match tie* $kind]} {
    incr total $count
  }
}
puts [format "spares: %d cells in %d clusters for %d logic cells (%.2f%%), %s" $total $index $logic \
  [expr {100.0 * $total / $logic}] $number]
dict for {band kinds} $placed {
  puts "spares: $band [llength [lsearch -all -not -glob $kinds tie*]]"
}
