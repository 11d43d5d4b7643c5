# The placed block with its core cut to 1.2 times its width, from the top.
set core [$placed getCoreArea]
set top [expr {[$core yMin] + round(1.2 * [$core dx])}]
foreach row [$placed getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
  }
}
set cut [odb::Rect]
$cut init [$core xMin] [$core yMin] [$core xMax] $top
$placed setCoreArea $cut
