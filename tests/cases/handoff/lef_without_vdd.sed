# view: acu.lef
# The abstract loses its power pin.
/^  PIN VDD$/,/^  END VDD$/d
