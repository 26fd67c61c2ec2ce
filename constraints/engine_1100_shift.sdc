# Engine top of the 1.1 GHz grade, scan shift mode (ps, fF)

# Clocks, both shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# held high: the chains shift on every edge, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# The functional ports keep their functional budgets, since every port is
# registered in the spine in both modes. Scan has no budget of its own and
# takes the APB figure, which leaves the tester half of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: scan chains 0 to 47 (west edge)
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4500 [get_ports $chain_in]
set_input_delay {*}$core -min 0 [get_ports $chain_in]
set_output_delay {*}$core -max 4500 [get_ports $chain_out]
set_output_delay {*}$core -min 0 [get_ports $chain_out]

# clk: intake (south edge)
set intake_in [get_ports {in_valid in_data[*] in_lane[*]}]
set_input_delay {*}$core -max 400 $intake_in
set_input_delay {*}$core -min 0 $intake_in
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# clk: write stream (south edge)
set write_out [get_ports {wr_valid wr_data[*] wr_addr[*]}]
set_output_delay {*}$core -max 450 $write_out
set_output_delay {*}$core -min 0 $write_out
set_input_delay {*}$core -max 450 [get_ports wr_ready]
set_input_delay {*}$core -min 0 [get_ports wr_ready]

# clk: command, completion and freed slot (west edge)
set host_in [get_ports {cmd_valid cmd_tag[*] cmd_lane[*] cpl_ready free_valid free_data[*]}]
set host_out [get_ports {cmd_ready cpl_valid cpl_data[*] free_ready}]
set_input_delay {*}$core -max 550 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 550 $host_out
set_output_delay {*}$core -min 0 $host_out

# pclk: scan chain 48 (west edge)
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[48]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[48]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[48]}]

# pclk: APB (west edge)
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
#
# rst_n and presetn are asynchronous, and each enters a two-flop synchronizer
# in its own domain. Only the wire to the first stage is bounded, to one
# functional period of that domain, and hold is not checked. Each pin takes
# an arrival at its clock's edge, which gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
#
# The clocks stay asynchronous while shifting, and no chain mixes them. The
# crossings keep their functional bounds, one period of the receiving clock,
# without the clock trees' latencies, and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
