# 1,000 MHz grade: constraints that synthesis and layout read: functional mode with scan_en left free

set ::rosebud_scan_free 1
source constraints_1000/rosebud_func.sdc
