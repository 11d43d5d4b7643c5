# The settings plan a seventh column of spare groups that the floorplan does not hold.
dict set spare_grids core columns 7
