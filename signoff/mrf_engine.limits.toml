# Muon momentum refinement engine limits

kind = "block"
kit = "asap7"

# Planned size of about 50,000 cells, doubled, because synthesis
# settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# Core clock at 1.122 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Stub stream
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Candidate link
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Pass-through bus in
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Pass-through bus out
[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Refined candidates
[[timing.port]]
name = "rc_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Sustained throughput
[[goal]]
figure = "bench_candidate_interval_cycles"
max = 2.0

# Latency bound for the two refit passes chosen after trial synthesis
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 29

# Same latency for every candidate
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# Outline fixed at RTL freeze: 213.84 x 142.56 um, 1.5 to 1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30484
max = 30486
