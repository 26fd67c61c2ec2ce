# Utilization and outline of the finished lane, and the outline that the
# target utilization gives at the planned aspect ratio

source flow/setup.tcl

read_db $results/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells, taps and macros over the core, as the sign-off placement
# figure counts them; fill does not count
set used 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr counted
}
if {$counted == 0} {
    error "utilization: no placed instances in $results/final.odb"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um (%.2f:1), %d instances of %.1f um2, %.1f%%" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height \
    [expr {$core_width / $core_height}] $counted $used $utilization]

# Core at the target, rows rounded up to an even count and the width to sites
set target $::env(UTILIZATION_TARGET)
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set target_core [expr {$used / ($target / 100.0)}]
set rows [expr {int(ceil(sqrt($target_core / $aspect_ratio) / $row_height))}]
incr rows [expr {$rows % 2}]
set target_height [expr {$rows * $row_height}]
set target_width [expr {ceil($target_core / $target_height / $site_width) * $site_width}]
puts [format "utilization: at %s%% and %.1f:1 the core is %.3f x %.3f um (%d rows), the die %.3f x %.3f um" \
    $target $aspect_ratio $target_width $target_height $rows \
    [expr {$target_width + 2 * $core_margin}] [expr {$target_height + 2 * $core_margin}]]
puts [format "FIGURE lane_utilization_pct %.1f" $utilization]
puts [format "FIGURE lane_area_um2 %.1f" $used]

# The memories' pin grid sets the core's height in steps of eight rows, and
# the floorplan takes up the rest in the width, so half a point either way
# is what the outline can hold
set tolerance 0.5
if {abs($utilization - $target) > $tolerance} {
    puts [format "utilization: FAIL %.1f%% is more than %.1f points from the %s%% target" \
        $utilization $tolerance $target]
    exit 1
}
puts [format "utilization: %.1f%% is within %.1f points of the %s%% target" $utilization $tolerance $target]
