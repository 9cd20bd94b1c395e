# routing layers, signals M2 to M7 and the clock on M4 and up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# capacity held back for the detailed router, by layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# margins of the repair that follows
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(REPAIR_HOLD_MARGIN)

# Every net on the default rule. The clock-tree stage assigns no rule (run r02
# kept about 1,000 rect-only violations on each of M4 and M5 with double-width
# trunks); a rule found here is taken off and counted.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 401 "$ruled nets taken off a non-default rule"
