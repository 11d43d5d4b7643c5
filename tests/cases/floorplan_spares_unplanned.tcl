source flow/settings.tcl
dict set spare_grids core columns 7
