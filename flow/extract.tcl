# Parasitics of a routed DEF for the repair stage's clock alignment
set skip_liberty 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]
read_def $::env(EXTRACT_DEF)
set cuts [extract_routed $platform $::env(EXTRACT_SPEF)]
puts "extract: $cuts cut layers, [file size $::env(EXTRACT_SPEF)] bytes of SPEF"
