set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# srams by track
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    if {![regexp {g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
      error "macros: no track number in [$inst getName]"
    }
    dict set srams $track $inst
  }
}
if {[dict size $srams] != 8} {
  error "macros: found [dict size $srams] of 8 SRAMs"
}

# Revision 1.2: the release's column with the channel and gap widths of its own floorplan (R12_CHANNEL_UM,
# R12_GAP_UM in flow/r1_2/config.mk, derived in the specification). Facing pairs in one column, 40 um in from
# the west core edge and starting at the south edge. The lower SRAM of a pair is flipped (MX) so that its pins
# face up into the channel, the upper one (R0) faces down. Channel and gap round up to whole rows, so every edge
# stays on the row grid.
set height [[[dict get $srams 0] getMaster] getHeight]
set channel [expr {$row_height * int(ceil((double($::env(R12_CHANNEL_UM)) * $dbu + $height) / $row_height)) - $height}]
set gap [expr {$row_height * int(ceil((double($::env(R12_GAP_UM)) * $dbu + $height) / $row_height)) - $height}]
set column_x [expr {[$core xMin] + $site_width * int(ceil(40.0 * $dbu / $site_width))}]
set y [$core yMin]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [dict get $srams [expr {2 * $pair}]]
  set upper [dict get $srams [expr {2 * $pair + 1}]]
  $lower setOrient MX
  $lower setLocation $column_x $y
  $lower setPlacementStatus FIRM
  set y [expr {$y + $height + $channel}]
  $upper setOrient R0
  $upper setLocation $column_x $y
  $upper setPlacementStatus FIRM
  set y [expr {$y + $height + $gap}]
}
puts [format "macros: column at x %.2f um, channel %.2f um, gap %.2f um, top at %.2f um" \
  [expr {double($column_x) / $dbu}] [expr {double($channel) / $dbu}] [expr {double($gap) / $dbu}] \
  [expr {double($y - $gap) / $dbu}]]

# A 2 um keep-out round each SRAM, so no cell sits against its edge.
set halo [expr {2 * $dbu}]
dict for {track inst} $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $inst
}

# The gap between the backs of two pairs holds no cells.
for {set pair 0} {$pair < 3} {incr pair} {
  set below [[dict get $srams [expr {2 * $pair + 1}]] getBBox]
  set above [[dict get $srams [expr {2 * $pair + 2}]] getBBox]
  odb::dbBlockage_create $block [expr {[$below xMin] - $halo}] [$below yMax] \
    [expr {[$below xMax] + $halo}] [$above yMin]
}

# The placer would fill the channels and choke their mouths. Each channel is kept to half density, so its
# SRAM-side registers fit and hold buffers still find room later. The blockage is soft because the detailed
# placer treats any hard one as full and would empty the channel.
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [[dict get $srams [expr {2 * $pair}]] getBBox]
  set upper [[dict get $srams [expr {2 * $pair + 1}]] getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$lower xMin] [expr {[$lower yMax] + $halo}] \
    [$lower xMax] [expr {[$upper yMin] - $halo}]]
  $channel_blockage setSoft
  $channel_blockage setMaxDensity 50
}

# The strip west of the column is for the ADC input registers, and it is the only way past the SRAMs on the
# vertical layers, so other logic is kept sparse there.
set column_top [[[dict get $srams 7] getBBox] yMax]
set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$column_x - $halo}] $column_top]
$strip_blockage setSoft
$strip_blockage setMaxDensity 30
