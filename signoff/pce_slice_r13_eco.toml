include = ["signoff/pce_slice_1100.limits.toml", "signoff/pce_slice_r13.power.toml", "signoff/pce_slice_r13_eco.frozen.toml"]
design = "designs/pce_slice_r13_eco.json"

[files]
synth = "build/r13eco/synth.v"
def = "build/r13eco/slice/final.def"
gds = "build/r13eco/slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pce_slice_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_slice_1100.shift.sdc"]

# memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's memories, for the engine bench that exercises the slice
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains"

# clock-domain crossings, all in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.request"]
reason = "four-phase request and acknowledge of a register access, each through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_main_active_sync.meta"]
reason = "the ring side learns that the main domain is in reset through two ring_clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.main_error", "u_ring.main_rdata"]
to = ["u_ring.status", "u_ring.data"]
reason = "the read result is held in the main domain until the acknowledge, which the ring side takes only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.data", "u_ring.command"]
to = ["u_registers.reg_rdata", "u_registers.scratch_q", "u_registers.reg_error", "u_registers.stored_limit_q"]
reason = "command and write data are held on the ring side while the request is up, and the main side uses them only after the request's synchronizer"

# port budgets, derived in the budgets document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
optional = true

[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
optional = true

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
optional = true

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10


# A metal-only change: no cell is added, removed, moved or resized, and only
# the nets whose pins the patch changes are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
