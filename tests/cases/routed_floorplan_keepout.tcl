read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIGNAL WIRE IN THE KEEP-OUT
# An M3 segment 20 um long, 30 um inside the corner on both axes.
set net [odb::dbNet_create $block case_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set x [expr {[$die xMax] - 30 * $dbu}]
$encoder addPoint $x [expr {[$die yMax] - 50 * $dbu}]
$encoder addPoint $x [expr {[$die yMax] - 30 * $dbu}]
$encoder end

# CELL IN A CHANNEL
# A buffer midway between the first two tiles of the north row.
set west [[$block findInst u_tile_0] getBBox]
set east [[$block findInst u_tile_1] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_channel_buffer]
$buffer setLocation [expr {([$west xMax] + [$east xMin]) / 2}] [expr {([$west yMin] + [$west yMax]) / 2}]
$buffer setPlacementStatus PLACED

write_db $::env(CASE_DB)
