# The first output port buffer becomes an inverter.
0,/^ BUFx[0-9a-z]*_ASAP7_75t_\(R\|L\|SL\) \(output[0-9]*\) /s// INVx2_ASAP7_75t_\1 \2 /
