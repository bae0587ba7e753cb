# The release's ECO step (flow/eco.tcl) without pin swaps. That step reroutes the nets whose pins were added,
# removed or moved, and a swap changes none of those, so the swapped nets kept their wires on the old pins and the
# extraction read the miss again (r19, development build: -0.046 ns after two rounds that each swapped the same
# two instances).
rename repair_timing repair_timing_with_swaps
proc repair_timing {args} {
  repair_timing_with_swaps -skip_pin_swap {*}$args
}

source [file join [file dirname [file dirname [info script]]] eco.tcl]
