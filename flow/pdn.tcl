# Power grid of a block

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
set grid_layers [concat $rail_layers [dict keys $straps]]
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    add_pdn_connect -grid core -layers [list $lower $upper]
}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_connect -grid macros -layers $macro_supply_layers

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
