# Constraints that synthesis and layout read: functional mode with scan_en left free

set ::rosebud_scan_free 1
source constraints/rosebud_func.sdc
