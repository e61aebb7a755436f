set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MARGINS AND CHANNEL
# Outside the spine the top has no rows and no cells, only long wires to the partitions' side pins, so every
# track there counts. The column channel carries 137 hit and readout nets on each side of the spine against
# 166 tracks of Metal2 and Metal4. The partition's derating (0.65 on Metal2, 0.15 on Metal4) leaves it 99.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}

# SPINE
# Over the spine's rows, where the cells' pins are, the router keeps the partition's derating. A region can
# only lower a layer's capacity, so it is applied here on top of the zero layer setting. The region spans
# exactly the rows, which stand 15 um clear of the partitions. Regions that began at the die edge or ended
# beside a partition gave some gcells a vertical capacity of about 65,000 tracks, seen as a negative reduction
# in the router's resource table, which the flow's global-route target rejects. Region settings are not kept
# in the database, so every routing session sources this file again once the rows are cut to the spine.
set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && ![$inst isPlaced] } {
    set placed 0
  }
}
if { $placed && [llength [$block getRows]] } {
  set core [$block getCoreArea]
  set low ""
  set high ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $low == "" || [$box yMin] < $low } {
      set low [$box yMin]
    }
    if { $high == "" || [$box yMax] > $high } {
      set high [$box yMax]
    }
  }
  set spine [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $low] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $high]]
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
    set_global_routing_region_adjustment $spine -layer $layer -adjustment $adjustment
  }
  utl::info FLW 990 "Spine routing adjustments over [join $spine { }] um."
}
