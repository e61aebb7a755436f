# A partition database whose core is 100 rows taller, for the floorplan rules' routed utilization band.
read_db $::env(TPE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set grown [odb::Rect]
$grown init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 100 * $height}]
$block setCoreArea $grown
write_db $::env(TPE_OUT)
