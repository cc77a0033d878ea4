# ASAP7 views at the slow corner, RVT first as in synthesis, and helpers
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# cell and macro views of one corner (SS, TT or FF); the macros have one view.
# The kit's release of each group is named, since some corners hold two.
proc corner_libraries {corner} {
    global lib_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_256x256.lib $lib_dir/fakeregfile_128x64.lib
}

if {![info exists skip_liberty]} {
    foreach file [corner_libraries SS] { read_liberty $file }
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# corners of the die outline in database units, as a list of {x y}
proc outline_points {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength $points] == 1 && [info commands $points] ne ""} {
        set vector $points
        set points {}
        for {set i 0} {$i < [$vector size]} {incr i} {
            set point [$vector get $i]
            lappend points [list [$point getX] [$point getY]]
        }
    }
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}

# area of a rectilinear outline shrunk by a margin on every side
proc inset_area {points margin} {
    set count [llength $points]
    set area 0.0
    set perimeter 0.0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        set area [expr {$area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
        set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set turns 0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points [expr {($i + $count - 1) % $count}]] xa ya
        lassign [lindex $points $i] xb yb
        lassign [lindex $points [expr {($i + 1) % $count}]] xc yc
        set cross [expr {($xb - $xa) * ($yc - $yb) - ($yb - $ya) * ($xc - $xb)}]
        incr turns [expr {($cross > 0) == ($area > 0) ? 1 : -1}]
    }
    expr {abs($area) - $perimeter * $margin + $turns * $margin * $margin}
}
