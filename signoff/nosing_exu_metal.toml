# ============================================================================
# nosing_exu_metal.toml: sign-off configuration of the metal-only revision
# ============================================================================

include = "signoff/nosing_exu.limits.toml"
design  = "build/metal/design.json"

# The power workload can be another run of the bench, under its own --out,
# such as the random run with seed 1 (make metal-power-random).
[vars]
workload = "test=workload"

[files]
synth = "build/metal/synth/nosing_exu.v"
def   = "build/metal/flow/6_final.def"
gds   = "build/metal/flow/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Frozen ECO revision
# ============================================================================

[frozen]
start  = "build/eco/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "V8", "M9"]

# ============================================================================
# Goals of the metal-only revision
# ============================================================================

# load data on the port to the E cycle of a dependent address op, with
# EARLY_DIS clear and set
[[goal]]
figure = "bench_load_to_address_cycles"
max    = 2

[[goal]]
figure = "bench_load_to_address_disabled_cycles"
min    = 3
max    = 3

# a change of wires and vias alone
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "$workload"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the register block never inserts wait states and never answers with an error"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]",
          "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]",
          "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
          "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "accesses are whole words, so the byte address and the sequential bit of htrans carry nothing, and no writable register is wider than 8 bits"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, deasserted through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.stored_thread_enable*"]
reason = "thread enables, quasi-static, each bit through its own two-flop synchronizer into core_clk"

# The stored bit is the spare flop that the binding gives
# u_ahb_regs.stored_early_disable (build/metal/flow/spare_map.txt).
[[crossing]]
scheme = "synchroniser"
from   = ["spare_27_flop_1"]
reason = "early pick disable, quasi-static, through a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.g_error*.u_handshake.request*"]
reason = "error event request of the four-phase handshake, into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.g_error*.u_handshake.acknowledge*"]
reason = "error event acknowledge of the four-phase handshake, back into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_snapshot.request*"]
reason = "counter snapshot request of the four-phase handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_snapshot.acknowledge*"]
reason = "counter snapshot acknowledge of the four-phase handshake, back into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_snapshot.core_reset_state*"]
reason = "core reset state into hclk, so that a snapshot requested during a core reset completes at once"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_snapshot.snapshot*"]
reason = "snapshot words held in core_clk while the acknowledge is high; the hclk copy is clocked by a gate that the synchronized acknowledge opens"
