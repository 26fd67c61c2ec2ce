# Lane of the 1.1 GHz grade, scan shift mode (ps, fF)

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift mode is scan_en at 1, so it is held there by case analysis instead of
# being timed as an input: the chains shift on every edge, and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# The scan pins get half the 10 ns period, the rest going to the top's chain
# flops and the tester. The functional pins keep the 500 ps of functional
# mode, since the spine registers them in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_in 500
set budget_out 500
set budget_scan 5000

# Scan
set_input_delay {*}$outside -max $budget_scan [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget_scan [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional pins, still registered in the spine while shifting
set other_in [get_ports {rst_n wake base[*] enable line_valid line_data[*] cmd_valid cmd_tag[*]
    free_valid free_class[*] free_index[*] wr_credit cpl_credit}]
set other_out [get_ports {enabled busy ev_free_overflow ev_free_disabled line_credit cmd_credit
    free_credit wr_valid wr_last wr_addr[*] wr_data[*] cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max $budget_in $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max $budget_out $other_out
set_output_delay {*}$outside -min 0 $other_out

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memories come with a typical view only, so they take 10% each way
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
