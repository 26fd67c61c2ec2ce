# Engine top power grid: M8 and M9 mesh under the bumps, M7 down to the lanes and the spine

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The spine's own grid is built as in a lane: M1 and M2 rails, M5 and M6
# straps. The M6 straps are counted so that they stay within the spine,
# since the lanes' abstract does not cover all of M6. M7 straps run over the
# whole die, down to the spine's M6 and to the lanes' M6 pins.
# The bumps sit at 50 um for each rail with 16 um pads, so the M8 and M9
# straps are 4 um apart (VDD and VSS alternating) and every pad lands on one
# or two of its own.
set spine_strap_offset [expr {$spine_bottom - $margin_y + 2.7}]
set spine_straps [expr {int(($spine_height - 5.4) / 10.8) + 1}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 \
    -offset $spine_strap_offset -number_of_straps $spine_straps

# The drop analysis feeds each lane pin strap's share of the lane's current
# at the strap's middle. With M7 straps every 10.8 um, the middle of column
# 2 lay 4.8 um of M6 pin from the nearest VDD strap, which gave 8.5 mV of
# the 15.6 mV there (run L). So each rail's M7 straps come every 11.2 um,
# one eighteenth of the column pitch, with a VDD and VSS pair over the
# middle of every lane.
set lane_strap_pitch [expr {$column_pitch / 18}]
set lane_middle [expr {$first_column + $lane_width / 2 - $margin_x}]
set vdd_strap_offset [expr {fmod($lane_middle - 0.6, $lane_strap_pitch)}]
set vss_strap_offset [expr {fmod($lane_middle + 0.6, $lane_strap_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $lane_strap_pitch -offset $vdd_strap_offset -nets VDD
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $lane_strap_pitch -offset $vss_strap_offset -nets VSS
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# The default via arrays break the cut spacing rules above M5, so the arrays
# from M6 upwards get wider cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 pins to the M7 straps
define_pdn_grid -name lanes -macro -cells lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
