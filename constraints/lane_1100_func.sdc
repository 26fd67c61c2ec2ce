# Lane of the 1.1 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is low in functional mode. Layout runs define flow_scan_free to leave it
# free, so that the shift paths into SI are still repaired for hold.
if {![info exists ::flow_scan_free]} {
    # held low: functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}

# Spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every lane pin but clk is registered inside the lane and again in the spine,
# so a path across the edge is a flop, some wire and a flop. We split the
# cycle evenly: 454.5 ps of input and output delay leaves each side
# 909 - 454.5 - 30 = 424.5 ps for clock to output and wire. The spine's registers
# for a lane sit within about 50 um of its pins, which at the slow corner is
# about 55 ps of LVT clock to output and 60 ps of repeated wire, so neither
# side comes near its share. The delays count from the mean clock arrival at
# the lane's registers. Minimum delays are 0, since the spine flop's own clock
# to output covers hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_in 454.5
set budget_out 454.5

# Control: reset, wake and configuration
set control_in [get_ports {rst_n wake base[*] enable}]
set control_out [get_ports {enabled busy ev_free_overflow ev_free_disabled}]
set_input_delay {*}$outside -max $budget_in $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $budget_out $control_out
set_output_delay {*}$outside -min 0 $control_out

# Line input
set line_in [get_ports {line_valid line_data[*]}]
set_input_delay {*}$outside -max $budget_in $line_in
set_input_delay {*}$outside -min 0 $line_in
set_output_delay {*}$outside -max $budget_out [get_ports line_credit]
set_output_delay {*}$outside -min 0 [get_ports line_credit]

# Command and freed slot
set command_in [get_ports {cmd_valid cmd_tag[*] free_valid free_class[*] free_index[*]}]
set_input_delay {*}$outside -max $budget_in $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max $budget_out [get_ports {cmd_credit free_credit}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_credit free_credit}]

# Write stream and completion
set write_out [get_ports {wr_valid wr_last wr_addr[*] wr_data[*] cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max $budget_out $write_out
set_output_delay {*}$outside -min 0 $write_out
set_input_delay {*}$outside -max $budget_in [get_ports {wr_credit cpl_credit}]
set_input_delay {*}$outside -min 0 [get_ports {wr_credit cpl_credit}]

# Scan
set_input_delay {*}$outside -max $budget_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memories come with a typical view only, so they take 10% each way
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
