# Synthesis of one block at the slow corner, for the make flow

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries: SS corner, LVT first, then RVT and SLVT, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
# Hardened blocks named in SYNTH_BLACKBOX keep their ports and lose their body
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach box $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$parameters {*}$boxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESET)

# Registers as written, with their own polarity, so that the RTL check and
# the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred clock gates; the layout ties their test enables to scan_en
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/synth_stages
write_hints $out/synth_hints
write_netlist $out/synth.v

report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
