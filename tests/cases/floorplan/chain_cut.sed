# expect: scan chains
# Chain 7 loses the driver of its first hop.
s/^\( *- scan_in_buffered_7\) ( scan_in_buffer_7 Y )/\1/
