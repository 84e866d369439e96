include = ["signoff/pce_top_1100.limits.toml", "signoff/pce_top_r14.power.toml"]
design = "designs/pce_top_r14.json"
patience = 3

[files]
synth = "build/r14/synth.v"
def = "build/r14/top/final.def"
gds = "build/r14/top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pce_top_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top_1100.shift.sdc"]

# memories of the top and, because the slice's RTL is simulated here, of the slices
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the hardened slice, by the views of its own layout
[[macro]]
name = "pce_slice"
lef = "build/r13/slice/views/pce_slice.lef"
gds = "build/r13/slice/final.gds"
lib = { slow = "build/r13/slice/views/pce_slice_slow.lib", typical = "build/r13/slice/views/pce_slice_typical.lib", fast = "build/r13/slice/views/pce_slice_fast.lib" }

# clock-domain crossings: the reset pins, and the top's ring node
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two clk flops and a distribution register"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two ring_clk flops and a distribution register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge of a register access, each through two flops of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset_sync.rst_n"]
to = ["u_ring_node.u_main_active_sync.meta"]
reason = "the ring side learns that the main domain is in reset through two ring_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.rst_n"]
to = ["ring_reset_meta"]
reason = "the main side learns that the ring domain is in reset through two clk flops, ring_reset_meta and ring_in_reset_n, which slice_control's enables need to tell a reset of both domains from one of the main domain alone"

[[crossing]]
scheme = "other"
from = ["u_main_reset_sync.rst_n"]
to = ["u_slice*.rst_n"]
reason = "inside a slice this pin reaches the ring side only through the two-flop synchronizer of its ring node, which the slice's own crossings check holds"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.main_error", "u_ring_node.main_rdata"]
to = ["u_ring_node.status", "u_ring_node.data"]
reason = "the read result is held in the main domain until the acknowledge, which the ring side takes only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data", "u_ring_node.command"]
to = ["u_regs.scratch", "u_regs.reg_error", "u_regs.reg_rdata", "u_regs.slice_write", "u_regs.slice_enable"]
reason = "command and write data are held on the ring side while the request is up, and the main side uses them only after the request's synchronizer; slice_write takes the write's decode under reg_valid, and slice_enable loads the data a cycle later under slice_write, while the ring side still holds it until the acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, the top's own segment between u_slice1 and u_slice2; a slice's scan_in reaches only the scan data input of its first flops, so with scan_en low it is not read, which the slice's own equiv and rtl checks prove"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains"

