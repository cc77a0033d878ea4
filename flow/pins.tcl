# Pins by edge of the L, sourced by floorplan.tcl

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# the bits of one bus, lowest first
proc bits {name {from 0} {count -1}} {
    upvar port_names port_names
    if {$name in $port_names} { return [list $name] }
    set found {}
    foreach port $port_names {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
            lappend found [list $index $port]
        }
    }
    set found [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
    if {$count < 0} { return [lrange $found $from end] }
    lrange $found $from [expr {$from + $count - 1}]
}

# Track positions of one layer across an edge, two tracks apart so that
# neighbouring pins on one layer keep a free track between them.
proc pin_slots {layer from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set slots {}
    set last -1e9
    foreach track $tracks {
        set at [microns $track]
        if {$at < $from || $at > $to} continue
        if {$at - $last < 2 * [microns [$tech_layer getPitch]] - 1e-6} continue
        lappend slots [list $at $layer]
        set last $at
    }
    return $slots
}

# Spreads pins in the given order along one edge segment over the slots of
# several layers. edge is bottom, left, notch_vertical or notch_horizontal.
set pin_log {}
proc place_edge {pins edge layers from to} {
    global side notch_left notch_bottom pin_log
    set slots {}
    foreach layer $layers { lappend slots {*}[pin_slots $layer $from $to] }
    set slots [lsort -real -index 0 $slots]
    set count [llength $pins]
    if {$count > [llength $slots]} {
        error "pins: $count pins for [llength $slots] places on $edge from $from to $to"
    }
    set length 0.2
    # The router takes the notch for an obstruction, so pins on its edges
    # stand back from it by more than the end-of-line spacing.
    set setback [expr {[string match notch_* $edge] ? $::env(NOTCH_PIN_SETBACK) : 0.0}]
    set order 0
    foreach pin $pins {
        lassign [lindex $slots [expr {int(($order + 0.5) * [llength $slots] / $count)}]] at layer
        set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            bottom { set x $at; set y [expr {$length / 2}]; set size [list $width $length] }
            left { set x [expr {$length / 2}]; set y $at; set size [list $length $width] }
            notch_vertical { set x [expr {$notch_left - $setback - $length / 2}]; set y $at; set size [list $length $width] }
            notch_horizontal { set x $at; set y [expr {$notch_bottom - $setback - $length / 2}]; set size [list $width $length] }
        }
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
        lappend pin_log [list $edge $order $pin $layer $x $y]
        incr order
    }
}

set corner 1.0
set horizontal_layers {M4 M6}
set vertical_layers {M5 M7}

# bottom: clk_sm in the middle, L1 request then return on both sides
set l1_pins [concat [bits l1_req_valid] [bits l1_req_ready] [bits l1_req_line] [bits l1_req_tag] \
    [bits l1_req_sector] [bits l1_ret_valid] [bits l1_ret_ready] [bits l1_ret_tag] [bits l1_ret_half] \
    [bits l1_ret_data]]
set half [expr {[llength $l1_pins] / 2}]
place_edge [list clk_sm] bottom M5 [expr {$side / 2 - 0.1}] [expr {$side / 2 + 0.1}]
place_edge [lrange $l1_pins 0 [expr {$half - 1}]] bottom $vertical_layers $corner [expr {$side / 2 - 2}]
place_edge [lrange $l1_pins $half end] bottom $vertical_layers [expr {$side / 2 + 2}] [expr {$side - $corner}]

# notch, vertical edge: copy issue, controls at the inner corner, then lanes upwards
set cp_pins [concat [bits cp_valid] [bits cp_ready] [bits cp_op] [bits cp_warp] [bits cp_beat] [bits cp_wait_count]]
for {set lane 0} {$lane < 8} {incr lane} {
    lappend cp_pins {*}[bits cp_lane_valid $lane 1] {*}[bits cp_gaddr [expr {48 * $lane}] 48] \
        {*}[bits cp_saddr [expr {16 * $lane}] 16] {*}[bits cp_size [expr {2 * $lane}] 2] \
        {*}[bits cp_srcsize [expr {5 * $lane}] 5]
}
place_edge $cp_pins notch_vertical $horizontal_layers [expr {$notch_bottom + $corner}] [expr {$side - $corner}]

# notch, horizontal edge: LSU slots in bank order, slot 0 at the inner corner
set lsu_pins {}
for {set slot 0} {$slot < 8} {incr slot} {
    lappend lsu_pins {*}[bits lsu_valid $slot 1] {*}[bits lsu_write $slot 1] {*}[bits lsu_half $slot 1] \
        {*}[bits lsu_row [expr {8 * $slot}] 8] {*}[bits lsu_ready $slot 1] {*}[bits lsu_rvalid $slot 1] \
        {*}[bits lsu_wmask [expr {16 * $slot}] 16] {*}[bits lsu_wdata [expr {128 * $slot}] 128] \
        {*}[bits lsu_rdata [expr {128 * $slot}] 128]
}
place_edge $lsu_pins notch_horizontal $vertical_layers [expr {$notch_left + $corner}] [expr {$side - $corner}]

# left edge, top to bottom: scan ports, wait release beside the tracker,
# the fabric slave, then test clocks and controls
set scan_pins {}
for {set chain 47} {$chain >= 0} {incr chain -1} {
    lappend scan_pins {*}[bits scan_out $chain 1] {*}[bits scan_in $chain 1]
}
place_edge [lreverse $scan_pins] left $horizontal_layers [expr {$notch_bottom + 32}] [expr {$side - $corner}]
place_edge [bits rel_valid] left $horizontal_layers [expr {$notch_bottom - 12}] [expr {$notch_bottom + 28}]
set fabric_pins [concat [list clk_fab fab_rst_n] [bits ahb_hsel] [bits ahb_hready] [bits ahb_htrans] \
    [bits ahb_hwrite] [bits ahb_hsize] [bits ahb_haddr] [bits ahb_hwdata] [bits ahb_hreadyout] \
    [bits ahb_hresp] [bits ahb_hrdata]]
place_edge [lreverse $fabric_pins] left $horizontal_layers [expr {0.3 * $side}] [expr {0.55 * $side}]
place_edge [list scan_en test_mode tclk2 tclk1 tclk0 sm_rst_n] left $horizontal_layers \
    [expr {0.1 * $side}] [expr {0.28 * $side}]

# every port placed once
set placed [lmap entry $pin_log {lindex $entry 2}]
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "pins: a port was placed twice"
}
foreach port $port_names {
    if {$port ni $placed} { error "pins: $port has no place" }
}

# notch pin order for the unit in the notch
file mkdir $out/handoff
set csv [open $out/handoff/notch_pins.csv w]
puts $csv "edge,order,pin,layer,x,y"
foreach entry $pin_log {
    lassign $entry edge order pin layer x y
    if {![string match notch_* $edge]} continue
    puts $csv [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $pin $layer $x $y]
}
close $csv
