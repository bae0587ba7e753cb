# The release's ECO step (flow/eco.tcl) without pin swaps and with a setup margin. That step reroutes the nets
# whose pins were added, removed or moved, and a swap changes none of those, so the swapped nets kept their wires
# on the old pins and the extraction read the miss again (r19, development build: -0.046 ns after two rounds that
# each swapped the same two instances). With the release's margin of 0 a repair that closed on its estimate read
# -0.001 ns once rerouted and extracted (r19), so setup is repaired to ECO_SETUP_MARGIN.
rename repair_timing repair_timing_with_swaps
proc repair_timing {args} {
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::env(ECO_SETUP_MARGIN)
  }
  repair_timing_with_swaps -skip_pin_swap {*}$args
}

source [file join [file dirname [file dirname [info script]]] eco.tcl]
