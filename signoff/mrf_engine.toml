# Sign-off configuration of the engine

# The bump map is generated from the floorplan by scripts/power_sources.py
include = ["signoff/mrf_engine.limits.toml", "signoff/mrf_engine.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mrf_engine/1_synth.v"
odb = "build/mrf_engine/6_final.odb"
gds = "build/mrf_engine/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/mrf_engine.func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/mrf_engine.shift.sdc"]

# Stub banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/mrf_engine/sram/fakeregfile_128x64.lib" }
model = ["rtl/sram/fakeregfile_128x64.sv"]

# Field table
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/mrf_engine/sram/fakeram7_128x64.lib" }
model = ["rtl/sram/fakeram7_128x64.sv"]

# Coefficient tables
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/mrf_engine/sram/fakeram7_64x256.lib" }
model = ["rtl/sram/fakeram7_64x256.sv"]

# Power over sustained traffic
# The workload run fills the stub banks for two events before its first
# candidate, so the window starts at the figure that the testbench prints for
# that cycle.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis, and the RTL ties scan_out low"

# Writer drain registers
# The flow clones them after placement. Paired by name, the clones made the rtl
# check lose the partners of registers far outside the writer (run r18), so the
# check pairs them by behaviour. Every register that they feed is still proved.
[[retimed]]
registers = ["u_road.u_writer.bank*.lane_pop*"]
reason = "the drain registers (the netlist's lane_pop, the RTL's stub_queue_drain) are cloned after placement; paired by name, the clones make the check lose the partners of registers outside the writer, so they are paired by behaviour, and every register that they feed is still proved"
