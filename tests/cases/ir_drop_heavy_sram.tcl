# Every SRAM draws 100 mW, which no grid of this block carries within 3%.
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.1
}
