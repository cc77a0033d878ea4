# Synthesis of acu, called from the repository root by tools.mk
lassign $argv netlist reports lanes threads
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# libraries, RVT first so flops and clock buffers are RVT
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, so flops go to DFFHQNx1 for the scan swap.
# Scan flops come from that swap, never from mapping.
set_dont_use [split $::env(SYNTH_DONT_USE)]

set_thread_count $threads

read_rtl -top acu -parameter LANES_PER_REQ=$lanes {*}$sources

# Registers keep their RTL names and are never merged, so the sign-off RTL
# check and the scan step find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff sdc/acu_func.sdc

# An ICG whose enable is constant would otherwise be dropped, and the reset
# synchronizers' test-mode bypass must stay apart from the logic it feeds.
set kept_cells {}
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {$ref eq "ICGx1_ASAP7_75t_R"} { lappend kept_cells $cell }
    if {[regexp {^(AO22x1|INVx1)_ASAP7_75t_R$} $ref] && [string match *u_bypass_* [get_full_name $cell]]} {
        lappend kept_cells $cell
    }
}
set_dont_touch $kept_cells

# The stages beside the netlist guide the equivalence check.
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_estimate > $reports/estimate.rpt
report_checks -path_delay max -group_path_count 10 > $reports/checks.rpt
write_netlist $netlist

# cell counts: total, flops, buffers and threshold voltage
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts total
    if {[regexp {^(DFF|SDF)} $ref]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $ref]} { dict incr counts buffers }
    if {[regexp {^INV} $ref]} { dict incr counts inverters }
    if {[regexp {^ICG} $ref]} { dict incr counts clock_gates }
    if {[regexp {^fake} $ref]} { dict incr counts macros }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} { dict incr counts ${vt}VT }
}
set logic [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $reports/cell_counts.txt w]
puts $report "LANES_PER_REQ $lanes"
dict for {name count} $counts {
    if {[string match *VT $name]} {
        puts $report [format "%-12s %7d  %5.1f%%" $name $count [expr {100.0 * $count / $logic}]]
    } else {
        puts $report [format "%-12s %7d" $name $count]
    }
}
close $report
