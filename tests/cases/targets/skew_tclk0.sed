# expect: skew tclk0
# A flop of bank 6's slice, in chain group 0, moved to the top of the left arm.
/^ *- g_bank\\\[6\\\]\.u_slice\.access_half\$_DFF_P_ /s/( -*[0-9]* -*[0-9]* )/( 3000 296000 )/
