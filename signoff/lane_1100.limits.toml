# Lane partition of the 1.1 GHz speed grade: release 1.1's RTL with the
# 1.0 GHz lane's outline and limits, at a clock period of 909 ps
kind = "block"
kit = "asap7"
# Planned size: twice the lane's synthesized estimate of about 25,000 cells
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The requirements give 2.0 and 1.2 mW at full rate for a 1.0 GHz clock;
# full rate at 1.1 GHz is a tenth more accesses a second
[power.macro_mw]
fakeram_256x64 = 2.2
fakeram7_256x32 = 1.32

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_alloc_latency_cycles"
max = 4

# The 1.0 GHz lane's outline, so that the grade fits the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 22910
