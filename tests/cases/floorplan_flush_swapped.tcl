# The settings swap the two SRAMs of each pair.
set lanes {
  0 {north east}
  1 {north flush}
  2 {south east}
  3 {south flush}
}
