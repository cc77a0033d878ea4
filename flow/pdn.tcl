# Power grid and bump map, sourced by floorplan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 straps run over the macros and cross their M4 supply pins; M6 and M7
# spread the current, and M8 and M9 carry it in from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0

# Straps of M8 and M9 lie under every bump of their rail: VDD bumps sit at
# 25 + 50 k um, VSS bumps 25 um further in x and y. Three straps pass under
# each 20 um pad, since one thin M9 strap would carry a pad's whole current.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set strap 1.6
set first [expr {$pitch / 2.0}]
foreach shift [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
    set offset [expr {$first + $shift - $margin}]
    set gap [expr {$pitch / 2.0 - $strap}]
    add_pdn_stripe -grid core -layer M8 -width $strap -spacing $gap -pitch $pitch -offset $offset -starts_with POWER
    add_pdn_stripe -grid core -layer M9 -width $strap -spacing $gap -pitch $pitch -offset $offset -starts_with POWER
}

# Vias at the cut pitches that passed the kit's spacing rules above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, joined from their M4 pins to the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_128x64} \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump map: pads that lie wholly inside the L
set bumps [open $out/handoff/bumps.csv w]
set feeds [open $out/handoff/feed_points.csv w]
puts $bumps "rail,x,y"
puts $feeds "rail,layer,x,y"
foreach rail {VDD VSS} start [list $first [expr {$first + $pitch / 2.0}]] {
    for {set x $start} {$x + $pad / 2.0 <= $side} {set x [expr {$x + $pitch}]} {
        for {set y $start} {$y + $pad / 2.0 <= $side} {set y [expr {$y + $pitch}]} {
            if {$x + $pad / 2.0 > $notch_left && $y + $pad / 2.0 > $notch_bottom} continue
            puts $bumps [format "%s,%.3f,%.3f" $rail $x $y]
            foreach shift [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
                puts $feeds [format "%s,M9,%.3f,%.3f" $rail [expr {$x + $shift}] $y]
            }
        }
    }
}
close $bumps
close $feeds
