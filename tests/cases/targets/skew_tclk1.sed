# expect: skew tclk1
# A flop of bank 0's slice, in chain group 1, moved to the far corner of the bottom arm.
/^ *- g_bank\\\[0\\\]\.u_slice\.access_half\$_DFF_P_ /s/( -*[0-9]* -*[0-9]* )/( 290000 3000 )/
