# die grown by 3.564 x 2.970 um, as a floorplan that derives its outline again would grow it
set block [ord::get_db_block]
set box [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {[$box xMax] + 3564}] [expr {[$box yMax] + 2970}]]
