# The kit's Liberty at one corner in every flavour, and the SRAM's typical view. A missing file fails the check.
proc read_kit_liberty {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        puts "FAIL input: no $group $flavour Liberty at $corner"
        return 0
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  return 1
}
