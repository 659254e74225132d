# After the floorplan: scan flops in, then the pins

source flow/scan_swap.tcl
source flow/pins.tcl
