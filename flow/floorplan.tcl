# Floorplan of acu
source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(NETLIST)
link_design acu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_DIR)

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Side of the square box. The L's core is the box less the notch, inset by
# the core margin; S grows in steps that keep the notch edges on whole rows
# and sites, from the least side that holds three bank pairs.
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set notch_x $::env(NOTCH_WIDTH)
set notch_y $::env(NOTCH_HEIGHT)
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set regfile_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]
set step $::env(DIE_STEP)

proc l_outline {side} {
    global notch_x notch_y
    set left [expr {(1 - $notch_x) * $side}]
    set bottom [expr {(1 - $notch_y) * $side}]
    list {0 0} [list $side 0] [list $side $bottom] [list $left $bottom] [list $left $side] [list 0 $side]
}
proc core_area {side} { inset_area [l_outline $side] $::margin }

set side [snap_up [expr {$::env(CORRIDOR_WIDTH) + 3 * $pair_width + 2 * $halo + $halo + $margin}] $step]
while {($cell_area + $macro_area) / [core_area $side] > $target} {
    set side [expr {$side + $step}]
}
if {[info exists ::env(DIE_SIDE)] && $::env(DIE_SIDE) ne ""} {
    set side $::env(DIE_SIDE)
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area $side]}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, side %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $side $utilization]

# die and core
set notch_left [expr {(1 - $notch_x) * $side}]
set notch_bottom [expr {(1 - $notch_y) * $side}]
set die [concat {*}[l_outline $side]]
set core {}
foreach {x y} $die {
    lappend core [expr {$x == 0 ? $margin : $x - $margin}] [expr {$y == 0 ? $margin : $y - $margin}]
}
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
# Both memories have their pins on the west edge (M4). In a pair the left
# one is mirrored (MY), so both pin edges face the shared channel where the
# slice logic sits. Pairs stand back to back, one halo apart. Bottom edges
# step by MACRO_Y_GRID, which keeps whole rows and puts the M4 pins on tracks.
proc place_pair {left right x y width channel} {
    set site 0.054
    set x [snap_up $x $site]
    set x_right [snap_up [expr {$x + $width + $channel}] $site]
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $right -location [list $x_right $y] -orientation R0 -exact
    expr {$x_right + $width}
}

# Flat names keep the generate blocks, escaped: g_bank\[3\].u_slice.u_ram.u_macro
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index [$inst getName]
        }
    }
    return $found
}

set banks [find_macros fakeram7_256x256 {g_bank\\?\[(\d+)\\?\]}]
set regfiles [find_macros fakeregfile_128x64 {u_pending.*g_macro\\?\[(\d+)\\?\]}]
if {[dict size $banks] != 8 || [dict size $regfiles] != 4} {
    error "floorplan: found [dict size $banks] banks and [dict size $regfiles] pending-table macros, expected 8 and 4"
}

set grid $::env(MACRO_Y_GRID)
set bank_y [snap_up $::env(BANK_ROW_Y) $grid]
set x $::env(CORRIDOR_WIDTH)
for {set pair 0} {$pair < 3} {incr pair} {
    set right [place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] \
        $x $bank_y $bank_width $::env(BANK_CHANNEL)]
    set x [expr {$right + $halo}]
}
set far_y [snap_down [expr {$side - $margin - $halo - $bank_height}] $grid]
place_pair [dict get $banks 6] [dict get $banks 7] $::env(CORRIDOR_WIDTH) $far_y $bank_width $::env(BANK_CHANNEL)

set regfile_y [snap_up $::env(REGFILE_Y) $grid]
foreach x $::env(REGFILE_X) left {0 2} {
    place_pair [dict get $regfiles $left] [dict get $regfiles [expr {$left + 1}]] \
        $x $regfile_y $regfile_width $::env(REGFILE_CHANNEL)
}

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# taps
# Rows are cut one halo away from each macro. The tap cell also serves as the
# end cap, so every row piece, however short, has a tap at each end.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

set_routing_layers -signal $::env(SIGNAL_LAYERS)

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

write_db $out/acu.odb
write_def $out/acu.def
