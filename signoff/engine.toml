# Engine top level: the spine and eight placed lanes
include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Ports beyond the locked budgets: scan, which the requirements give no
# budget, the shift mode, and the drivers and loads of every other port
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macros: the hardened lane, and the memories inside it
[[macro]]
name = "lane"
lef = "build/lane/abstract/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/abstract/lane_slow.lib", typical = "build/lane/abstract/lane_typical.lib", fast = "build/lane/abstract/lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken into clk by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset pin, taken into pclk by u_bank_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_reset.reset_n_q"]
reason = "the bank's registered reset clears the core's error toggles through u_error_toggles.u_bank_reset_sync"

# Lane enables and bases, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.enable_q"]
reason = "each LANE_ENABLE bit enters its lane's two-flop synchronizer, g_lane_config[*].u_config.u_enable_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.base_q"]
reason = "LANE_BASE is held data, captured only on the rising edge of the synchronized enable while the lane is disabled, and the write rules keep it stable then"

# Status and error events, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane_config*.u_config.enabled_q", "g_lane_config*.u_config.busy_q", "u_event_counters.core_in_reset_q"]
reason = "ENABLED, BUSY and CORE_RESET are levels, each taken into pclk by u_apb_registers.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_toggles.toggle_q"]
reason = "each error bit is a toggle held for more than three pclk periods, taken into pclk by u_apb_registers.u_error_sync"

# Counter read handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request_q"]
reason = "the read request is a toggle, taken into clk by u_event_counters.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.select_q"]
reason = "the counter index is held beside the request toggle and read only once the synchronized request has changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_counters.answer_q"]
reason = "the answer is a toggle, taken into pclk by u_apb_registers.u_answer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_event_counters.answer_data_q", "u_event_counters.answer_error_q"]
reason = "the counter value and error flag are held until the bank has seen the synchronized answer toggle"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement, so the RTL's scan ports only pass through the lanes"

[power]
mode = "func"
