# steps that only the installed layout tool has; the flow scripts call them
# through these procedures

# hold repair on routed wires, which routes what it changes again
proc repair_hold_on_routes {margin rules} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules -exact]
}

proc check_routed_wires {} {
  check_wiring
}

proc keep_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
