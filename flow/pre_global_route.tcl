# Before global routing: routing capacity held back for the detailed router

# The platform holds back a quarter of every layer. With that reserve run 8 overflowed by 165
# tracks in the queue band, and the detailed router still cleared it in 39 s, so 15% is held
# back on M2 to M7.
set_global_routing_layer_adjustment M2-M7 0.15

# M6 is the only horizontal layer over the SRAMs, where M2 and M4 end at their obstructions,
# so all east-west traffic across the payload and replay bands runs on it. With 15% held back
# run 11 overflowed by 8 tracks, all at the edges of payload macros and the keep-out, so M6
# keeps its full capacity.
set_global_routing_layer_adjustment M6 0.0
