# SIGNAL LAYERS
# Back to M2 to M7 for detailed routing (see flow/snoop_filter/global_route.tcl).
set_routing_layers -signal M2-M7

# GLOBAL ROUTING BLOCKAGES
# The guides now hold the wires crossing the partition rows to M7 (see flow/snoop_filter/global_route.tcl).
foreach blockage $::routing_blockages {
  odb::dbObstruction_destroy $blockage
}
