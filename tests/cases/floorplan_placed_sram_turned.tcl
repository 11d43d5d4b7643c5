# The placed block with lane 0's SRAM turned to R0, its pins away from the channel.
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_lane0.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
