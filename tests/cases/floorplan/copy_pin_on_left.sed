# expect: pin sides
# cp_valid moved from the notch's vertical edge to the left edge.
/^ *- cp_valid + NET cp_valid /,/;$/s/+ FIXED ( [0-9]* [0-9]* ) N/+ FIXED ( 100 200000 ) N/
