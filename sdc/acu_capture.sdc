# acu, scan capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# In capture the clock muxes give every group the first phase, so all flops
# take one edge. The other two phases are not clocks in this mode.
create_clock -name tclk0 -period 10000 -waveform {0 5000} [get_ports tclk0]
set_clock_uncertainty -setup 200 [get_clocks tclk0]
set_clock_uncertainty -hold 8 [get_clocks tclk0]

# Capture: test_mode high, so the clock muxes at the roots pass the test clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en low, so every group gets tclk0 and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# The functional clocks and the two later phases are deselected at the root
# muxes in capture, so they are held low to keep the idle mux inputs out of timing.
set_case_analysis 0 [get_ports {clk_sm clk_fab tclk1 tclk2}]

source [file join [file dirname [info script]] acu_environment.sdc]

# every port on the first phase
set tclk [at_mean_arrival tclk0]
set timed_inputs [get_ports {scan_in* cp_* lsu_* l1_* ahb_* sm_rst_n fab_rst_n} -filter "direction == input"]
set timed_outputs [get_ports {scan_out* cp_* lsu_* l1_* ahb_* rel_*} -filter "direction == output"]
set_input_delay {*}$tclk -max 2000 $timed_inputs
set_input_delay {*}$tclk -min 0 $timed_inputs
set_output_delay {*}$tclk -max 2000 $timed_outputs
set_output_delay {*}$tclk -min 0 $timed_outputs
