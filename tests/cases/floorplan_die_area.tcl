# A die 1% larger each way, so that its aspect holds and its area is over the target.
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMin] + 101 * $width / 100}] [expr {[$die yMin] + 101 * $height / 100}]]
