# acu, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_sm -period 1000 [get_ports clk_sm]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_sm]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_sm clk_fab}]

# Functional mode: test_mode low, so the clock muxes pass clk_sm and clk_fab.
set_case_analysis 0 [get_ports test_mode]
# scan_en low, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# The tester's three clock phases are stopped low in functional mode.
set_case_analysis 0 [get_ports {tclk0 tclk1 tclk2}]

source [file join [file dirname [info script]] acu_environment.sdc]

# copy issue and LSU slots, notch edges
set sm [at_mean_arrival clk_sm]
set notch_inputs [get_ports {cp_* lsu_*} -filter "direction == input"]
set notch_outputs [get_ports {cp_* lsu_*} -filter "direction == output"]
set_input_delay {*}$sm -max 400 $notch_inputs
set_input_delay {*}$sm -min 0 $notch_inputs
set_output_delay {*}$sm -max 400 $notch_outputs
set_output_delay {*}$sm -min 0 $notch_outputs

# L1 request and return, bottom edge
set l1_inputs [get_ports l1_* -filter "direction == input"]
set l1_outputs [get_ports l1_* -filter "direction == output"]
set_input_delay {*}$sm -max 500 $l1_inputs
set_input_delay {*}$sm -min 0 $l1_inputs
set_output_delay {*}$sm -max 500 $l1_outputs
set_output_delay {*}$sm -min 0 $l1_outputs

# wait release
set_output_delay {*}$sm -max 550 [get_ports rel_*]
set_output_delay {*}$sm -min 0 [get_ports rel_*]

# scan ports, idle in this mode
set_input_delay {*}$sm -max 500 [get_ports scan_in*]
set_input_delay {*}$sm -min 0 [get_ports scan_in*]
set_output_delay {*}$sm -max 500 [get_ports scan_out*]
set_output_delay {*}$sm -min 0 [get_ports scan_out*]
# With scan_en held low every scan flop takes D, so scan_in reaches no state:
# the equivalence check proves the netlist equal, under scan_en = 0, to the
# RTL, which reads no scan_in. scan_out is read by the tester only in shift.
# The chains span the die, so their ends are timed for hold alone here.
set_false_path -setup -from [get_ports scan_in*]
# Same reason for the chain ends at the scan outputs.
set_false_path -setup -to [get_ports scan_out*]

# AHB-Lite slave
set fab [at_mean_arrival clk_fab]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fab -max 900 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 900 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# resets, each on the clock of its domain
set_input_delay {*}$sm 0 [get_ports sm_rst_n]
set_input_delay {*}$fab 0 [get_ports fab_rst_n]
# Both resets are asynchronous: they clear the synchronizer flops at once and
# are released through them. Each wire gets one period of its own domain's
# clock, which also bounds the assertion through to that domain's ports.
set_max_delay -ignore_clock_latency 1000 -from [get_ports sm_rst_n]
# Same for the fabric reset, with the clk_fab period.
set_max_delay -ignore_clock_latency 2000 -from [get_ports fab_rst_n]
# No hold check on the asynchronous reset wires; the bound above stays.
set_false_path -hold -from [get_ports {sm_rst_n fab_rst_n}]

# clk_sm and clk_fab crossings
# The clocks are asynchronous and every crossing goes through a synchronizer or
# a word held stable behind one, so each wire is bounded to one clk_sm period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_sm] -to [get_clocks clk_fab]
# Same bound for the other direction.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fab] -to [get_clocks clk_sm]
# Hold between unrelated clocks has no meaning; the bounds above stay.
set_false_path -hold -from [get_clocks clk_sm] -to [get_clocks clk_fab]
# Same for the other direction.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_sm]
