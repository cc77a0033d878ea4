# view: acu_ss.lib
# A slow-corner model without the last scan output.
/^ *pin("scan_out\[47\]") {$/,/^    }$/d
