# 1,000 MHz grade: floorplan geometry (um), shared by its macro and blockage scripts and its
# floorplan check. Macro sizes and the row halo are the 937.5 MHz grade's.

source flow/geometry.tcl

# The four port columns stand where the 937.5 MHz grade has them (56.12 um wide from the core's
# west edge), under the dispatch lanes and issue ports whose pins the grade keeps. The 19.6 um
# east of the last column, which the first revision kept nearly empty for the shrink, is
# free for the logic that the east pins feed: the checkers' verdicts and the load write-back.
set column_width [expr {4 * $replay_width + 2 * $replay_channel}]

# Monitor keep-out at the shrunk revision's absolute coordinates (lower left, upper right), as
# its routed layout holds them. The 937.5 MHz grade places it as a share of the core's width,
# which on this narrower core would move it 13.4 um west.
set monitor_box {166.882 142.56 176.882 152.56}

# no east strip
set east_strip 0
set east_strip_density 0

# utilization of the core by cells, taps and macros: the shrunk revision's outline and target
set utilization_target 48

# The first layout at this outline left one track of overflow after global routing, at the
# south mouths of the payload pairs' pin channels, where both macros' pins meet the east-west
# traffic under the band. The channel is widened from 7.02 to 9.72 um (ten M4 tracks more).
set payload_channel 9.72
