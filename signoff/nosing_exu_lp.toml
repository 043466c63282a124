# ============================================================================
# nosing_exu_lp.toml: sign-off configuration of the low-power revision
# ============================================================================

include = "signoff/nosing_exu_lp.limits.toml"
name    = "nosing_exu_lp-$variant"
design  = "build/lp/$design"

# The variant, design file and workload let a run take another bench
# setting or power workload under a name of its own, such as the power of
# the random run with seed 1 (make lp-power-random).
[vars]
variant  = "release"
design   = "design.json"
workload = "test=workload"

[files]
synth = "build/lp/synth/nosing_exu.v"
def   = "build/lp/flow/6_final.def"
gds   = "build/lp/flow/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.stored_early_disable*"]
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
