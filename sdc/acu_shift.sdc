# acu, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# The tester sends three phases of one 100 MHz clock, one for each chain group.
create_clock -name tclk0 -period 10000 -waveform {0 5000} [get_ports tclk0]
create_clock -name tclk1 -period 10000 -waveform {3333 8333} [get_ports tclk1]
create_clock -name tclk2 -period 10000 -waveform {6667 11667} [get_ports tclk2]
set_clock_uncertainty -setup 200 [get_clocks {tclk0 tclk1 tclk2}]
set_clock_uncertainty -hold 8 [get_clocks {tclk0 tclk1 tclk2}]

# Shift: test_mode high, so the clock muxes at the roots pass the test clocks.
set_case_analysis 1 [get_ports test_mode]
# scan_en high, so each group gets its own phase and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are deselected at the root muxes in test, so they
# are held low to keep the idle mux inputs out of timing.
set_case_analysis 0 [get_ports {clk_sm clk_fab}]

source [file join [file dirname [info script]] acu_environment.sdc]

# scan chains, 16 to a group
foreach group {0 1 2} {
    set tclk [at_mean_arrival tclk$group]
    set chain_inputs {}
    set chain_outputs {}
    for {set chain [expr {16 * $group}]} {$chain < 16 * ($group + 1)} {incr chain} {
        lappend chain_inputs [get_ports "scan_in[$chain]"]
        lappend chain_outputs [get_ports "scan_out[$chain]"]
    }
    set_input_delay {*}$tclk -max 2000 $chain_inputs
    set_input_delay {*}$tclk -min 0 $chain_inputs
    set_output_delay {*}$tclk -max 2000 $chain_outputs
    set_output_delay {*}$tclk -min 0 $chain_outputs
}

# functional ports and resets, held by the tester on the first phase
set tclk [at_mean_arrival tclk0]
set functional_inputs [get_ports {cp_* lsu_* l1_* ahb_* sm_rst_n fab_rst_n} -filter "direction == input"]
set functional_outputs [get_ports {cp_* lsu_* l1_* ahb_* rel_*} -filter "direction == output"]
set_input_delay {*}$tclk -max 2000 $functional_inputs
set_input_delay {*}$tclk -min 0 $functional_inputs
set_output_delay {*}$tclk -max 2000 $functional_outputs
set_output_delay {*}$tclk -min 0 $functional_outputs
