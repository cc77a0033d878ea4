# expect: macro orientation
# Bank 0 loses its mirror, so its pins face away from the channel it shares with bank 1.
/^ *- g_bank\\\[0\\\]\.u_slice\.u_ram\.u_macro fakeram7_256x256 /s/ ) FN + HALO/ ) N + HALO/
