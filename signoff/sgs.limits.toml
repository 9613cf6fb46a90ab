# sgs: the specification's limits for the hardened sampler

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings and the asynchronous resets are bounded by one main clock period
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# any other clock, such as a virtual one, keeps the same uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# west and east pass-through, abutting the neighbouring instance
[[timing.port]]
name = "idx*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# south query and result streams
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# north AXI read port, from the NoC
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# configuration ring, on its own clock
[[timing.port]]
name = ["ringw_*", "ringe_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every other port and mode (scan ports, and functional ports in scan shift)
# is held to 40% of its clock's period, as the ring is at 100 MHz
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged at the slow corner, with the assumed macro powers
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# sustained throughput, scaled to the planned four lanes
[[goal]]
figure = "query_cycles_at_4_lanes"
value = "bench_query_cycles * bench_lanes / 4"
max = 64.0
