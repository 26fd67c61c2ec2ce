# Lane partition, placed eight times in the engine
kind = "block"
kit = "asap7"
# Planned size: twice the lane's synthesized estimate of about 25,000 cells
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_alloc_latency_cycles"
max = 4

# Outline at RTL freeze: 1.6:1 core at 52% of the routed cells, taps and memories
[[goal]]
figure = "die_area_um2"
max = 22910
