# The placed block with its DAC outputs moved to the north edge, in order along it.
set die [$placed getDieArea]
set x [expr {[$die xMin] + 2000}]
foreach bterm [$placed getBTerms] {
  if {![string match dac_* [$bterm getName]]} continue
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set width [$shape getDX]
  set height [$shape getDY]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
  $pin setPlacementStatus PLACED
  incr x 400
}
