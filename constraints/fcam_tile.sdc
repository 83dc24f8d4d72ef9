source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
if {!$scan_free} {
    # the mode fixes the scan enable, which selects shift or capture at every scan flop and clock gate
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate of the cells
foreach macro {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets
set outside [at_mean_arrival clk]
set input_budget [expr {round(0.60 * $clk_period)}]
set output_budget [expr {round(0.65 * $clk_period)}]

# search and command inputs
set inputs [get_ports {rst_n search_* write_valid write_op write_addr write_table write_key write_mask write_data cfg_* test_mode scan_in}]
if {$scan_free} {
    set inputs [concat $inputs [get_ports scan_en]]
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# result, read-back and status outputs
set outputs [get_ports {write_release result_* readback_* init_done scan_out}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
