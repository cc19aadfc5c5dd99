# Test clock, which reaches every register in this mode. It has a name of its own, so that a
# session that holds both modes measures each mode's port budgets on that mode's clock alone.
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# The divider's gate is held open, so the forwarded clock is clk itself.
create_generated_clock -name axil_clk_out -source [get_ports clk] -divide_by 1 [get_ports axil_clk_out]
set_clock_uncertainty -setup 1.2 [get_clocks axil_clk_out]
set_clock_uncertainty -hold 0.050 [get_clocks axil_clk_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ingress on clk through the clock mux, the divider gate open and the resets straight from the ports
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# every port against the test clock, 40% of the period outside
set tester [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set outputs [get_ports -filter "direction == output" {s_axis_ing_* m_axis_rep_* s_axil_* scan_out[*]}]
set_input_delay {*}$tester -max 16.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 16.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs
