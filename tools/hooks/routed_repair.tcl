# ----------------------------------------------------------------------------
# routed_repair.tcl   Router's own repair on the routed wires
# ----------------------------------------------------------------------------

# Sourced by flow/eco.tcl with the layout settings loaded. laypnr repairs
# limits, setup and hold on extracted wires, routes each round again, and
# keeps a round only if it gains.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

repair_routed_timing \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
