# view: acu_ff.lib
# A fast-corner model with nothing in it.
d
