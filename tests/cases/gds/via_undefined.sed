# expect: vias
# The technology LEF's via VIA45 under a name that no LEF defines, as when the
# reader misses the LEF: the reader drops each one with a warning only.
/^\(SPECIAL\)\{0,1\}NETS /,/^END \(SPECIAL\)\{0,1\}NETS/s/ VIA45\b/ VIA45_UNDEFINED/g
