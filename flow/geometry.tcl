# Floorplan geometry shared by the pin, macro and blockage scripts and the floorplan check (um)

# replay-queue row on the south edge, four macros under each port column
set replay_width 8.36
set replay_height 28.0
set replay_channel 11.34

# payload pairs above the issue band, one pair under each queue
set payload_width 6.08
set payload_height 16.8
set payload_channel 7.02
set payload_y 43.2

# Rows are cut this far from every macro edge.
set macro_row_halo 0.27

# east strip that the shrink removes: no macro or keep-out, placement at half the density
set east_strip 0.10
set east_strip_density 18

# monitor keep-out, lower-left corner as shares of the core
set monitor_x 0.62
set monitor_y 0.80
set monitor_size 10.0

# utilization of the core by cells, taps and macros once hold buffers and the tree are in (percent)
set utilization_target 44
