# expect: skew tclk2
# A flop of bank 5's slice, in chain group 2, moved to the top of the left arm.
/^ *- g_bank\\\[5\\\]\.u_slice\.access_half\$_DFF_P_ /s/( -*[0-9]* -*[0-9]* )/( 3000 296000 )/
