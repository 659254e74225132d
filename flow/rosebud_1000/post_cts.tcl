# 1,000 MHz grade, after the clock tree: one buffer between the clk port and the root of the tree,
# then the steps of flow/post_cts.tcl, whose port budgets count from the tree with it.
#
# GR-04 (doc/design_review.rst) holds the grade's mean clk insertion delay at the port registers
# to within 30 ps of the shrunk revision's at SS, TT and FF. The tree of Release 1.4's grade came
# out 31.3 ps earlier than the shrunk revision's at SS (287.1 against 318.5 ps, run 46), and
# 22.5 and 17.5 ps earlier at TT and FF. The buffer is the kind of the tree's root, and it delays
# every clk sink alike.

set block [ord::get_db_block]
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
    utl::error FLW 960 "No net clk for the grade's root buffer."
}
set root_buffer [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name clk_root_delay \
    -net_name clk_root_delay]
foreach iterm [$root_buffer getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
}
utl::info FLW 961 "Root delay buffer [$root_buffer getName] on clk."

source flow/post_cts.tcl
