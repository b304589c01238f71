# Bad input for the floorplan check: the die made a plain rectangle, so the notch is gone
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect bounding_box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
