read_db $::env(EDIT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instance names in the database escape their brackets
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "edit_layout: no instance $name"
  }
  return $inst
}

set inst [find_inst $::env(EDIT_INST)]
switch $::env(EDIT_STEP) {
  delay {
    # a delay cell between the pin and its net, on a net of its own
    set iterm [$inst findITerm $::env(EDIT_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "edit_layout: $::env(EDIT_INST) has no connected pin $::env(EDIT_PIN)"
    }
    set net [$iterm getNet]
    set master [[ord::get_db] findMaster $::env(EDIT_CELL)]
    if {$master eq "NULL"} {
      error "edit_layout: no cell $::env(EDIT_CELL)"
    }
    set delay [odb::dbInst_create $block $master negative_delay]
    set delayed [odb::dbNet_create $block negative_delay_net]
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $iterm connect $delayed
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts "edit_layout: $::env(EDIT_CELL) inserted between [$net getName] and [$inst getName]/$::env(EDIT_PIN)"
  }
  move {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($::env(EDIT_DX) * $dbu)}] $y
    $inst setPlacementStatus $status
    puts "edit_layout: [$inst getName] moved by $::env(EDIT_DX) um in x"
  }
  default {
    error "edit_layout: no step $::env(EDIT_STEP)"
  }
}
write_db $::env(EDIT_OUTPUT)
