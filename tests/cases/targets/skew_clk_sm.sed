# expect: skew clk_sm
# An intake flop of the left arm moved to the far corner of the bottom arm, away from its clock tree.
/^ *- u_intake\.g_buffer\\\[0\\\]\.g_slot\\\[0\\\]\.slot\\\[0\\\]\$_DFF_P_ /s/( -*[0-9]* -*[0-9]* )/( 290000 3000 )/
