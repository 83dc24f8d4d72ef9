source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {!$scan_free} {
    # the mode fixes the scan enable, which selects shift or capture at every scan flop and clock gate
    set_case_analysis $scan_enable [get_ports scan_en]
    # the mode fixes test_mode, which selects the synchronized or the bypassed resets
    set_case_analysis $test_mode [get_ports test_mode]
}
if {$test_mode} {
    # the tester holds both resets deasserted through a pattern, and the bypass takes them straight to the logic,
    # where a reset pin's path to thousands of registers would else be timed like data
    set_case_analysis 1 [get_ports {rst_n presetn}]
}

# drivers and loads
# views leave the ports' drivers to the level above
set views [expr {[info exists ::timing_views] && $::timing_views}]
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# search and write ports
set request_inputs [get_ports {search?_valid search?_table search?_key write_valid write_op write_tile write_addr write_table write_key write_mask write_data}]
set_input_delay {*}$core_clock -max $core_budget $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set request_outputs [get_ports {search?_ready write_ready}]
set_output_delay {*}$core_clock -max $core_budget $request_outputs
set_output_delay {*}$core_clock -min 0 $request_outputs

# result ports
set result_outputs [get_ports {result?_valid result?_hit result?_index result?_data}]
set_output_delay {*}$core_clock -max $core_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan chains 0 to 7 in clk, chain 8 in pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$scan_free} {
    set core_scan_in [concat $core_scan_in [get_ports {scan_en test_mode}]]
}
set_input_delay {*}$core_clock -max $core_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]
if {[info exists scan_in_setup] && !$scan_in_setup && !$views} {
    # with scan_en at 0 every scan flop takes its functional input, so no scan input reaches a register's next state;
    # the equivalence proofs of both levels against RTL that leaves the scan inputs unread show it (specification,
    # section Speed grade at 1.2 GHz), so the scan inputs carry no budget in this mode and keep their hold check.
    # Views keep the arcs, since the other modes time these inputs
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# resets
# rst_n and presetn are asynchronous at the pins and enter three-flop synchronizers, so only their wires are bounded
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the synchronizers resolve any arrival, so the reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock domain crossings
# the core half takes each APB request through a two-flop synchronizer and address and data stay stable until the acknowledge, so only the wires are bounded
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the APB half takes the acknowledge through a two-flop synchronizer and the response stays stable while it is high, so only the wires are bounded
if {$test_mode} {
    # in shift and capture the tester drives scan_en and test_mode in the 10 ns cycle that both clocks share, so their
    # paths into the pclk registers are timed as ordinary paths of that cycle, setup and hold; the crossing's
    # exceptions name the clk registers that cross, the acknowledge and the response, and so leave these inputs out
    set clk_crossing [get_cells {u_apb_bridge.acknowledge* u_apb_bridge.response_data* u_apb_bridge.response_error*}]
} else {
    set clk_crossing [get_clocks clk]
}
set_max_delay $async_bound -ignore_clock_latency -from $clk_crossing -to [get_clocks pclk]
# clk and pclk are asynchronous and each crossing ends in a synchronizer or a held register, so no hold check applies
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same holds for the acknowledge and the response going back to pclk
set_false_path -hold -from $clk_crossing -to [get_clocks pclk]

# read-first wires to the tiles
# the tiles leave cfg_read_first unread in A0, so nothing else times these wires. Stepping B1 registers the pin in
# each tile, where an input may arrive 60% into the core clock's cycle, and can add no buffer, so A0 is held to that
# (545 ps at 909 ps, 500 ps at 833 ps); the asynchronous bound is that period in every mode
set read_first_bound [expr {round(0.60 * $async_bound)}]
set_max_delay $read_first_bound -ignore_clock_latency -to [get_pins */cfg_read_first]
