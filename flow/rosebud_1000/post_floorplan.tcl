# 1,000 MHz grade, after the floorplan: scan flops in, then the shrunk revision's pins

source flow/scan_swap.tcl
source flow/rosebud_1000/pins.tcl
