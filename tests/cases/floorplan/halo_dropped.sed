# expect: keep-outs
# Bank 3 without its halo.
/^ *- g_bank\\\[3\\\]\.u_slice\.u_ram\.u_macro fakeram7_256x256 /s/ + HALO [0-9 ]*;/ ;/
