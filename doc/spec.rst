########################
Nosing-EXU Specification
########################

=========
1 Design
=========

Nosing-EXU is the execution cluster of one core in a 64-core throughput server
processor. The core runs eight threads in two groups of four, and each group is
bound to one 64-bit integer pipeline. Both groups share a double-precision
floating-point add pipeline, one multiplier array and a modular-arithmetic unit
(MAU) with its operand scratchpad. Decoded ops arrive from the front end on two
credit-based ports, memory requests leave on two load-store ports, and an
AHB-Lite register block on its own clock holds the thread enables, the error
status and the event counters.

The block is implemented in ASAP7 as one flat partition with 18 register-file
macros and runs at 850 MHz. After the base is signed off, a functional ECO
adds a load-data bypass (section 12), and both revisions are delivered. A
metal-only revision adds a bit that turns the bypass off (section 14), and
a 900 MHz speed grade with its function is laid out afresh for the top bin
of the processor (section 15). A low-power revision with the same function
gates every macro clock pin and is laid out afresh at 850 MHz (section
16). The ports, registers, op format and
protocols are specified in the Nosing-EXU Interface. This document gives
the design behind them, its clocking and its floorplan.

Table 1 lists the names that the constraints, the flow and the sign-off
configuration rely on.

====================  ==========================================================
Item                  Name
====================  ==========================================================
Top module            nosing_exu
Clocks                core_clk and hclk, each created on the port of its name
Resets                core_rst_n (core_clk domain) and hresetn (hclk domain), active low
Modes                 func (scan_en = 0) and shift (scan_en = 1)
Sizing parameter      MUL_COLUMNS in package exu_pkg, 27 (18 to 53 accepted)
Register-file macro   fakeregfile_64x64 of the ASAP7 platform, 18 instances
====================  ==========================================================

Table 2 gives the targets. They are the specification's limits, and sign-off
measures the design against them. Port budgets are given with the ports in the
Nosing-EXU Interface, section 2.

==========================  ===================================================
Target                      Value
==========================  ===================================================
core_clk                    850 MHz (1.176 ns) at SS, 0.63 V, 100 C
hclk                        400 MHz (2.5 ns), asynchronous to core_clk
Scan shift                  100 MHz (10 ns) on both clocks
Uncertainty                 35 ps setup, 8 ps hold, in every mode
On-chip variation           5% early and late on cells and nets
Hold corners                SS and FF
Outline                     rectangle about 1.3 times as wide as tall
Starting utilization        52%
Signal layers               M1 to M7, every third M7 track left to the top level
Supply layers               M8 and M9
SLVT share                  at most 32% of cells
Static IR drop              within 3% per rail, with 2 mW per macro
Cells                       about 50,000 planned, at most 100,000
==========================  ===================================================

=========
2 Units
=========

Each unit is a module of its own. Table 3 lists them with their planned cell
counts and their cells in the synthesized netlist of the whole block at 27
columns (45,893 cells), counted by instance path. The macros are counted in the
units that hold them. Placement adds port, tie and repair buffers, and the
placed block has 50,672 cells.

======================  =====================  =============================================================  =======  ===========
Unit                    Module                 Function                                                       Planned  Synthesized
======================  =====================  =============================================================  =======  ===========
Instruction buffers     exu_ibuf (2)           two 96-bit entries per thread, credits, discard on redirect    6,000    4,434
Pick unit               exu_pick               one thread per group each cycle, shared units, completions     3,000    10,559
Integer pipelines       exu_ipipe (2)          operand muxes and bypass, ALU, shifter, branch, address adder  10,000   6,763
LSU ports               exu_lsu_port (2)       four-entry request queue, three-entry load-return buffer       2,500    5,420
FP add pipeline         exu_fadd               IEEE double add and subtract                                   6,000    2,752
FP multiply             exu_fmul               exponent, normalization and rounding around the array          2,500    761
Multiplier array        exu_mul_array          64 bits by MUL_COLUMNS bits a pass, carry-save accumulation    10,000   6,996
MAU                     exu_mau                Montgomery multiplication over the scratchpad, 2 macros        4,000    2,245
Register-file steering  exu_rf_write (2)       write port and write-data bus of each group, bypass copy       2,000    195
Register block          exu_ahb_regs,          AHB-Lite slave, enables, error status, counters, crossings     3,000    2,529
                        exu_ahb_snapshot,
                        exu_ahb_err_handshake
Top level and wrappers  nosing_exu,            shared-unit muxes, 16 register-file macros and wrappers,       500      3,239
                        exu_rf_macro,          reset synchronizer
                        exu_sync
Total                                                                                                         49,500   45,893
======================  =====================  =============================================================  =======  ===========

The pick unit is more than three times its planned size, while the FP units
and the MAU are well under theirs, and the block as a whole stays near the
plan.

MUL_COLUMNS is 27, the planned value. The whole block placed at 50,208 cells
with 27 columns and at 51,178 cells with 32 columns, in two placements made
while the pick was being restructured, so 27 columns stays nearest the planned
50,000 cells. Synthesized alone before the change of section 11.2, the array
had 5,362 cells at 18 columns and 10,693 at 53 (estimates).

The macros, the clock gates (ICGx1) and the synchronizers are instantiated only
through their wrappers.

===========
3 Pipeline
===========

An op passes five stages in its integer pipeline. Cycle 0 is the cycle in which
the op is valid on its fe port, and t is its pick cycle, 1 at the earliest.
Table 4 gives the stages.

=====  ======  ================================================================================
Stage  Cycle   Work
=====  ======  ================================================================================
A      0       op written into a buffer entry of its thread
P      t       pick in each group, cross-group conflicts, read addresses driven to the macros
R      t+1     macros read, register data merged with the bypasses into the operand registers
E      t+2     ALU, shifter, branch condition, address adder, operands presented to shared units
W      t+3     result drives its bank's write port, redirect, completion and LSU request registers
=====  ======  ================================================================================

The write cycle of an op is the cycle in which its result drives the write port
of its bank. The macro takes the word at the end of that cycle, and the op
completes in that same cycle. Each group has one write-data bus for its four
banks (two integer and two FP), so a group writes at most one register a
cycle. Table 5 gives the write cycles from package exu_pkg, counted from the
pick cycle, and the least distance between the picks of a producer and a
dependent op.

==========================  ===========================  ====  ====  ====  =========
Ops                         Write cycle                  18    27    53    Dependent
==========================  ===========================  ====  ====  ====  =========
ALU, SHIFT                  LAT_ALU = 3                  3     3     3     1
SPAD READ                   LAT_SPAD = 4                 4     4     4     3
FADD                        LAT_FADD = 6                 6     6     6     5
IMUL                        LAT_IMUL = 2 + INT + 4       10    9     8     LAT - 1
FMUL                        LAT_FMUL = 2 + FP + 6        11    10    9     LAT - 1
==========================  ===========================  ====  ====  ====  =========

INT and FP stand for the pass counts of the multiplier array, which follow from
MUL_COLUMNS (columns 18, 27 and 53 above). A double multiply takes
FP_MUL_PASSES = ceil(53 / MUL_COLUMNS) passes and an integer or MAU word
product INT_MUL_PASSES = ceil(64 / MUL_COLUMNS). At 27 columns these are two
and three passes. Each pass has two stages. M1 compresses the partial products
to three rows, and M2 reduces them with the two rows of the shifted carry-save
accumulator to two rows (section 11.2). A pass therefore issues every cycle,
and the array takes a new start once the passes of the previous op are done.
The array starts in the op's E cycle (MUL_START = 2), and two carry-propagate
stages follow the last pass. FP multiply adds two normalize and round stages.

A dependent op picked in cycle c reads its operands in R = c+1. It takes the ALU
output when the producer is in E in that cycle, and the write-port data in the
producer's write cycle and in the cycle after. Otherwise it reads the macro.
Every group's write-data bus feeds the bypass for those two cycles, whatever
it writes, because a macro read and write of one word at one edge return the
old word. Load data reaches a dependent op the same way, from the write-data
bus in the load's write cycle. ALU results therefore reach a dependent op
picked in the next cycle. A load's dependent can be picked in the cycle before
the load's write cycle. That write cycle comes two cycles after the data is
captured from the port at the earliest, so load-to-address takes three cycles
in the base.

A branch resolves in E. When its outcome differs from the front end's
prediction, the redirect register is loaded and its redirect appears in W, four
cycles after the branch arrived when it is picked at once. The branch's thread
is held through that W cycle, whatever the outcome, and can be picked again in
t+4. No op behind a branch is therefore ever in flight, and the redirect
register need not be an input of the pick.

=============
4 Pick unit
=============

Each cycle the pick unit chooses, in each group, the least recently picked
thread whose head op is ready, and settles conflicts between the groups for the
shared units. After reset the order of preference is thread 0, 1, 2, 3 within
each group. A head op is ready in cycle c when all of the following hold:

* The thread's enable, as it leaves its synchronizer, is set.
* The thread has no branch that was picked less than four cycles earlier.
* Every source is available in c+1 by the bypass rule of section 3, or its
  load's write has been claimed for c+1.
* The destination is available in c+1 by the bypass rule of section 3, as a
  source would be, or its load's write has been claimed for c+1, so an older
  write to it always lands first.
* The op's unit is free in the cycle it needs (table 6).
* The group's completion slot in cycle c + LAT is free and is not claimed in
  cycle c by a load return or the MAU.
* A load or store finds a free request credit of its group's LSU port, and a
  load also finds one of the LOAD_SLOTS (16) entries for outstanding loads of
  its group free.
* The group's slot hold (below) does not hold back ops of the op's kind.

An illegal op needs only the completion slot in c+3. Table 6 lists the shared
units and how requests for them meet. The MAU and the scratchpad count as one
unit.

==================  =====================================================  =====================================================
Unit                Takes                                                  Conflict
==================  =====================================================  =====================================================
FP adder            one op a cycle from either group                       tie between groups
Multiplier array    a start once the previous passes are done              tie between groups, MAU and thread multiplies in turn
MAU and scratchpad  one MAU or SPAD op a cycle, none while an MAU op runs  tie between groups
==================  =====================================================  =====================================================

When the chosen ops of both groups need one shared unit in one cycle, a single
priority bit decides for all three units, and it flips after every tie. Group 0
wins the first tie after reset. The losing group issues nothing in that cycle
and keeps its order, because a second arbitration would lengthen the pick loop.
When the MAU has a word product waiting and a thread multiply is the chosen op
of a group, the two take the array start in turn, the thread multiply first
after reset. When the MAU wins, a group whose chosen op is a multiply issues
nothing in that cycle. No MAU or SPAD op is picked from the cycle after an MAU
op is picked until the cycle after the MAU op's completion slot is claimed
(Nosing-EXU Interface, section 3.4). The MAU itself honours a scratchpad access
in its start cycle and ignores one while it is busy, which the pick never
presents.

The pick unit keeps one completion schedule per group, with an entry for each
future cycle up to SCHED_DEPTH, the longest write cycle (10 at 27 columns). An
entry holds the completion of one op and, when the op writes a register, the
write of that cycle, so the schedule reserves the group's write-data bus too.
A busy vector holds the multiplier's start slots. Loads and MAU ops complete at
times that are not fixed, so each claims a free entry ahead of time:

* The head of a load-return buffer claims the first free entry 1 to
  SCHED_DEPTH cycles ahead, and no op is picked that would need that entry.
  The earliest load completion is therefore two cycles after the transfer at
  the port. A return whose tag matches no outstanding load is dropped when it
  reaches the head, and its error event follows one cycle later.
* The MAU signals the end of its op on its output finishing, exactly
  MAU_ANNOUNCE (3) cycles before its busy output falls. The pick claims the
  first free entry at least two cycles ahead, so the MAU op completes no
  earlier than the cycle in which busy falls. A load claim takes precedence in
  the same cycle.

A head op that meets every condition of the list but a free completion slot is
held by its slot. In the cycle after one in which a head op of a group was held
by its slot, the group picks no op that completes later than the held op
would. That holds back every op with a longer LAT, and every load and MAU op,
because their completions are not fixed. When several ops are held, the
shortest LAT counts. Without the hold, three threads that send independent FP
adds, one picked every cycle, would reserve every slot that an integer op of
the fourth thread needs three cycles after its pick, and that thread would wait
as long as the stream lasts. With it, a held op is picked at most
SCHED_DEPTH - LAT + 1 cycles after it was first held, unless another thread of
its group comes first in the least-recently-picked order, a load return or the
MAU claims the slot it needs, or its group loses a tie for a shared unit. Only
loads picked before the hold began can claim slots, so the wait stays bounded
even then. In a commit cycle of the early pick (section 12.2), whether a head
op, the committed one included, counts as held by its slot is free.

Every input of the pick loop is a register of the pick unit. State that lives
elsewhere (load-return buffer heads, request credits, multiplier and MAU state)
has a pick-side copy. Logic that the loop would otherwise hold is moved a cycle
ahead and registered:

* The pending bits of each buffer slot's registers are held twice, once for a
  cycle in which the thread issues and once for a cycle in which it does not.
  The thread's registered issue bit (issued_q) selects between them in the
  next cycle.
* The tag of the pick's copy of the load-return head is compared with the
  registers of each head op a cycle ahead, into head_hit.
* An arriving op looks up its registers in its own thread's scoreboard, with
  that cycle's clears already applied.
* The request credit count has a registered flag (credit_empty_q) that is set
  when no credit is left.

Two inputs pass compare logic on their way to their first register, besides
lsu<g>_req_ready (below). lsu<g>_load_tag is compared in its arrival
cycle with the group's outstanding loads and with the ops at the buffer heads,
into cam_hit_q, load_wants_q, wakeup_select_q and the head_hit registers. The
registers of an arriving fe<g>_op are looked up in the scoreboard into the
head pending registers. Both paths end at registers of the pick, join neither
the pick loop nor the bypass loop, and are timed against their port budgets
(section 11.2). They are exceptions to the rule that an input is registered
before any decision uses it.

The wake-up from a load return enters the pick only at its last select ahead
of the read addresses, read enables and bypass selects, with both outcomes
computed before it. That select is driven by the register
u_pick.g_group[g].wakeup_select_q, which is set in the base when the
load-return buffer head claims the entry of the next cycle. The pick's copy of
the next head is compared in parts, the kept head or the second entry moved up
(both registered) and the port's tag, and the port's capture selects among the
results. A few nets of exu_pick carry the keep attribute, so that synthesis
leaves the late select last. The ECO joins its early pick to the last gate of
that select and commits the pick state one cycle later (section 12).

Each LSU port has a four-entry request queue (REQ_CREDITS), one entry for each
request stage in flight plus the port register, and the pick holds one request
credit per entry. A load or store takes a credit at pick, and the credit
returns when the LSU accepts the request, so back-pressure never drops a
request and one memory op a cycle is sustained. The raw lsu<g>_req_ready is
used twice, to advance the queue head and, with the request valid, to return a
credit into the pick-side counter. Each load-return buffer holds three entries
(LOAD_ENTRIES). Its registered ready is high in a cycle when at most one entry
was in use in the cycle before, which still sustains one return a cycle.

==============
5 Throughput
==============

Table 7 gives the throughput with both groups ready, without MAU traffic and
with an LSU that is always ready. The workload run of the testbench prints the
first six figures, and the limits bound the first five. The RTL column gives
the figures of that run on the RTL in Verilator.

======================  =======  ======  ======================  ===========================================================
Figure                  Planned  RTL     Limit                   Condition
======================  =======  ======  ======================  ===========================================================
int_ops_per_cycle       2.0      2.0000  at least 1.98           integer ops in both groups
fp_adds_per_cycle       1.0      1.0000  at least 0.98           FP adds from both groups
fp_muls_per_cycle       0.5      0.5000  at least 0.32           FP multiplies, one per FP_MUL_PASSES cycles
multiply_passes         2        2       product with the above  FP_MUL_PASSES from exu_pkg
                                         at least 0.98
branch_redirect_cycles  4        4       at most 6               mispredicted branch picked at once, fe to redirect
load_to_address_cycles  3        3                               load data on the port to the E cycle of a dependent address
Integer multiplies      1/3                                      one per INT_MUL_PASSES cycles
Memory ops              2.0                                      one per group per cycle for loads alone or stores alone,
                                                                 about 1.9 for a mix, which loses cycles to the slot hold
Load returns            2.0                                      one per port per cycle
One thread alone        1/2                                      two credits, four-cycle credit loop
======================  =======  ======  ======================  ===========================================================

A lone thread is limited by its two credits. Its op arrives in cycle 0 and is
picked in cycle 1, its credit shows on fe<g>_credit in cycle 3, and the front
end sends the next op in cycle 4. With four threads ready, a group still picks
one op a cycle.

============
6 Memories
============

All 18 memories are fakeregfile_64x64 macros (64 words of 64 bits, one read
port on rclk and one write port on wclk), both clock pins on core_clk. Table 8
lists how they are used.

==================  =====  ==================  ============================================================
Group               Count  Instances           Contents
==================  =====  ==================  ============================================================
Integer registers   8      u_irf_b<b>_<a|b>    bank b holds threads 2b and 2b+1 at address {thread[0], register}
FP registers        8      u_frf_b<b>_<a|b>    arranged as the integer registers
Scratchpad          2      u_spad0, u_spad1    banks 0 and 1 inside exu_mau, 64 words each
==================  =====  ==================  ============================================================

Banks 0 and 1 belong to group 0 and banks 2 and 3 to group 1. Copy a of a bank
serves the first source and copy b the second, and both copies are written
together through the bank's one write port. The macro is 8.36 um wide and 28 um
tall, with every signal pin on its west edge in M4 at a pitch of 0.096 um. Table
9 gives the pin zones along that edge, counted from the macro's south edge.

==================  ===============  =========================================
Pins                From to (um)     Use
==================  ===============  =========================================
rdata_out[63:0]     0.10 to 6.14     read data
wdata_in[63:0]      7.39 to 13.44    write data
raddr_in[5:0]       14.69 to 15.17   read address
waddr_in[5:0]       16.42 to 16.90   write address
wmask_in[63:0]      18.14 to 24.19   tied high, every write is a full word
wen, ren, clocks    25.44 to 25.73   wen_in, ren_in, wclk, rclk
==================  ===============  =========================================

Read data appears 218 ps after rclk in the macro's typical-only view, and the
constraints derate the macro by 10% early and late. Setup and hold are 50 ps on
every input. A read and a write of one word at one edge return the old word.
The platform's simulation model has other ports, so the wrapper carries a model
of its own.

===============================
7 Clocks, resets and modes
===============================

Table 10 gives the clocks.

==========  ===================  =========  ===========  ==========================================
Clock       func                 shift      Pin          Domain
==========  ===================  =========  ===========  ==========================================
core_clk    1.176 ns (850 MHz)   10 ns      north edge   everything but the register block
hclk        2.5 ns (400 MHz)     10 ns      west edge    AHB-Lite slave and register storage
==========  ===================  =========  ===========  ==========================================

core_clk enters at the centre of the north edge. Its tree has one set of
balanced leaves for the registers and the macros' rclk pins, because the read
address ends the pick loop, and one early branch for the wclk pins (section
11.3).

The tree of run route-4, the layout first signed off, has 652 clock buffers. Table 11
gives its figures at SS and FF. The first five rows come from the project's
clock report on that layout, which takes the arrival at a clock pin as the
midpoint of its early and late arrival, derates included. The last two come
from sign-off of the same layout (run signoff-2). The layout signed off after
the second review (run route-6) has 566 clock buffers, and signoff-3 measured
its figures of Table 35 (section 13.3).

=========================================  ==============  ==============  ==============  ============
Figure (ps)                                core_clk SS     core_clk FF     hclk SS         hclk FF
=========================================  ==============  ==============  ==============  ============
Insertion delay, mean                      318.9           179.9           164.3           86.2
Insertion delay, range                     311.1 to 328.9  172.1 to 187.4  161.6 to 165.6  81.1 to 88.2
Port registers from the mean, worst        8.1             6.9             -2.7            -5.2
wclk ahead of its write launch registers   40 to 49        17 to 25
rclk ahead of its read launch registers    5 to 18         3 to 10
Mean latency, sign-off                     317.0           179.8           162.6           85.7
Port-register skew, sign-off               8.4             7.5             3.1             5.4
=========================================  ==============  ==============  ==============  ============

Sign-off also gives a clock skew of 17.6 ps and a worst clock slew of 32.6 ps
at TT, within its limit of 60 ps. Port-register skew may reach 5% of the
period, 58.8 ps for core_clk and 125 ps for hclk. The report and sign-off
count different sets of port registers, so their figures differ slightly.
The wclk pins lead as planned at SS, and at FF their lead falls to 17 ps, a
little below the 22 ps of section 11.3. The rclk pins are not quite balanced
with the pick registers and lead them by up to 18 ps at SS, which the pick
loop's setup slack absorbs.

Setup is closed at SS, hold at SS and FF, and power is read at TT (0.7 V).
Table 12 gives the modes.

=====  =======  ============================================  ==============================
Mode   scan_en  Clocks                                        Timed
=====  =======  ============================================  ==============================
func   0        core_clk 1.176 ns, hclk 2.5 ns, asynchronous  setup at SS, hold at SS and FF
shift  1        both 10 ns, every clock gate open             setup at SS, hold at SS and FF
=====  =======  ============================================  ==============================

ASAP7 has no scan flop with an asynchronous reset, so every reset is
synchronous and both clocks must run during reset. Table 13 gives the resets.

===========  =========  ==========================================================================
Reset        Domain     Scheme
===========  =========  ==========================================================================
core_rst_n   core_clk   asynchronous pin, two-flop synchronizer, synchronous reset of the core state
hresetn      hclk       deasserted on hclk as AMBA requires, used directly as a synchronous reset
===========  =========  ==========================================================================

hresetn does not enter core_clk, because the core side of each handshake
returns to idle when the hclk side does. Every clock gate's enable includes its
domain's reset, so gated registers clear too. The one exception is the gate of
the core-side snapshot register (section 8). What each reset does at the ports
and registers, alone or together, is given in the Nosing-EXU Interface, section
8.

==================
8 Clock crossings
==================

Every crossing between hclk and core_clk goes through a synchronizer or a
handshake. Each crossing wire, and the path from core_rst_n, is bounded to
1,105 ps without clock latency and has no hold relation. The bound is the
core_clk period less the largest setup of a synchronizer's first stage at SS
(56 ps, the largest entry of the SDFHx1 setup table) and a margin of 15 ps.
A bit that misses one core_clk edge at a first stage is therefore taken at
the next, the bits of one word reach their first stages within a period of
each other, and every synchronizer keeps the latencies of the Nosing-EXU
Interface. Table 14 lists the crossings with the first stage of each
synchronizer, where i is the error source.

================  ================  ================================================================  ===========================================================
Signal            Direction         Scheme                                                            First stage (under nosing_exu)
================  ================  ================================================================  ===========================================================
core_rst_n        pin to core_clk   two-flop reset synchronizer                                       u_rst_sync.stage1
Thread enables    hclk to core_clk  one two-flop synchronizer per bit, quasi-static                   u_ahb_regs.u_thread_enable_sync.stage1[7:0]
Error events      core_clk to hclk  four-phase handshake per source, sticky status in hclk            u_ahb_regs.g_error[i].u_handshake.u_request_sync.stage1
                                                                                                      u_ahb_regs.g_error[i].u_handshake.u_acknowledge_sync.stage1
Counter snapshot  both ways         four-phase request and acknowledge, words held stable while read  u_ahb_regs.u_snapshot.u_request_sync.stage1
                                                                                                      u_ahb_regs.u_snapshot.u_acknowledge_sync.stage1
Core reset state  core_clk to hclk  two-flop synchronizer                                             u_ahb_regs.u_snapshot.u_core_reset_sync.stage1
================  ================  ================================================================  ===========================================================

Each synchronizer that waits for the far side to return to idle leaves reset
with its output high, so no new request starts until the far side has been seen
idle. Each thread-enable bit is synchronized on its own, so a change of several
bits may take effect one core cycle apart. The pick uses the enables straight
from the synchronizer outputs.

The core side's snapshot register has no reset, and its clock gate has no reset
term. It is read in hclk while the acknowledge is high, and a core reset that
cleared it could change it under that read. Every acknowledge reloads it first,
so its reset value is never seen. The handshakes need each reset held for a
minimum time, which the Nosing-EXU Interface gives in section 8.

The base, ECO, metal-only and low-power layouts were built with the crossing
and core_rst_n bounds at the 1,176 ps period. They are frozen, so synthesis
and layout keep those constraints (constraints/frozen) and rebuild the same
databases, while sign-off and the hand-off views hold the layouts to
1,105 ps. In run crossing-1 the longest crossing path, counted from its
launch edge, is 223.9 ps in the base, 225.1 ps in the ECO revision,
307.8 ps in the metal-only revision (EARLY_DIS, between two spare flops)
and 248.4 ps in the low-power revision, where the path from core_rst_n
takes 232.3 ps.

============================
9 Scan and clock gating
============================

The design has full scan in 12 chains (SCAN_CHAINS in exu_pkg), each on one
clock. Scan flops (SDFH, which have QN only) are swapped in after the floorplan
and stitched by location after global placement. No chain ends on the first
stage of a synchronizer (table 14). Table 15 gives the chains of the base
(run route-10), 10,354 scan flops in all, and of the ECO revision, whose four
new flops each enter the chain of their nearest flop of the same clock.

=========  ========  =================  =================  ======================
Chains     Clock     Flops, base        Flops, ECO         Ports
=========  ========  =================  =================  ======================
0 to 10    core_clk  910 or 911         910 to 912         scan_in[10:0], scan_out[10:0]
11         hclk      342                342                scan_in[11], scan_out[11]
=========  ========  =================  =================  ======================

A full load takes 911 shift cycles in the base, 9.1 us at 100 MHz. Every scan flop passes
its complement to the next stage (QN into SI), so a chain with an odd number of
flops returns its input inverted.

Clock gates are ICG cells behind exu_clock_gate, with SE tied to scan_en, so
every gate is open in shift. They sit on wide registers that load seldom, such
as the buffer entries, the request and load-return queues, the snapshot
register and the held copies.

=============
10 Floorplan
=============

10.1 Outline
------------

The floorplan script sizes the outline from the synthesized netlist at 52%
utilization, counted as cells, taps and macros over the core area, as the
sign-off figure counts it. Flops are counted at the size of the scan flops that
replace them, and taps by the pattern of their insertion (section 10.5). Table
16 gives the figures of the 45,893-cell netlist from the log of its floorplan.

====================================  ======  ========
Item                                  Count   Area um2
====================================  ======  ========
Standard cells, flops as scan flops   45,875  7,533.1
Taps, estimated                       4,546   132.6
Macros                                18      4,213.4
Total                                         11,879.1
Core at 52%                                   22,844
====================================  ======  ========

A core 1.3 times as wide as tall is then 491 rows of 0.27 um (132.57 um) high
and 3,191 sites of 0.054 um (172.31 um) wide, which gives 52.0%. A margin of
1.08 um on every side keeps the pins off the rows, so the die is 174.47 x
134.73 um. The core is about 6% larger each way than the estimate of 163 x 125
um made before synthesis. Placement adds port buffers, tie cells and repair
buffers, and the placed block has 50,672 cells at 53.5% utilization. The
outline joins the limits at RTL freeze, and the locked limits hold the die
area (23,507 um2) as a goal. Since then the floorplan script holds this
outline and only prints its own estimate beside it, so a later netlist moves
the starting utilization and not the die. The netlist that keeps the ECO
points (section 12.4) starts at 52.4%, and its placement (run place-11) at
54.08%.

10.2 Bands
----------

Data flows from north to south. The ports of the front end are on the north
edge, and below them come the integer register row, the middle band with the
pick unit and the integer pipelines, the FP register row, and the south band
with the FP and multiply units, the MAU with its scratchpad pair and the LSU
ports. Figure 1 shows the floorplan of the 45,893-cell netlist.

::

                north: group 0 ports            core_clk            group 1 ports
        +-------------------------------------------------------------------------------+
        | thread buffers, port registers                                                |  north band    7.7 um
        | [I0a c I0b] [I1a c I1b]         centre gap         [I2a c I2b] [I3a c I3b]    |  integer row  32.0 um
        | integer pipeline 0      pick, operand muxes, steering      integer pipeline 1 |  middle band  30.9 um
        | [F0a c F0b] [F1a c F1b]         centre gap         [F2a c F2b] [F3a c F3b]    |  FP row       32.0 um
      W | register block, LSU port 0, FP add, array, FP multiply  [S0 c S1]  LSU port 1 |  south band   30.0 um
        +-------------------------------------------------------------------------------+
             south: lsu0 requests      lsu0 and lsu1 load returns      lsu1 requests

   Figure 1. Floorplan of the 45,893-cell netlist, core 172.3 x 132.6 um, from
   the log of its floorplan. W marks the west edge pins (AHB-Lite, status,
   hclk, resets, scan). Ibx and Fbx are copy x of integer or FP bank b, S0 and
   S1 the scratchpad banks and c a channel.

The script places the macros and leaves the logic to the placer without
placement regions, so the contents named in figure 1 are those that the band
heights were sized for. Table 17 gives the bands from south to north.

=============  ======  ==============================================================
Band           Height  Set by
=============  ======  ==============================================================
South band     30.0    scratchpad macro and its halo, on the core edge
FP row         32.0    macro and a halo on either side
Middle band    30.9    four fifths of the height left over
Integer row    32.0    macro and a halo on either side
North band     7.7     one fifth of the height left over
Total          132.6
=============  ======  ==============================================================

The height left over for the middle and north bands is the core height less
three macro heights and five halos, 132.57 - 84 - 10 = 38.57 um. The north band
takes the share of the thread buffers in the cell estimate, a fifth.

10.3 Macro rows
---------------

A macro row holds four pairs, and each pair holds the two copies of one bank,
copy a to the west. In each pair one macro is mirrored, so both pin edges face
the channel between them. The write data, which both copies take, crosses the
channel on M4, and the read data of both copies leaves it toward the middle
band. Table 18 gives the orientations.

==========  ==============  ==============  ============
Row         West macro      East macro      Read data at
==========  ==============  ==============  ============
Integer     MY (copy a)     R0 (copy b)     south end
FP          R180 (copy a)   MX (copy b)     north end
Scratchpad  MY (bank 0)     R0 (bank 1)     south end
==========  ==============  ==============  ============

Both register rows therefore turn their read-data pins toward the middle band.
A pair is 2 x 8.36 um of macro and a 10 um channel, 30.72 um with its halos.
Four pairs take 122.88 um of the 172.31 um row. The rest goes half to the
centre gap (24.72 um), where the wires of the pick unit cross the rows, and a
quarter to each end (12.36 um).

The scratchpad pair stands on the south core edge under FP bank 2, just east of
the centre, with its read data toward the edge. Turned over, with its read data
toward the FP row, it changed the congestion at placement little and is not
used (run record First floorplan and placement). Every macro is fixed on the
manufacturing grid with its pins on M4 tracks.

10.4 Channels
-------------

Every channel is 10 um between facing macro edges. Its width follows from the
wires that leave the pins of a pair at the channel mouth. Table 19 counts them
from the macro's pins, as the floorplan script does.

==========================================  =====
Wires at the channel mouth                  Count
==========================================  =====
Read data, both copies                      128
Read addresses, both copies                 12
Read enables and rclk, both copies          4
Write data, shared by both copies           64
Write address, write enable and wclk        8
Total                                       216
==========================================  =====

The vertical wires can use M3 (0.036 um pitch), M5 (0.048 um) and the two
thirds of M7 (0.064 um) that the top level leaves, 59.0 tracks per um. Taking
half of them, since the channel rows and the pin escapes use the rest, the 216
wires need 7.3 um. The channel is 10 um, which leaves room for hold buffers on
the write inputs and for the ECO's cells beside the integer banks. With 2 um
halos each channel holds 6 um of rows.

Global routing of the placed block, with a quarter of the M2 to M7 capacity
held back, finds 23 gcell edges one track over their adjusted capacity. All are
horizontal and beside free tracks, and most lie beside the FP macros and the
scratchpad pair.

10.5 Halos and taps
-------------------

Every macro has a 2 um halo on each side. The halo is a hard placement
blockage, so that the global placer sees it, and the rows are cut by it. The
491 rows become 2,147 row pieces, 1,545 of them under 14 um wide. The tap
insertion places taps 25 um apart in a checkerboard, one every 50 um in each
row, and one at each end of every piece, 660 and 2,616 cells. That is 3,276
taps against the 4,546 of table 16. The floorplan script then adds a tap in
any piece that has none and wherever a site lies more than 25 um from the
nearest tap in its own row. It added none at this floorplan.

10.6 Pins
---------

Signal pins are on M5 on the north and south edges and on M6 on the west edge,
one pin every fourth track (0.192 um on M5 and 0.256 um on M6). The east edge
carries no signal pin. Each bus keeps its bits together and in order. Table 20
gives the pin count of each edge and the length that it needs at that pitch.

======  =====  ======  ==========================================================
Edge    Pins   Length  Order
======  =====  ======  ==========================================================
North   361    69 um   group 0 ports in the west half, core_clk at the centre, group 1 ports in the east half
South   426    82 um   lsu0 requests at the west, both load returns at the centre, lsu1 requests at the east
West    115    29 um   AHB-Lite, status_irq, hclk, core_rst_n, hresetn and scan
East    0
======  =====  ======  ==========================================================

The load-return pins of each group take 28.4 um beside the centre of the south
edge, twice their own length, lsu0's to the west and lsu1's to the east. The
ECO's wake-up path needs them there (section 12).

Every pin shape lies inside the die, so that no shape overlaps a block that
abuts the edge at the top level. The pin placer centres a shape on its
location, so core_clk is placed half its length (0.096 um) below the north
edge. The floorplan and abstract checks refuse a shape beyond the die.

10.7 Routing layers
-------------------

Signals route on M2 to M7 and clocks on M4 to M7. The top level claims every
third M7 track across the block for crossbar buses, so the floorplan script
blocks those tracks over the die height before routing. The die has 2,726 M7
tracks, of which 909 are blocked, and the floorplan check finds none of the
third tracks open and no supply shape on them. The grid uses M7 only for short
landings on unreserved tracks. On the routed base no signal wire, patch or via
landing touches a reserved track (19,221 M7 segments and landings, run
route-4).

The LEF abstract leaves the reserved tracks open to the top level and shows
the block's own M7 as one obstruction of wire width on each track that the
block owns (1,817 rectangles). The stock abstract merges M7 into one
rectangle over the die, which would close the reserved tracks too, so the
abstract stage replaces its M7 obstructions. On the routed base the abstract
check finds all 909 reserved tracks free, 361 pins on the north edge and 426
on the south edge on M5, 115 on the west edge on M6 and none on the east.

10.8 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps, short M7
landings on unreserved tracks, and M8 and M9 straps. The block's supply pins are
on M9, where the top level's grid feeds it, and sign-off takes its feed points
at those pins. The macros' M4 supply stripes join the grid through M5 straps
over each macro.

The block draws about 50 mW at TT, 36 mW of it in the macros at 2 mW each and
about 14 mW in the logic, an estimate that the workload run's activity
replaces. That is 71 mA per rail, 2.5 W/mm2 on average and 8.5 W/mm2 over a
macro. The limit of 3% at the TT supply of 0.7 V gives 21 mV per rail, measured
from the M9 pins. The drop in the top level's grid ahead of those pins belongs
to the top level's own share of the chip budget, since the drops of the two
levels add. Table 21 shares out the 21 mV.

=======================================  =====  =====================================================
Part of the grid                         mV     Estimate
=======================================  =====  =====================================================
M9 and M8 straps and their vias          6      sized to their share
M7 landings, M6 and M5 straps            6      sized to their share
M2 and M1 rails and cell vias            3      0.1 mV at average density between straps 5.4 um apart
Macro M4 stripes and their M5 straps     3      0.8 mV at 2 mW per macro
Reserve                                  3
Total                                    21
=======================================  =====  =====================================================

Sign-off (run signoff-2) reads the power at TT from the activity of the
workload run on the final netlist, with parasitics extracted from the routed
layout. Table 22 gives the result beside the estimate above. The block draws
135.7 mW, well above the 50 mW estimated. The logic draws 14.9 mW, close to its
estimate, and the difference lies in the macros. The estimate counted only the
2 mW per macro of the limits, while sign-off adds those 2 mW to the power of
the macro's own Liberty view, 4.7 mW per macro and nearly all of it internal
power, so the 18 macros draw 120.8 mW. The activity comes from a simulation
without cell delays, so glitch power is left out.

=====================================  ===========  ============
Part                                   Estimate mW  signoff-2 mW
=====================================  ===========  ============
Clock tree                                          3.7
Registers                                           6.4
Combinational logic                                 4.8
Logic in all                           14           14.9
Macros, own Liberty view                            84.8
Macros, 2 mW each from the limits      36           36.0
Total                                  50           135.7
=====================================  ===========  ============

At 135.7 mW each rail carries about 194 mA, 2.7 times the estimate, and the
block draws 5.9 W/mm2 on average and 28.7 W/mm2 over a macro. Sign-off feeds
each rail at its 16 pin shapes on M9. Table 23 gives the static drop of each
rail, both within the limit of 3% (21 mV).

====  =======  ======  =====  ======================================
Rail  Drop mV  Drop %  Limit  Worst at
====  =======  ======  =====  ======================================
VDD   19.1     2.72    3%     u_frf_b1_a (FP bank 1, copy a)
VSS   19.3     2.76    3%     u_irf_b1_a (integer bank 1, copy a)
====  =======  ======  =====  ======================================

Both drops peak at a macro, whose current is the least certain part of the
figure. Power and IR drop rest on the macro's typical-only view and the 2 mW
per macro of the limits, so both are estimates. Sign-off gives the drop of
each rail as a whole, so the share-out of Table 21 has not been checked part
by part. The 1.7 mV left under the limit is less than the reserve of that
table.

10.9 Spare cells
----------------

The base carries spare cells, so that a fix after tape-out can be made in
the metal and via layers alone (section 14). They stand in 28 islands of 13
cells, 364 cells and 47.8 um2 in all (0.21% of the core). Each island holds
two inverters (INVx2), a buffer (BUFx2), a NAND2, a NOR2, an AOI22, an OAI22,
an XOR2, a hold delay cell (HB1xp67), two scan flops (SDFHx1) and one TIELO
and one TIEHI. Every spare cell's name starts with ``spare_``, and the
island number follows it (spare_05_nand2_0).

The islands lie on a grid that the placement script derives from the macro
rows. The middle band, which holds the pick and the operand selects, has two
rows of eight islands at one third and two thirds of its height. The north
band and the strip beside the scratchpads have one island at every other
column of the same pitch (21.5 um), the centre gap one at each macro row, and
the west end three, beside the register block. The flops of those three
islands are clocked by hclk (six flops), all others by core_clk (50 flops).

The islands are placed right after the first global placement, before the
scan stitch and the clock tree, and are fixed from then on, so the
timing-driven placement builds around them. The gate inputs are tied to the
island's own TIELO and TIEHI on dont_touch nets (NAND2 and AOI22 high, all
others low), which tie repair leaves alone, and the gate outputs stay open.
The flops have their data tied low and sit on the clock port's own net, so
the tree builder hangs them on ungated leaves and a later use is not bound
to a clock gate. They are stitched into the chains, and the stitch never ends
a chain on a spare, so either flop of an island can become a synchronizer's
first stage. The gates are dont_touch from the start and the flops from the
clock tree on, so timing repair leaves every spare as it was placed.

The ECO script leaves spare cells out of the base's registers and out of the
nets that a patch may reuse, and the ECO's new flops never take a spare as
their scan neighbour. The equivalence jobs take unused spares off the
candidate's copy, and an unused spare flop becomes a buffer on its chain
there, because nothing reads it while scan shift is off. The floorplan check
counts the spares in the utilization band, whose top rises by their area,
and fails on an island that is not complete, not fixed or more than 4 um off
its grid point.

==================
11 Timing budgets
==================

At SS an RVT gate of the usual complexity (AO22x1, XOR2x1) takes about 55 ps
and a flop's clock to Q about 100 ps. After uncertainty, clock to Q, setup and
5% OCV the period holds about 17 such stages.

The placed figures of this section come from the placement of the 45,893-cell
netlist, timed at SS with ideal clocks, 5% OCV, 35 ps of setup uncertainty and
wires estimated from the placement. Its worst setup slack is +48.5 ps with no
failing endpoint, and SLVT cells make up 6.3% of the cells.

The first signed-off layout was placed again from the same netlist with every port
buffer kept (run place-8). That placement missed by 6.7 ps on the path from
fe1_op[75] into the pick's head pending registers, an input used before its
register (section 4), and the repair after the clock tree recovered it. After
routing (run route-4), sign-off finds +45.4 ps of setup slack at SS on a path
inside the multiplier array (run signoff-2, section 13.3), and SLVT cells make
up 2.5% of the 54,935 cells.

11.1 Pick loop
--------------

The pick loop runs from the pick-state registers through the ready logic and
both arbitrations to the read-address pins of the macros, and must close in one
cycle across both groups. Table 24 gives the budget at SS that the plan
estimated for a pick unit at the centre of the middle band. There the farthest
read-address pin, in the outer pair of a row, is about 90 um of wire away. 80
um of M5 (1.5 kohm and 14 fF) into two macro pins (10 fF) adds about 19 ps of RC
delay at SS, and 90 um adds about 22 ps.

====================================================  ======  =====
Step                                                  Stages  ps
====================================================  ======  =====
Clock to Q of a pick-state register                           100
Ready of each thread (scoreboard compares, slots)     5       275
Least recently picked thread of four                  3       165
Cross-group conflict and tie-break                    2       110
Late load wake-up select                              1       55
Read-address mux                                      2       110
Row driver (BUFx4) and 90 um to two macro pins        1       97
OCV, 5% of the data path                                      46
OCV on the clock branches after their common point            10
Macro setup                                                   50
Setup uncertainty                                             35
Total                                                 14      1,053
====================================================  ======  =====

The estimate leaves about 123 ps of margin against 1,176 ps. Placed, the worst
path into a read address has +186.7 ps of slack, from cs_valid_q of group 1 to
bank 2, and the path from wakeup_select_q to the read addresses +220.2 ps.

The placer does not keep the pick unit at the centre. In the placement of the
45,893-cell netlist the pick registers of group 0 lie around (94, 109) um, in
the centre gap of the integer row, and those of group 1 around (162, 73) um, at
the east end of the middle band (medians, from the south-west corner of the
die). Holding the pick registers to the centre of the middle band with a
placement region was tried on the first netlist. The load-return inputs then
reached the pick 35 ps late, the ALU bypass loop failed by 3 ps and global-route
overflow rose from 68 to 1,469 edges, so the region is not used (run record
First floorplan and placement). SLVT cells go on the loop where slack needs
them, within the 32% share.

11.2 Other paths
----------------

Table 25 gives the first estimates of the other paths that set the clock,
including uncertainty, setup and OCV, and the slack of each at placement.

=======================================================================================  ========  ======  ========
Path                                                                                     Estimate  Margin  Placed
=======================================================================================  ========  ======  ========
ECO R fields from load tag at 530 ps, thread decode, last select and fan-out             900       190     12.5
lsu<g>_load_tag at 530 ps, compared into the pick's load registers                                         +48.5
ALU bypass loop, operand register through adder and bypass mux                           850       326     +76.3
Macro read, 218 ps plus 10%, channel wire and bank-select mux                            500       676     +627.6
Multiplier M1, 27 columns compressed to three rows                                       900       276     +109.0
Multiplier M2, three rows and the accumulator reduced to two                                               +534.5
lsu<g>_req_ready at 530 ps to the request queue head and the pick's credit flag          800       376     +67.8
fe<g>_op at 470 ps through the scoreboard lookup into the head pending registers         700       476     +55.8
=======================================================================================  ========  ======  ========

The load-tag compares (section 4) set the worst path of the placed block, from
lsu0_load_tag to cam_hit_q of group 0. The estimate for the fe input was made
for a path into a buffer entry, and the scoreboard lookup of an arriving op
now sets it. The ECO's port paths are timed on its routed layout, and Table
31 of section 12.5 gives them.

A pass of the array sums MUL_COLUMNS partial-product rows. A full tree of 3:2
counters takes them to two rows in 6 levels at 18 and 19 columns, 7 at 20 to
28, 8 at 29 to 42 and 9 at 43 to 53. M1 runs every level but the last and
registers three rows, so it has 6 levels at 27 columns and 8 at 53. M2 reduces
those three rows with the two rows of the accumulator in three levels. The
multiplicand is registered in two copies and the multiplier bits of a pass in
four, each copy driving one part of the array, so that at 27 columns no
operand register drives more than 16 gates. Synthesized alone at SS for a 976
ps clock, before the last level moved to M2, the array kept 117 ps of slack
against 1,176 ps at 53 columns (estimate). A column count in the accepted range
therefore adds levels but needs no further stage.

11.3 Hold at the macros
-----------------------

The macro needs 50 ps of hold on every input at every corner. The wclk pins hang
on an early branch of the tree, about 40 ps ahead of the registers at SS and
about 22 ps at FF, so that write data, write address and write enable meet that
hold with few buffers. Their launch flops are RVT. Table 26 gives the hold
slack of a write-side pin without a buffer, for the lightest load of one macro
pin and a short wire (6 fF).

==================================================  =====  =====
Term                                                SS ps  FF ps
==================================================  =====  =====
Clock to Q, DFFHQNx1, 5% early                      110    52
Wire to the pin                                     2      1
wclk ahead of the launch clock                      40     22
Macro hold                                          -50    -50
Hold uncertainty                                    -8     -8
OCV on the clock branches after their common point  -10    -6
Slack                                               84     11
==================================================  =====  =====

The write side therefore needs no hold buffer at the estimate. The channel
plan reserves room for one BUFx2 on each write-side pin (71 a macro, 1,278 in
all, 93 um2), which adds about 14 ps at FF. The read side is clocked with the
pick registers, and its shortest path (late select, address mux and row driver)
meets hold at FF with about 60 ps, so no hold buffer goes on the pick loop.

In the first signed-off layout (run route-4) the wclk pins lead by 17 to 25 ps at FF
(Table 11), which leaves 6 to 14 ps by the terms of Table 26. Hold repair runs
at SS and FF with a margin of 5 ps, after the clock tree and again after global
routing. Table 27 gives the buffers that it added in that run, from the logs of
its stages, and those of the flow's own repair step that stand directly before
a macro input.

=====================  ============  =================  ===========================
Stage                  Hold buffers  raddr_in / ren_in  waddr_in / wdata_in / wen_in
=====================  ============  =================  ===========================
Clock tree             1,849         10 / 3             1 / 0 / 2
Routing                1,298         0 / 0              0 / 0 / 1
Total                  3,147         10 / 3             1 / 0 / 3
=====================  ============  =================  ===========================

In the final netlist of run route-4, about two thirds of the hold buffers feed
nothing but scan inputs. The chains are stitched by location before the tree,
so neighbours in a chain can hang on different leaves, and stitching them again
by leaf after the tree has not been tried. The flow's repair step put four
buffers on the write side, far fewer than the channel plan leaves room for.
Contrary to the estimate above, it put 13 on read addresses and read enables,
which end the pick loop, and sign-off setup still passes with them. Sign-off
hold passes with +20.3 ps at SS and +4.2 ps at FF (run signoff-2), both on
paths from an fe port into a buffer entry. The margin at FF is thin, and it was
+5.2 ps on the layout of run route-6 (signoff-3).

=======
12 ECO
=======

12.1 Change
-----------

The ECO marks a load's dependent address op ready one cycle sooner and bypasses
the load data into its base-address operand, so load-to-address falls from
three cycles to two. The dependent op enters the R stage at the end of the
cycle in which its load is on the port, and the pick commits it one cycle
later from a register. Macros, pins, power grid and clock tree are frozen, at
most 1% of the base's placed cells may move, and new flops join existing clock
leaves and scan chains. The RTL, model and testbench changes are one patch,
eco/nosing_exu_eco.patch, which make applies to a copy of the sources, so the
base still rebuilds from its own files.

In the R cycle of the early op, the port can already carry the next return,
and an older load can still hold the head of the load-return buffer. An op is
therefore picked early only when the return is captured in the cycle of the
transfer and will be the head of the buffer in the next cycle, because the
buffer is empty or its only entry leaves. The bypass takes the base address
from the buffer head in R and never from the port. A thread whose IMUL, SPAD
READ or claimed load has an integer write scheduled two or more cycles after
the transfer is never picked early, so a return with a stray tag wakes
nothing. Nor is a store whose data register, or a load whose destination,
is written by the load whose write the buffer head claims in the cycle of
the transfer. In every other case the base wake-up stands and the op is
picked one cycle later, as in the base. The runs that show these rules are
listed in section 13.5.

The first ECO revision joined its early wake-up to the pick's candidate and
issue as OR terms. The port's 530 ps arrival then ran through every reader of
the issue (thread-buffer pops and their clock-gate enables, the scoreboard,
the outstanding-load entries, the request credits, the completion slots, the
R-stage enable and the pick order), and the revision missed setup at SS
(section 12.5). In this revision the port reaches only the group's commit
register and the R stage, and the base's own logic commits the pick state in
the next cycle.

12.2 Logic
----------

Table 28 gives the ECO's logic in each group. Cycle c is the cycle in which a
load return is on the port of group g and is taken.

=====================  ============================================================================
Item                   Function
=====================  ============================================================================
early_allow_q          new flop, set for cycle c when lsu<g>_load_ready is high in c and the
                       load-return buffer holds at most one entry, as the LSU port knows a cycle
                       ahead
eligibility            in c, a thread whose head is a load or store with its base register (rs1)
                       alone pending, no vetoed write and the other conditions of section 4
                       (request credit and outstanding-load entry included), while
                       early_allow_q is set, the buffer head is empty or leaves in c and the base
                       pick of the group is empty or held for a commit. It reads registers and
                       the accepts of the other ports only
veto                   a scheduled integer write of the thread for c+2 or later that clears a
                       pending register (multiply, scratchpad read or a load that claimed its
                       slot), so a pending base register always names an outstanding load
early_open             the R-stage clock gate opens when any thread is eligible, so the port
                       reaches no gate enable
early_fire             lsu<g>_load_valid is high and lsu<g>_load_tag equals {integer, thread, rs1}
                       of an eligible head. It drives only early_commit_q and r_valid_q
R fields and B read    the tag's thread bits select the thread's R-stage fields (pick_thread) and
                       its B-side read address, enable and select (raddr_b, ren_b, src2_select)
                       in parallel with the compare. The early terms join the base's selects in
                       their last gate
early_commit_q         new flop, set in c+1 after a fire. The thread named by the tag of the
                       pick's head copy (lh_tag_q) drives pick_cand and pick_issue, so the base's
                       own logic commits the op. The group's base pick is held for the cycle
store slot             an early store claims its completion slot at LAT_ALU - 1 in c+1, which the
                       load and MAU claims of that cycle leave free
early_a (ipipe)        operand A of the op in R takes the load-return buffer head while
                       early_commit_q is set
=====================  ============================================================================

Table 29 gives what each cycle does in a group.

=====  ===============================  ==============================================================
Cycle  Inputs                           Action
=====  ===============================  ==============================================================
c      registers, fe and request        eligibility of each thread, and early_open
       accepts
c      lsu<g>_load_valid,               fire into early_commit_q and r_valid_q. The tag's thread bits
       lsu<g>_load_tag                  select the R fields, raddr_b, ren_b and src2_select
c+1    early_commit_q, lh_tag_q         pick_cand and pick_issue name the early op's thread. The base
                                        logic pops its buffer entry, sets the scoreboard, allocates
                                        the outstanding-load entry, takes the request credit, claims a
                                        store's completion slot and updates the pick order
c+1    early_commit_q                   the base pick is held (issue_valid low, no shared unit wanted,
                                        the base's R-side selects masked), and the R stage does not
                                        capture the committed op again. Operand A in R is the
                                        load-return buffer head
c+2                                     the early op is in E and forms its address
c+3                                     the request is on lsu<g>_req_valid, LAT_ALU cycles after c,
                                        and an early store completes
=====  ===============================  ==============================================================

No path from the load-return port may reach the pick's candidate, issue or
cross-group nets, not even one that the logic masks, because timing analysis
counts it. Eligibility and the R-stage gate are therefore computed from
registers, and the port's valid and tag reach only the commit register,
r_valid_q and the selects of the R fields and the B-side read. The base pick and
its order are unchanged whenever no early op fires. An early op fills only a
cycle that the base pick left empty or a commit holds, and holding the group in the commit cycle
costs a pick only after such a cycle, so the throughput of Table 7 is
unchanged.

A further early op of the group may fire in the commit cycle, when a return in
c+1 names the base register of another thread's head. The commit takes its
resources in that same cycle, so the new op is eligible only when the commit
leaves it a request credit (a count of at least two), and a load is not picked
early beside the commit of a load, whose outstanding-load entry is taken only
then. The committed thread itself is excluded. The closure structure as reviewed held the whole group in the commit
cycle (Nosing-EXU Design Review, Table 3). The RTL departs from it because two
loads of different threads returning in consecutive cycles, each with a
dependent store, would otherwise give the second store four cycles instead of
two. The base pick stays held in the commit cycle, so no memory op of the base
commits beside the early one.

The four new flops are early_allow_q and early_commit_q of each group.
Load-to-address is two cycles, and every figure of Table 7 is unchanged. Four
assertions in exu_pick hold the ECO's rules:

* early_takes_head checks that a fire comes only with a captured return, in
  a cycle in which the base pick is empty or held for a commit.
* early_base_from_head checks that, when the port's tag names an eligible
  head, the next buffer head is valid and its tag is the integer register rs1
  of that head's thread.
* early_commit_head checks that in the commit cycle the pick's head copy holds
  an integer load, and the committed thread's buffer head is valid and is a
  load or store.
* commit_slot_free checks that the completion slot that a committed store
  claims is free.

At SS a path from the load-return port must arrive at its capture pin by about
1,090 ps, which is the 1,176 ps period less 35 ps of setup uncertainty, the 5%
OCV and the flop's setup. The port's signals arrive at 530 ps, so about 560 ps
are left inside the block for the wire, the tag compare, the reduction and the
select. The load-return pins lie near the south centre and the pick of each
group up to about 100 um away, about 80 ps of buffered wire. The fire takes
about 165 ps of compare and 55 ps of reduction and reaches the commit register
and r_valid_q near 830 ps (estimate). The R fields and the B-side read take the
tag's thread bits through a decode, the last gate of the select and a fan-out
of about 150 loads, and arrive near 900 ps (estimate). The B-side pins of the
macros add their setup with the 10% derate. Joining the last gate costs the
base's own paths through it about 10 ps (estimate). Section 12.5 gives the
slacks of the routed ECO revision.

12.3 Script
-----------

No tool computes a functional patch, so ``make eco`` does it in steps.

* The patched copy is synthesized by the base's synthesis script.
* ``scripts/eco_patch.py`` compares the routed base netlist with the ECO
  netlist. Spare cells (section 10.9) are left out of the base netlist, so
  that they are neither registers that must stay nor nets that a patch may
  reuse. Registers, macros, ports and the ECO points (below) keep their
  names, and registers whose cell name differs only in the ending that
  synthesis chose are paired by name. Both netlists are simulated on 65,536
  random vectors, the base with the ECO's values on its kept nets, so that it
  is judged as it will be with the patch in place. The values propose, for
  each net of the ECO netlist, a base net of the same function, and a SAT
  solver proves each pair before the base net is used. A net that random
  values seldom set is proposed a few base nets, the base's own logic of the
  input or point being rebuilt first. Every register, macro and port input
  whose cone differs in structure is proved unchanged or marked changed the
  same way. The points of eco/points.txt are changed by declaration, since an
  early pick needs so many inputs at once that no random vector shows it. The
  logic of every changed input and point is then copied gate by gate from the
  ECO netlist, back to the base nets so proved, and the patched netlist is
  checked for loops.
* ``flow/eco.tcl`` reads the routed base database, moves the readers of each
  changed point to its new net, adds the gates and the new flops (as scan
  flops), places them by their nets and legalizes them with every other base
  cell locked, repairs the new logic, then sizes base cells on failing paths
  through the patch without adding or removing buffers, and routes the
  touched nets incrementally. Both repairs aim at 25 ps of setup slack,
  because the rerouted nets of the patch come out longer than the
  placement's estimate. With the routed wires extracted, each path through
  the patch that still fails has its cells moved to the next faster Vt,
  which changes no place and no wire (run record Spare cells in the base).
  A new flop joins the clock leaf of the nearest flop clocked by the same
  port or clock gate and enters the scan chain just before that flop, a flop that no other new flop precedes and that is no
  spare. Every cell that the ECO adds, and every net with a name that
  synthesis generated, is named eco. and the name from the ECO netlist, with
  its brackets escaped as the database keeps the netlist's own names. A new
  net that synthesis named from the RTL keeps that name, so that a later fix
  finds it (early_eligible, section 14). The new net of a changed point takes
  the point's name, and the base net behind it becomes eco.base. and its
  name.
* The finish stage of the flow fills, writes the views and the GDS, and the
  abstract follows.
* The ECO netlist is proved equal to the patched RTL, and the final netlist
  equal to the ECO netlist register by register.

12.4 Provisions
---------------

An ECO on a routed database can only change logic between nets that it can
find. Synthesis maps a changed RTL anew throughout, so the base keeps the ECO
points by name: the outputs of the pick's last select (pick_thread,
issue_valid, raddr_b, ren_b, src1_select, src2_select), the pick's own
candidate and issue (pick_cand, pick_issue), the completion slots that the
issue claims (issue_slot) and the macro side of operand A (early_a). The floorplan keeps their drivers, which layout repair had removed
in a first trial.

The pick's candidate and issue exist twice in the base. The R stage reads
pick_thread and issue_valid, and the pick's own logic reads pick_cand and
pick_issue for the buffer pops, the scoreboard, the outstanding-load entries,
the request credits, the completion slots and the pick order. Synthesis keeps
the borders of exu_pick and both outcomes of the candidate (cand_sleep,
cand_wakeup) as nets, so the two pairs differ only in their last select and
the ECO can change one side alone. The function of the base is unchanged.

Table 30 gives each provision and what decided it, from the trial on the
routed base (run record ECO trial, ECO provisions and the base signed off
again) and from the first ECO revision (run record The ECO revision).

===========================================  ==========  ===================================================
Provision                                    In flow     Reason
===========================================  ==========  ===================================================
ECO points kept by name in synthesis         yes         two syntheses of a one-line change differed in
                                                         23,725 gates and 7,930 register inputs
drivers of the ECO points kept in layout     yes         repair removed the drivers of two points
pick_cand and pick_issue as points, the      yes         without them the pick's own readers re-derived the
pick's borders kept, cand_sleep and                      candidate from its sources, and a change to the
cand_wakeup kept                                         candidate rebuilt 1,402 register and clock-gate
                                                         inputs in the first ECO revision
issue_slot as a point                        yes         the commit masks the issue's slots and adds one
                                                         nearer, and the schedule's readers of the slots
                                                         then keep their logic (run record ECO with a
                                                         deferred commit, Table 2)
lower density beside the integer banks       no          the deferred commit placed 1,431 new cells with
                                                         the base locked and moved 3 base cells (eco-7)
spare gates for the ECO revision             no          the first revision's patch held 2,851 gates of
                                                         33 kinds
spare cells for a metal-only fix             yes         28 islands of 13 cells (section 10.9), used by
                                                         the metal-only revision (section 14)
room on the clock leaves for four flops      no          the four flops joined leaves of 6 to 10 sinks
local re-stitching of the scan chains        no          the script stitches each new flop by query
===========================================  ==========  ===================================================

12.5 Result
-----------

The patch of the deferred commit holds 799 gates and four flops, 1,431 cells
with the repair buffers of the new logic (run eco-7 on the base of route-10).
The plan's estimate of about 150 cells counted the tag compare and the bypass
alone. The early select of operand A takes 128 gates, the eligibility of the
eight threads with the veto and the early terms of the R fields and the B-side
read take most of the rest, and the completion schedule gains the path of a
store's slot one nearer, which the base never writes (run record ECO with a
deferred commit). The ECO moved 3 base cells, within the 1% (574) of the
specification, resized 11 base cells on failing paths through the patch, and
routed 2,802 nets again.

Table 31 gives the worst setup path at SS of each group on the routed layouts,
with extracted parasitics, as ``make eco-paths`` reports them. These are the
layout tool's figures; sign-off's are in section 13.3.

==========================================  ====================  ====================
Worst path                                  Base (route-10)       ECO (eco-7)
==========================================  ====================  ====================
from lsu0_load_valid                        +77.3 ps              +51.9 ps
from lsu0_load_tag                          +74.8 ps              +41.7 ps
from lsu1_load_valid                        +88.0 ps              +74.5 ps
from lsu1_load_tag                          +77.4 ps              +26.8 ps
through pick_cand, group 0                  +124.8 ps             +14.6 ps
through pick_issue, group 0                 +100.6 ps             +14.7 ps
through pick_cand, group 1                  +130.6 ps             +32.6 ps
through pick_issue, group 1                 +102.0 ps             +23.5 ps
through pick_thread (R fields)              +179.5 ps             +41.4 ps
whole design                                +42.1 ps              +14.6 ps
==========================================  ====================  ====================

The port paths keep 27 ps or more, not the 150 ps of the estimate of section
12.2. The pick's own paths lose about 100 ps: the commit joins the candidate
and the issue ahead of their whole fan-out, and repair sized the new drivers
only as far as the new paths needed.

Sign-off of eco-7 (eco-signoff-5) gave SIGNOFF PASS: setup +23.8 ps at SS on
a path inside the pick (load_wants_q of group 1 to the completion schedule of
group 0), hold +6.3 ps at FF, the frozen ports, pins, pin order, outline,
clock tree and M8 to M9 unchanged, 3 cells moved and load-to-address 2. The
ECO's proofs pass: its synthesis equals the patched RTL, and its final
netlist equals its synthesis register by register.

On the base with spare cells (route-11) the patch holds 805 gates and four
flops. Its routed layout first missed setup at SS by 11.3 ps on one path of
the ECO's operand-A select, whose routed wires came out 21 ps slower than the
placed estimate. With the repair margin and the post-route round of section
12.3 (eco-12), 22 base cells moved, 275 were resized, 9 of them to a faster
Vt after routing, and 3,805 nets were routed again. Sign-off of eco-12
(eco-signoff-7) gave SIGNOFF PASS: setup +18.1 ps at SS, hold +5.5 ps at FF,
the frozen items unchanged, 22 cells moved and load-to-address 2. Its
mutation run catches mutant 19 with the data of an early store (section
13.5), and the ECO's proofs pass.

The first ECO revision, with its early wake-up as OR terms on the pick's
outputs, gave the following figures. Its patch was far larger than the 150
cells planned. Synthesis built the logic that reads the pick's issue and
candidate anew from their sources rather than from the kept nets, so 1,402
register and clock-gate inputs of the pick state, the thread buffers and the R
stage took new logic, and the patch held 2,851 gates, 3,460 cells with the
repair buffers. It moved 162 base cells, within the 1% (574) of the
specification.

That revision did not meet timing. Its new paths ran from lsu<g>_load_valid
and lsu<g>_load_tag (530 ps budget) through the tag compare and the early
select into the issue fan-out, which the base built for a select taken from a
register, and on to the thread buffers' pop gates and the R-stage and pick
registers. Table 32 gives its three attempts (run record The ECO revision).

==========================================================  ===============  ===========
Attempt                                                     Setup at SS      Cells moved
==========================================================  ===============  ===========
the patch placed with the base locked, no repair            -1,850.4 ps
repair of the new logic alone (run eco-1)                   -284.5 ps        32
repair of the new logic, then base cells sized (eco-2)      -212.6 ps        162
==========================================================  ===============  ===========

The figures are the layout tool's on placed, estimated wires. On the routed
layout of eco-3, which is eco-2 with the names of section 12.3 escaped,
sign-off measured -171.5 ps (eco-signoff-2). Letting repair add buffers to
base nets as well reached -66.7 ps on an earlier patch, but moved 998 base
cells, more than the 1% allows. The deferred commit of section 12.2 replaces
that structure.

=============================
13 Verification and sign-off
=============================

13.1 Testbench
--------------

The reference model and the self-checking testbench are written from this
document and the Nosing-EXU Interface. The testbench checks every port against
the model. Table 33 lists its runs, each selected by name.

============  ==============================================================================
Run           Covers
============  ==============================================================================
workload      figures of table 7, then every unit for switching activity
random        mixed traffic on every unit with back-pressure, seeds 1 and 2
reset_core    core_rst_n alone in traffic, with an access in the first cycle after it, and
              a front end that leaves reset at edge 16 of the Nosing-EXU Interface,
              section 8, the latest it may, and must still receive both credits of every
              thread, at power-up and at the reset in traffic
reset_ahb     hresetn alone in traffic, with an access in the first cycle after it
enables       thread enables changed under load
backpressure  every valid and ready port held off
errors        every error source, the interrupt and the register access rules
mau           Montgomery products against the model beside multiply traffic, FP special
              operands and results that round into the next binade, one-word MAU ops
              that finish while loads return and FP adds fill the completion slots, and
              one-word MAU ops whose completion claim meets a load's claim in one cycle,
              over six patterns of booked slots in each group, with every completion
              cycle checked
hazards       write after write, results picked in their write cycle, late second sources
              and store data, loads to registers that differ in one bit of their number,
              and loads of one thread returning newest first, each completion carrying its
              own front-end tag, in both groups and for FP loads; in the ECO revision
              also the cases of Table 36
branches      one thread a group, with ops arriving around every redirect
slot_hold     three threads of a group sending independent FP adds at full rate while
              the fourth sends an integer op and two loads, each of which must complete
              within the bound of section 4, in both groups
============  ==============================================================================

Loads from one address region return 32 special FP values chosen by address
bits [7:3]. The first 16 are zeros, infinities, NaNs, subnormals and range
limits, and the other 16 are mantissas next to a power of two, whose products
and sums round up into the next binade or fall just below the smallest normal.
The loads to registers that differ in one bit exercise the load wake-up compare
for every bit of the register number, the FP bit and the thread.

Every RTL assertion (exu_pick, exu_fmul, exu_mau) is held off until a reset has
been seen, by an assertion-only flag that starts at 0 and is set while rst_n is
low, and which synthesis removes. When the pick was restructured for timing
(section 4), the eleven runs printed the same lines as before, and a lockstep
simulation of the previous and the new RTL under random traffic, load returns
in any order, bad tags and core resets showed no difference at any port.

Two mutants of the sign-off draw survive, and neither can be reached by a legal
op at 27 columns. The one of the whole draw holds bit 3 of the MAU's read-ahead
word index (acc_j + 1) at 1. The word read ahead is used only when the next
product follows two cycles after a step, and at 27 columns products are at
least three cycles apart, so the wrong word is read and never used. At 32
columns the mau run catches it. The control mutant lets a thread's owed
credits take the pick's path in a cycle in which the same thread is
discarded, which never happens, because a thread is held from its branch's
pick through its redirect cycle (Nosing-EXU Interface, section 5.2). In the
runs of Table 33 there are 53,112 pick cycles and 770 discard cycles, and
never both for one thread. The testbench does not exercise an error clear and a new event in one hclk
cycle, a SNAP_CTRL write while a snapshot is busy, or a counter wrap. The unit
testbench of the register block covers the first two. The Nosing-EXU Design
Review lists the run that covers each of its findings.

13.2 Own checks
---------------

The project's own scripts cover what sign-off does not measure. They simulate
scan shift through every chain of the final netlist and run both resets in the
four-state simulator from an unknown start, in traffic and with every data
input unknown while its valid is low. They also hold the placement to the
floorplan and scan targets and look for signal wiring on the reserved M7
tracks of the routed layout. Each script refuses a copy of its input with a
fault put in. Table 34 gives the results on the signed-off layout.

==========================  ==========================================  ================================================
Check                       Run on                                      Result
==========================  ==========================================  ================================================
Testbench, 12 runs          RTL, flops starting at zero, and four runs  pass
                            (reset_core, slot_hold, hazards, errors)
                            from all ones and from random values
Testbench, four-state       RTL, the 12 runs                            pass
Scan shift                  final netlist of run route-10, 11 core_clk  pass, 256 bits through every chain, and a copy
                            chains of 910 or 911 flops and one hclk     with the scan inputs of two flops exchanged is
                            chain of 342                                refused
Four-state reset            RTL, core reset first and AHB reset first   pass, control outputs known from edge 2 of a
                                                                        core reset and the first hclk edge of hresetn,
                                                                        and copies with a reset removed are refused
Floorplan and scan targets  placement of run route-10                   pass, 54.25% utilization, SLVT 4.93% of 53,222
                                                                        cells, macros, halos, pins inside the die,
                                                                        layers and chains as planned
Reserved M7 tracks          routed layout of run route-10               pass, none of 19,652 signal M7 segments and
                                                                        landings on the 909 reserved tracks
LEF abstract                abstract of run route-10                    pass, 909 of 909 reserved tracks free, 1,817 of
                                                                        1,817 owned tracks obstructed, no pin on the
                                                                        east edge, every pin shape inside the die, and
                                                                        a bad abstract is refused
==========================  ==========================================  ================================================

The block is one flat level, so there is no timing across a hierarchy to
check.

13.3 Sign-off of the routed base
--------------------------------

Sign-off runs the testbench on the RTL and in gate-level simulation of the
synthesized and final netlists, proves the netlists equivalent, and checks the
clock crossings, timing in both modes at SS, TT and FF with extracted
parasitics, the electrical limits, placement, routing, the power grid, power,
static IR drop, DRC and LVS. Apart from stale entries of the pending list and
the missing table of recorded figures, the first whole run (signoff-1, on the
layout of run route-3) failed one item. The router's repair had put an inverter
between the pin lsu0_load_valid and its port buffer. Placement now keeps every
port buffer and its pin net untouched, and the second run (signoff-2, on the
layout of run route-4) gave SIGNOFF PASS with no pending item. A second review
of the plan then changed the first credit grant (Nosing-EXU Interface, section
5.1) and added the slot hold (section 4). The base was laid out again on the
frozen outline (run route-6) and signed off again in signoff-3, and with the
final testbench in signoff-4. The ECO points of section 12.4 and the pin fix
of section 10.6 then changed synthesis and layout, and the base was laid out
again from a clean build folder (run route-7) and signed off in signoff-5.
The points of the pick's own candidate and issue (section 12.4) then
changed synthesis again (route-8, signoff-6, and route-9 with issue_slot).
signoff-7 failed the crossings of route-9, where a scan chain ended on a
synchronizer's first stage; the scan stitch had missed the stage's escaped
name. The base with that fix (route-10) was signed off in signoff-8. The
spare cells of section 10.9 then changed the layout (route-11), which was
signed off in signoff-9. Every other run from signoff-2 on gave SIGNOFF PASS
with no pending item. The run table and the run records under runs/ hold the
figures and verdict lines of these runs. Table 35 gives the results of
signoff-9.

=====================  =================================================================  =================
Check                  Result                                                             Limit
=====================  =================================================================  =================
Testbench, RTL         12 runs pass, figures of Table 7
Gate-level simulation  12 runs pass on the synthesized and on the final netlist, each
                       from three random starts and from all ones
Equivalence            final netlist proved equal to the synthesized netlist and to the
                       RTL, for 10,354 registers, 475 outputs and 2,592 macro inputs
Coverage               lines 98.97%, branches 98.23%                                      at least 90%
Mutants                29 of 30 caught, control mutants 20 of 20                          85%, 70%
Clock crossings        282 crossing bits, every one listed with its scheme
Setup, func, SS        +35.4 ps                                                           0 ps
Setup, shift, SS       +921.0 ps                                                          0 ps
Hold, func, SS         +25.5 ps                                                           0 ps
Hold, func, FF         +5.6 ps                                                            0 ps
Port-register skew     15.9 ps                                                            58.8 ps
Clock slew             34.0 ps                                                            60 ps
Cells                  48,389 synthesized, 57,561 placed, 56.0% utilization
Routing                no violation, open or short, none above M7
DRC                    no marker beyond the rules that stock blocks break too
LVS                    no open or short
Power at TT            135.8 mW on the workload run (estimate, section 10.8)
Static IR drop         2.76% (19.3 mV) (estimate, section 10.8)                           3%
=====================  =================================================================  =================

On its own layout signoff-1 gave +27.4 ps of setup slack at SS and +5.5 ps of
hold slack at FF, signoff-2 on the layout of run route-4 gave +45.4 ps and
+4.2 ps, signoff-4 on route-6 gave +39.8 ps and +5.2 ps, signoff-5 on route-7
gave +48.6 ps and +6.7 ps, signoff-6 on route-8 gave +32.7 ps and +5.9 ps,
and signoff-8 on route-10 gave +42.7 ps and +6.3 ps.

Some things are left out or estimated, by the sign-off run's own notes. Paths
through the macros rest on their typical-only view with a 10% derate, and power
and IR drop on the macro's Liberty view and the 2 mW per macro of the limits.
The activity for power comes from a simulation without cell delays, and
gate-level simulation runs without them too. The DRC deck ran on 51 of the
die's 252 windows. ASAP7 has no LVS deck, so LVS traced the metal and vias of
the GDS to the cells' pins and extracted no device. DRC and LVS took the macros
as black boxes. Equivalence was proved with scan_en at 0 and leaves the scan
outputs out, which the scan shift simulation covers. The hold margin of +5.6 ps
at FF is thin.

13.4 Open items
---------------

The three revisions are signed off: the base of route-11 in signoff-9, the
ECO revision of eco-12 in eco-signoff-7 and the metal-only revision of
metal-4 in metal-signoff-1, each with SIGNOFF PASS and no pending item, and
the project's own checks pass on all three layouts. The following is weak or
differs from the plan:

* The ECO's patch holds 805 gates where about 150 cells were planned
  (section 12.5).
* The ECO costs the base's own pick paths about 100 ps at SS, against about
  10 ps in the plan, and the ECO and metal-only revisions keep +18.1 ps of
  setup slack at SS against the base's +35.4 ps.
* An early op may fire in the commit cycle of another (section 12.2), which
  the reviewed structure did not allow.
* Hold at FF keeps +5.6 ps in the base and +5.5 ps in the other revisions.
* No mutant of sign-off's draws falls in the metal-only revision's new
  logic (section 14.6), which faulted copies of its RTL test instead.
* The synchronizer of EARLY_DIS took two spare flops 22.8 um apart (30.7 um
  Manhattan), where a synchronizer's stages usually sit side by side. It
  keeps 906.3 ps to resolve at SS, and the released revisions' least is
  712.5 ps, on thread enable 5, whose stages the placer set 133 um apart
  (Nosing-EXU Integration Notes, section 12).
* The testbench's sweep of CORE_CTRL landings around an early pick
  (section 14.4) shifts each sweep by whole core cycles, so the phases of
  hclk that it meets depend on the 1.176 ns period. At 1.111 ns it never
  lands a clearing write in the commit cycle. The released revisions keep
  that testbench, which is locked, and the grade's patch schedules the
  sweep from the two periods instead (section 15.7).
* The ECO script leaves unused spares out of the base netlist; a spare that
  a fix has wired in stays, but a fix on top of the metal-only revision has
  not been tried.

13.5 ECO testbench
------------------

The ECO's testbench is part of its patch and adds the cases of Table 36 to
the hazards run of Table 33, in both groups, so the bench keeps 12 runs. The
workload run's bound on load-to-address is 2 in the ECO revision and 3 in the
base, and every other run of Table 33 passes unchanged on the ECO RTL. Each
case checks the address of every dependent against its own load's data and
the cycle of its request. The ECO's sign-off repeats every check of section
13.3 on its own layout, and the abstract of the ECO revision passes the same
abstract check as the base (section 10.7).

====================  ==========================================================================
Case                  Expected outcome
====================  ==========================================================================
single return         a load returns into an empty buffer and its dependent store, or load, is
                      picked in the cycle of the transfer, so load-to-address takes two cycles
back to back          loads A and B of two threads return in consecutive cycles, each with a
                      dependent store, and each store's address is formed from its own load's
                      data in two cycles
queued return         load A returns while an older load still waits at the buffer head for its
                      write slot, so the dependent of A is woken by the base rule (three cycles
                      or more) and gets A's data
held return           the LSU holds a return on the port while lsu<g>_load_ready is low, and
                      no dependent is woken before the cycle that captures it
stray return          a return whose tag names a register that a multiply of the same thread
                      still holds, and no load, wakes nothing: the waiting store's address is
                      formed from the product, and ERR_LOAD_TAG<g> is raised; in every thread,
                      with the stray 2, 3 and 4 cycles after the multiply
arrival in the fire   the early op is its thread's only buffered op and the front end delivers
cycle                 the thread's next op in the cycle of the transfer; the next op runs with
                      its right result, completes no earlier than it could after the commit,
                      and no op or credit is lost (Nosing-EXU Design Review, EC-1)
request accepted in   the LSU accepts a request of another thread of the group in the cycle of
the fire cycle        the transfer; afterwards the group still sends four requests back to back
                      and a fifth only after a credit returns (EC-1)
early store to        the early store completes in the cycle of its request with the right
completion            address and data, and a later store of its thread follows it (EC-2)
data of an early      an op of the thread writes the early store's data register one cycle
store                 before the transfer, in it, or one or two cycles after it, and the store
                      takes the new value from the register file, from the write port in its
                      fire or R cycle, or from the ALU, in every thread
reader of an early    an op of the thread that reads the early load's destination, arriving
load                  before the transfer, in it, in the commit cycle or after, stores the
                      early load's data and not the older value (EC-2)
last credit and       an early load takes the group's last request credit and outstanding-load
entry                 entry while another thread has a ready load; both loads complete with
                      their own data, no return is dropped, and the other load is requested
                      only after a credit returns (EC-3)
====================  ==========================================================================

The first five cases pass on the ECO RTL and on the base RTL with the base's
bound, and the last six run in the ECO revision only. Each of their checks
was seen to fail once, on a copy of the bench that expects the other
revision's timing or a wrong address or value, or on a copy of the ECO RTL
with a fault put in (a lost front-end arrival, a lost credit, no scoreboard
bit for an early load, only the thread held in the commit cycle, the early
pick turned off, the early store's select of the write port's last write
dropped). The stray return was added when the sign-off's mutation run left
the veto's test of an integer write alive, and that mutant now fails the
hazards run.

The data of an early store was added for mutant 19 of eco-signoff-5 and of
release 1.1, which drops that select for thread 3 of group 1. The early
store's data register is read from the macro at the end of the fire cycle,
at the same edge at which the write port writes it, and the macro returns
the old word, so the store must take the write port's last write
(wdata_last). An ALU op of the thread picked LAT_ALU cycles before the fire
cycle writes the register then, with nothing pending and no veto, and no
other case did so. Sign-off's mutation run on the ECO sources with this
case catches the mutant in the hazards run.

=======================
14 Metal-only revision
=======================

14.1 Function
-------------

The metal-only revision adds one register bit, EARLY_DIS, which turns the
ECO's early pick off, so that software can fall back to the base's
load-to-address time if the bypass is ever in doubt. The revision is built
from the routed ECO revision with spare cells of the base, by a change of
wires and vias alone. Its RTL and testbench change is a second patch,
eco/nosing_exu_metal.patch, which is applied to the ECO revision's patched
copy of the sources. Everything that this section does not name is the ECO
revision's.

Table 37 gives the function. The register, its crossing and its timing at the
ports are specified in the Nosing-EXU Interface, sections 5.8 and 6.1.

==============  ==============================================================================
Item            Definition
==============  ==============================================================================
Register        CORE_CTRL at byte 0x014, RW, reset to 0x0000_0000 by hresetn and kept
                through core_rst_n
Field           [0] EARLY_DIS. Other bits read 0 and ignore writes
Effect          while the pick sees EARLY_DIS set, no early pick fires in either group,
                loads wake their dependents as in the base, and load-to-address takes
                three cycles. An early op that fired before the bit arrived commits in the
                next cycle as usual
Crossing        one two-flop synchronizer into core_clk, quasi-static, as the thread enables
Latency         at most 2 hclk plus 4 core_clk cycles after the write's data phase
Figures         the workload run prints FIGURE load_to_address_cycles (2, EARLY_DIS clear)
                and FIGURE load_to_address_disabled_cycles (3, EARLY_DIS set)
==============  ==============================================================================

The bit is written at the end of the data phase and reaches the pick two or
three core_clk edges later (Nosing-EXU Interface, section 5.8), well within
the latency of Table 37.

14.2 Logic
----------

Table 38 gives the added logic. CORE_CTRL is written as the block's other
registers are, from a write decode registered in the address phase and the
data of the data phase, and is read at its next value, so a read right after
a write returns the written bit. A decode taken straight from the address
phase would take the data of the transfer before it (Nosing-EXU Design
Review, MR-3).

=========================  =========  ==========================================================
Item                       Clock      Function
=========================  =========  ==========================================================
write_core_control         hclk       write decode of word 0x014 with hsize 2, registered in the
                                      address phase, cleared by hresetn
stored_early_disable       hclk       EARLY_DIS, loaded from hwdata[0] in the data phase,
                                      cleared by hresetn
u_early_disable_sync       core_clk   two-flop synchronizer (first stage
                                      u_ahb_regs.u_early_disable_sync.stage1), set by the
                                      core's synchronized reset
early_closed               core_clk   one kept gate a group, not early_allow_q or EARLY_DIS,
                                      which the eligibility reads in place of early_allow_q
read_data_next             hclk       kept read data of the other registers, to which
                                      CORE_CTRL adds one term ahead of hrdata[0]
=========================  =========  ==========================================================

The bit enters the pick only at the output of each group's early_allow_q.
The D input of that flop is the LSU port's view of the load-return buffer's
room a cycle ahead, which lies on the load-return port's path, and it stays
as the ECO revision has it. The gate's other input comes from a register and
joins the eligibility beside the base pick's candidate, which arrives far
later, so the gate costs no critical path. early_closed is a kept net, so
synthesis leaves the gate as a point, and the patch takes it for the output
of early_allow_q in the ECO revision (section 14.5). A gate after the whole
eligibility cost 133.5 ps at SS in a first layout, because the base pick's
candidate then passed two spare gates. In the same way the read data of the
other registers is a kept net, and CORE_CTRL joins it in one term ahead of
hrdata[0], so the patch does not rebuild the read select. The commit register is not gated, so an early op that fired in
the cycle before the bit arrives still commits. The assertion
early_off_no_fire checks in every testbench run that no early op fires and
no R-stage gate opens for one while the pick sees the bit set. The change
adds four flops: the decode, the bit and the two synchronizer stages.

14.3 Resets
-----------

Table 39 gives what each reset does to CORE_CTRL and the early pick when it
is asserted alone.

==========  ===================================================================================
Reset       Effect
==========  ===================================================================================
hresetn     CORE_CTRL returns to 0, and a write offered during the reset is ignored. The
            core keeps running, and its early pick runs again within the latency of
            Table 37, so software writes CORE_CTRL again after an hresetn, as it does
            THREAD_EN
core_rst_n  CORE_CTRL keeps its value, and AHB transfers work as usual. The synchronizer
            is set in the reset, so the pick sees EARLY_DIS set until the stored bit has
            crossed, after edge 3 of the Nosing-EXU Interface, section 8, before any op
            can arrive. A set bit therefore holds across the reset
==========  ===================================================================================

14.4 Testbench
--------------

The revision's testbench is part of its patch and adds the cases of Table 40
to existing runs of Table 33, so the bench keeps 12 runs. Every other check
of the ECO's testbench stands, and CORE_CTRL is read back against the bench's
own record of it at the end of every run.

=================================  ============  ======================================================================
Case                               Run           Expected outcome
=================================  ============  ======================================================================
EARLY_DIS set and cleared          hazards       a single return under a waiting store, or load, in each group gives
                                                 three cycles from load data to address with the bit set and two once
                                                 it is cleared
Figures                            workload      load_to_address_cycles 2 with the bit clear and
                                                 load_to_address_disabled_cycles 3 with it set
Write around an early pick         hazards       the write is posted 3 to 9 cycles before the fire cycle, setting and
                                                 clearing the bit in turn, in three sweeps a core cycle apart, in both
                                                 groups. The store is taken once with the address from its load, and
                                                 load-to-address is that of the old value where the second core_clk
                                                 edge after the data phase opens a cycle after the fire cycle, and
                                                 that of the new value where the third opens the fire cycle or an
                                                 earlier one. The sweeps must bring the new value into the fire cycle
                                                 and into the commit cycle, both ways, in each group
Back-to-back writes (MR-3)         enables       at each of the eight enable changes under load, THREAD_EN and
                                                 CORE_CTRL are written back to back with different values of bit 0,
                                                 in alternating order, then the second register is read at once and
                                                 the first after it, and both return their written values
hresetn alone                      reset_ahb     the bit is set and load-to-address is three before the reset; a write
                                                 of 1 offered during the reset is ignored, CORE_CTRL reads 0 in the
                                                 second cycle after it (the first takes ERR_IRQ_EN), and the early pick
                                                 is back afterwards (two cycles)
core_rst_n alone                   reset_core    the bit is set before the reset in traffic, reads 1 in the reset and
                                                 in the second hclk cycle after it (the first takes THREAD_EN), and
                                                 load-to-address is three afterwards and two once the bit is cleared
Byte write                         errors        a write of CORE_CTRL with hsize 0 is ignored
=================================  ============  ======================================================================

All 12 runs pass on the revision's RTL in the bench check of its sign-off
configuration and in the four-state simulator, with both figures as Table 37
gives them. Each check was seen to fail once, on a copy of the revision's
RTL with a fault put in: no gate on early_allow_q, no synchronizer, a write
decode taken in the address phase, a read of the stored bit in place of the
next one, a bit that hresetn leaves or that the core's reset clears, a write
taken whatever hsize says, and a disable that also cancels the commit of an
early op, which sends the op's request twice. With the gate removed, the
assertion early_off_no_fire stops the hazards, workload and both reset runs.

14.5 Flow
---------

``make metal`` builds the revision from the routed ECO revision in
build/metal, and no cell is added, moved, resized or removed.

* The patched copy is synthesized, and ``scripts/eco_patch.py`` computes the
  patch against the ECO revision's final netlist as for the ECO (section
  12.3). The points file eco/metal_points.txt takes the output of each
  group's early_allow_q in the ECO revision for the kept net early_closed of
  the new netlist, so the patch moves that register's readers to the new
  gate and leaves the eligibility behind it as it is.
* The patch is mapped onto the spare kinds alone (INV, NAND2, NOR2, AOI22,
  OAI22, XOR2, BUF and the scan flop), any spare input tied to the island's
  ties, and the mapped gates are proved equal to the computed ones. The step
  fails if the patch would take more than half of the free spares of one
  kind.
* ``flow/metal.tcl`` binds each flop to the nearest free spare flop on a leaf
  of its own clock and each gate to the nearest free spare of its kind, at
  the centre of the pins it connects, worked out again after each choice. A
  net that a bound spare drives to sinks more than 80 um apart, or to six
  or more, passes a free spare buffer near each far group of sinks. The
  readers of each kept net move to the new net, a flop's scan input aside,
  and only the nets whose pins changed are routed again, by incremental
  global and detailed routing.
* ``scripts/compare_wiring.py`` compares the final DEF with the ECO
  revision's layer by layer and fails on a changed cell, a changed special
  net or any shape on M8, V8 or M9.
* The revision's synthesis is proved against the patched RTL, and its final
  netlist against that synthesis register by register, each bound spare
  flop under its register's name.

14.6 Result
-----------

The patch holds 20 gates and the four flops, and maps onto 37 spare gates
(11 inverters, 13 NAND2, 10 NOR2 and 3 AOI22). The binding added 4 spare
buffers on two long nets, so 45 of the 364 spares are in use. The decode and
the bit took the two flops of an hclk island beside the register block, and
the synchronizer two core_clk flops of the middle band, about 25 um apart.
92 nets were routed again and the router changed the wiring of 5 more, on M1
to M7 and V1 to V6, with M8, V8 and M9 unchanged (run record The metal-only
revision). Table 41 gives the sign-off of the revision's layout (metal-4) in
metal-signoff-1, beside that of the ECO revision.

=========================  ==================================  ==================================
Check                      ECO revision (eco-signoff-7)        Metal-only revision (metal-signoff-1)
=========================  ==================================  ==================================
Verdict                    SIGNOFF PASS                        SIGNOFF PASS
Setup, func, SS            +18.1 ps                            +18.1 ps
Hold, func, FF             +5.5 ps                             +5.5 ps
Frozen                     ports, pins, pin order, outline,    the same, and placement, the base
                           clock tree, M8 to M9 unchanged      layers and M8 to M9 unchanged
Cells added, moved,        1,728, 22, 275, 0                   0, 0, 0, 0
resized, removed
Load to address            2                                   2, and 3 with EARLY_DIS set
Clock crossings            282 bits                            283 bits
Coverage                   99.01% lines, 98.23% branches       99.01% lines, 98.23% branches
Mutants                    29 of 30, 20 of 20                  29 of 30, 20 of 20
Power at TT (estimate)     136.3 mW                            136.2 mW
Static IR drop (estimate)  2.76%                               2.76%
=========================  ==================================  ==================================

The ECO's port paths and the pick's paths keep their slack of the ECO
revision within 2 ps in the layout's own timing (``make metal-paths``), so
the gate on early_allow_q's output costs no critical path. Both proofs of
the revision pass, and its own checks (M7 reservation, abstract, frozen
macros and grid, wiring by layer, scan shift through every chain, four-state
reset run) pass on metal-4. No mutant of sign-off's draws falls in the new
logic. The faulted copies of section 14.4 cover it instead.

=======================
15 900 MHz speed grade
=======================

15.1 Grade
----------

The 900 MHz speed grade is a faster part of the released cluster for the top
bin of the processor. It has the function of the metal-only revision
(section 14), CORE_CTRL.EARLY_DIS included, and is implemented afresh at
900 MHz from synthesis to GDS, as a new tapeout of every layer. It is a
drop-in for the 850 MHz block, with the same outline, the same pins on the
same edges, layers and positions, the same reserved M7 tracks and the same
supply pins, so the core's floorplan takes either. The base, the ECO
revision and the metal-only revision stay as they are and keep building.

Table 42 gives what changes against the 850 MHz revisions.

===============================  ========================================  ================================================
Item                             850 MHz revisions                         900 MHz grade
===============================  ========================================  ================================================
Configuration                    signoff/nosing_exu.toml,                  signoff/nosing_exu_fast.toml
                                 nosing_exu_eco.toml and
                                 nosing_exu_metal.toml
Limits                           signoff/nosing_exu.limits.toml            signoff/nosing_exu_fast.limits.toml
Build folder, targets            build/flow, build/eco (``make eco``),     build/fast (``make fast``, ``make fast-views``)
                                 build/metal (``make metal``)
Source                           rtl/, and the patches of eco/ on a copy   the metal-only revision's patched copy with
                                                                           eco/nosing_exu_fast.patch (section 15.2)
core_clk                         1.176 ns (850 MHz)                        1.111 ns (900 MHz), with 35 ps setup and 8 ps
                                                                           hold uncertainty and 5% OCV, setup at SS and
                                                                           hold at SS and FF as before
hclk, scan shift                 2.5 ns, 10 ns                             unchanged
Port budgets on core_clk         470 ps fe in, 590 ps redirect,            444 ps, 558 ps and 501 ps
                                 completion and credit out, 530 ps LSU
                                 in and out
AHB-Lite and status              half the hclk period                      unchanged
Outline, pins, M7, supply pins   as released                               the same, with the base's signal pins copied
                                                                           into the grade's floorplan
Macros, grid, spares             as released                               macro positions and channels may move where
                                                                           the paths call for it, and the spare grid,
                                                                           which follows the macro rows, moves with them.
                                                                           The grid may be strengthened within the same
                                                                           supply pins
Testbench and figures            as released                               the locked testbench with the landing sweep
                                                                           scheduled from the clock periods (section 15.7),
                                                                           every limit of Table 7, and load to address 2
                                                                           with EARLY_DIS clear and 3 with it set
===============================  ========================================  ================================================

The front end and the LSU are binned with the cluster, so the port budgets
on core_clk keep their fractions of the period. 444, 558 and 501 ps are
470, 590 and 530 ps scaled by 1.111/1.176, each within 1 ps.

15.2 Source and constraints
---------------------------

The grade's patch, eco/nosing_exu_fast.patch, is applied to a copy of the
metal-only revision's patched sources. It first removes every keep and
dont_touch attribute that the two released patches add, and changes no
logic. In the testbench it changes only the schedule of the hazards run's
sweep of CORE_CTRL landings (section 15.7). Those attributes held the ECO's structure so that a patch could be
computed against a frozen netlist. Kept in a fresh synthesis, they would
hold the ECO's structure again, with the commit term after each whole base
select, which cost the pick paths about 100 ps (section 13.4). No patch is
computed against the grade. The keep attributes of the base RTL, which
hold the late wake-up select last (section 4), stay. The grade's RTL is
proved equivalent to the metal-only revision's RTL
(``make fast-rtl-equivalence``). An RTL change that moves a register falls
outside that proof, and the lockstep simulation below covers every change.

Table 43 lists the attributes that the grade's patch removes. The
dont_touch nets of the ECO patch are the readiness and early eligibility of
each thread and the base's selects that the early terms join in their last
gate, and its kept nets the base pick's shared-unit wants and completion
slots. The metal-only patch keeps the gate on early_allow_q's output and the
read data of the other registers, ahead of CORE_CTRL's term.

==========  ==========  ============  ===============================================================
Patch       Attribute   Module        Nets
==========  ==========  ============  ===============================================================
ECO         dont_touch  exu_pick      ready_base, early_ready, early_eligible, early_thread,
                                      base_cand, base_raddr_b, base_ren_b, base_sel1, base_sel2,
                                      base_issue
ECO         keep        exu_pick      base_wants, base_slot
metal-only  keep        exu_pick      early_closed
metal-only  keep        exu_ahb_regs  read_data_next
==========  ==========  ============  ===============================================================

Synthesis and the floorplan of the grade keep no ECO points and no border
around the pick. The point lists are set per build (flow/points/synthesis.txt
and flow/points/floorplan.txt), so the 850 MHz revisions keep theirs.

Any RTL change beyond the attribute removal goes into the grade's patch,
names the report that called for it, and keeps every port's cycle
behaviour. It must pass the locked testbench and a lockstep simulation
against the metal-only revision's RTL (``scripts/lockstep_sim.py``,
``make fast-lockstep``), which compares every output in every cycle over
the random, hazards, mau, reset_core and reset_ahb runs. The testbench
accepts either order wherever the order is free, so it would pass a change
that moved a load's slot claim by one cycle, and the lockstep simulation
would not. The lockstep simulation must be seen to fail once on a copy
with a fault put in. No path is made a multicycle or false path for the
grade.

The grade's constraints are constraints/fast/func.sdc, shift.sdc and
common.sdc. Table 44 gives how they differ from the released constraints.
Everything else is the same, hclk, scan shift, uncertainty, OCV, the
macros' derate, port drive and load and every exception included.

===============================  =====================================  =====================================
Item                             Released                               900 MHz grade
===============================  =====================================  =====================================
core_clk period                  1,176 ps                               1,111 ps
core_clk input budgets           470 ps fe and core scan inputs,        444 ps and 501 ps
                                 530 ps LSU
core_clk output budgets          590 ps credit, redirect, completion    558 ps and 501 ps
                                 and core scan outputs, 530 ps LSU
Crossing and core_rst_n bounds   1,105 ps, one variable (sync_bound)    1,040 ps, one variable (sync_bound)
===============================  =====================================  =====================================

Both sets of constraints derive the crossing and core_rst_n bounds by the
rule of section 8, the core_clk period less 56 ps of first-stage setup and
a margin of 15 ps, so the grade's 1,111 ps period gives 1,040 ps and the
synchronizers keep the interface's latency. The hclk scan ports of chain
11 keep 470 ps in and 590 ps out in func mode, as hclk is unchanged.

15.3 Budgets at 1.111 ns
------------------------

At 1.111 ns a path from a register to a register has 65 ps less than at
1.176 ns. A gate of 55 ps with its 5% OCV takes about 58 ps, so the period
holds about 16 such stages against the 17 of section 11. Clock to Q, a
flop's setup, the 35 ps of uncertainty, the macro's read (218 ps, 240 ps
with its 10% derate) and its 50 ps setup do not change with the period, so
a path inside the block loses the whole 65 ps. At SS a path must reach its
capture flop by about 1,025 ps, which is the 1,111 ps period less the 35 ps
of uncertainty and the 51 ps of OCV and setup that section 12.2 counts at
1.176 ns (1,090 ps).

A port path loses less, because its budget outside the block falls with the
period. The window of a port is the period less its budget, the time from
the clock edge to the capture of an input, or from the launch of an output
to the point at which it must be valid, before uncertainty, setup and OCV.
Table 45 gives the windows of each group of ports.

=======  ========  ========  ========  ========  ====  ===============================================
Dir      Budget    Window    Budget    Window    Loss  Ports
         1.176 ns  1.176 ns  1.111 ns  1.111 ns
=======  ========  ========  ========  ========  ====  ===============================================
in       470       706       444       667       39    fe<g>_valid, fe<g>_thread, fe<g>_op,
                                                       scan_in[10:0]
out      590       586       558       553       33    fe<g>_credit, redirect<g>_*, complete<g>_*,
                                                       scan_out[10:0]
in       530       646       501       610       36    lsu<g>_req_ready, lsu<g>_load_valid,
                                                       lsu<g>_load_tag, lsu<g>_load_data
out      530       646       501       610       36    lsu<g>_req_*, lsu<g>_load_ready
in, out  1,250     1,250     1,250     1,250     0     AHB-Lite and status (hclk)
=======  ========  ========  ========  ========  ====  ===============================================

A load-return path has 524 ps inside the block from its 501 ps arrival to
the 1,025 ps required time, against 560 ps at 1.176 ns (section 12.2).

Table 46 derives the budgets of sections 11.1 and 11.2 again at 1.111 ns.
An estimate includes uncertainty, setup and OCV, and its margin is the
period less the estimate, as in Table 25. The estimates of the port paths
start from the port's arrival, so they fall by the 29 or 26 ps by which the
budget falls. The ECO's R fields are an arrival against the required time
of a flop (1,090 ps and 1,025 ps).

============================================================  ========  ========  ========  ========
Path                                                          Estimate  Margin    Estimate  Margin
                                                              1.176 ns  1.176 ns  1.111 ns  1.111 ns
============================================================  ========  ========  ========  ========
Pick loop of Table 24, with the macro's setup                 1,053     123       1,053     58
ALU bypass loop                                               850       326       850       261
Multiplier M1, 27 columns compressed to three rows            900       276       900       211
Macro read, 240 ps with its derate, wire and bank-select mux  500       676       500       611
lsu<g>_req_ready to the queue head and the credit flag        800       376       771       340
fe<g>_op through the scoreboard lookup                        700       476       674       437
ECO R fields from the load tag, to a flop                     900       190       871       154
============================================================  ========  ========  ========  ========

The pick loop keeps 58 ps at the estimate, about one gate with its OCV.
The FP adder's near path has no estimate in section 11 and sets the worst
path of the released base (below).

A clock-gate enable is timed at placement like a register input, with ideal
clocks. After the tree, the gate's clock pin leads its registers by about
145 ps (run record Clock tree and macro clock pins), so an enable launched
by a register must arrive by the period less 35 ps of uncertainty, that
lead, the gate's setup and OCV. That leaves 996 ps at 1.176 ns and 931 ps
at 1.111 ns before the gate's setup and OCV. Placement does not see the
lead, which is one reason that section 15.5 asks for margin at placement.

Hold does not depend on the period. The terms of Table 26 stand, and a
write-side macro pin keeps about 11 ps at FF by that estimate. Faster cells
that closure puts on setup paths also shorten the short paths through
them, which the hold repair at SS and FF with its 5 ps margin (section
11.3) covers as before.

Table 47 gives the expected starting point of the grade, the released slack
at 1.176 ns less 65 ps for a path inside the block, or less the window's
loss of Table 45 for a port path. These are arithmetic on released
figures, not a timing run of the grade. The layout-timing figures of
metal-4 come from ``make metal-paths`` (run record The metal-only
revision), the worst path of route-11 from its layout timing (run record
Spare cells in the base), and the placed figures from the placement of
section 11.

=========================================  ======================  ========  ===================
Path                                       Run                     1.176 ns  1.111 ns (expected)
=========================================  ======================  ========  ===================
Whole block, sign-off                      signoff-9 (base)        +35.4     -29.6
Whole block, sign-off                      metal-signoff-1         +18.1     -46.9
FP adder's near path, worst of the base    route-11                +29.1     -35.9
through pick_cand, group 0                 metal-4                 +48.1     -16.9
through pick_cand, group 1                 metal-4                 +6.2      -58.8
through pick_issue, group 0                metal-4                 +7.9      -57.1
through pick_issue, group 1                metal-4                 +14.3     -50.7
from lsu0_load_valid                       metal-4                 +28.5     -7.5
from lsu0_load_tag                         metal-4                 +26.0     -10.0
from lsu1_load_valid                       metal-4                 +63.9     +27.9
from lsu1_load_tag                         metal-4                 +31.1     -4.9
ALU bypass loop                            placement, section 11   +76.3     +11.3
Multiplier M1                              placement, section 11   +109.0    +44.0
Multiplier M2                              placement, section 11   +534.5    +469.5
Macro read                                 placement, section 11   +627.6    +562.6
lsu<g>_req_ready                           placement, section 11   +67.8     +31.8
fe<g>_op                                   placement, section 11   +55.8     +16.8
Hold at FF                                 metal-signoff-1         +5.5      +5.5
=========================================  ======================  ========  ===================

The pick paths of the metal-only layout start about 59 ps short, the
load-return port paths up to 10 ps and the base's worst path about 36 ps.
The base's own pick paths kept +100.6 ps or more in route-10 (Table 31),
which would be +35.6 ps at 1.111 ns, and the ECO's structure cost them
about 100 ps. Removing that structure (section 15.2) is therefore the first
step of closure.

15.4 Power and IR drop
----------------------

Dynamic power in the cells and the macros' Liberty power rise with the
clock, while the 2 mW per macro of the limits is a fixed figure. Table 48
scales the parts of Table 22 (signoff-2, 135.7 mW at TT) by 900/850.

=====================================  ============  =======  ============
Part                                   signoff-2 mW  Scaling  900 MHz mW
=====================================  ============  =======  ============
Clock tree                             3.7           900/850  3.9
Registers                              6.4           900/850  6.8
Combinational logic                    4.8           900/850  5.1
Macros, own Liberty view               84.8          900/850  89.8
Macros, 2 mW each from the limits      36.0          fixed    36.0
Total                                  135.7                  141.6
=====================================  ============  =======  ============

The grade therefore draws about 142 mW against 136 mW at 850 MHz, and each
rail carries about 202 mA at 0.7 V against 194 mA. The metal-only
revision, whose function the grade has, drew 136.2 mW in metal-signoff-1,
and scaled the same way it gives 142.1 mW. Table 22 does not separate
leakage, so every part is scaled whole, which overstates the rise of its
small leakage share. The leakage of the SLVT cells that closure adds is
not counted. The figures rest on the macros' typical-only view and are
estimates, and the grade's sign-off replaces them with its own.

The static drop scales with the current on the same grid, by 141.6/135.7.
Table 49 gives the expected drop of each rail against the base's drop of
Table 23.

====  ==========================  ===================  =============
Rail  850 MHz base (signoff-2)    900 MHz (expected)   Limit
====  ==========================  ===================  =============
VDD   2.72% (19.1 mV)             2.84% (19.9 mV)      3% (21 mV)
VSS   2.76% (19.3 mV)             2.88% (20.1 mV)      3% (21 mV)
====  ==========================  ===================  =============

The grade is therefore expected near 2.9%. If its drop exceeds 3%, the M5
and M6 straps are strengthened within the same M9 supply pins. The top
level's share of the limit falls with the block's drop, and the Nosing-EXU
Integration Notes give the top the grade's current and drop.

15.5 Closure plan
-----------------

The grade is judged at placement at SS, with scan, clock gates, OCV and
uncertainty in. The failing paths are read by group (pick, operand
selects, FP adder, multiplier, port paths, macro reads and clock-gate
enables), and the levers are taken in this order:

* Removing the ECO's attributes, points and pick border (section 15.2).
* Placement of the pick and the operand selects, and of the early fire's
  compare beside the south-centre load-return pins. A placement region for
  the pick registers was tried once on the first netlist, and it cost the
  load-return inputs 35 ps and raised global-route overflow from 68 to
  1,469 edges (section 11.1).
* SLVT cells on failing paths, within the limit of 32% of cells. The
  placement of route-10 had 4.93% (Table 34).
* Repair margins at placement and after routing, as the ECO's flow uses
  them (section 12.3).
* Last, RTL changes in the grade's patch under the rules of section 15.2.
  An example is the eligibility computed for both values of the base pick's
  empty flag and selected last, as the late wake-up select is (section 4).

This block has lost about 20 to 30 ps from placement to routing (the ECO's
operand-A select lost 21 ps, section 12.5), and a clock-gate enable sees
its gate's earlier clock only after the tree (section 15.3). The grade is
therefore routed when its placement keeps about that much slack. After a
third attempt the best placement is routed regardless, so that the views
exist. A miss stands in the pending list with its figure, and the
testbench, the limits and the released revisions are never changed to
remove it.

The floorplan check takes a band top of its own for the grade, 55.2%
before the spares' 0.21 points, against 54.5% for the released revisions.
The metal-only RTL adds about 32 um2 (0.14% of the core) to the base, and
setup repair at placement at 1.111 ns adds buffers and upsized cells on the
same outline, which the check allows up to 0.5 points more. The released
band stays as it is for the three revisions.

The grade's sign-off runs alone or after the released revisions', because
the machine ran out of memory with three sign-off runs at once (run record
Release 1.2).

15.6 Result
-----------

One attempt closed the grade's timing (run record The 900 MHz speed
grade). With the released place stage its placement missed by 52.5 ps,
from the load-return tag ports into the pick's load registers
(fast-place-1). Setup repair at placement to a 30 ps margin, the first
lever above, gave +51.2 ps placed (fast-place-2) and +28.0 ps routed in the
layout's own timing (fast-1). No placement constraint for timing, further
SLVT cells, RTL change or ECO stage was needed, and the macro rows and the
spare grid stay as released.

fast-1 passed every check of its layout, but the testbench's hazards run
failed its own sweep check at 1.111 ns, which section 15.7 explains and
mends. The synchronizers' stages were then placed side by side (section
15.8), and the grade was laid out again as fast-3. Table 50 gives the
whole sign-off run fast-signoff-3 on fast-3, which passed every check with
the testbench at 1.111 ns.

=====================================  ==================================
Figure                                 fast-signoff-3
=====================================  ==================================
Setup at SS, func and shift            +42.0 ps, +807.8 ps
Hold at FF and at SS                   +6.1 ps, +20.5 ps
Power, workload at TT                  141.6 mW
Static IR drop                         2.86% (20.0 mV)
Cells, synthesized and routed          47,187 and 57,185
Utilization, placed and routed         54.57% and 56.20%
Coverage of lines and branches         99.01% and 98.23%
Mutants caught                         29 of 30 and 20 of 20
Load to address, EARLY_DIS clear, set  2 and 3 cycles
Least time to resolve, synchronizers   896.7 ps (sync-2)
=====================================  ==================================

The bench passed every run and the gate-level simulation every run on
both netlists. The mutant that survives is the one in the MAU's accumulator
index that section 13.1 argues for the base. Power and IR drop rest on the
macros' typical-only view and are estimates.

15.7 Landing sweep
------------------

The hazards run writes CORE_CTRL around an early pick of each group and
must land the new value of EARLY_DIS in the fire cycle and in the commit
cycle, set and cleared, at least once each (section 14.4). The released
testbench posts each write a fixed number of core cycles before the fire
cycle and moves each of its three sweeps one core cycle later. Where the
write lands then depends on how the hclk edges fall against the core
cycles, and at 1.111 ns, where nine core cycles take almost exactly four
hclk cycles, the clearing writes of group 0 never reach the commit cycle,
on the metal-only RTL as on the grade's.

The grade's patch therefore changes the schedule of that sweep, in the
grade's copy of the testbench only. Every case keeps its value and its
post cycle, 3 to 9 cycles before the fire cycle. A write posted with no
transfer ahead of it ends its data phase two hclk cycles after the master
takes it up, so each sweep chooses the core cycle, counted from the post
cycle, in which that edge must fall. From the measured periods of both
clocks the bench computes the cycles that any phase of the two clocks can
reach, with 0.1 ns kept clear of every core edge, and runs one sweep for
each, three at least. For each case it then takes the first fire cycle for
which an hclk edge falls in the chosen cycle, and posts the write within
its post cycle in the hclk period that makes that edge the end of the data
phase. The new value then acts from a known cycle, and across the seven
leads of one sweep it reaches seven consecutive cycles around the fire
cycle, the fire and the commit cycle among them. Every other check and run
of the testbench is unchanged, and the sweep's final check keeps its words
and its bar of one landing of each kind.

Table 51 gives the hazards run alone on the grade's RTL at five core
periods with hclk at 2.5 ns (``make fast-landing``, run fast-landing-1).
Each count is the same in both groups.

==========  ======  =================  ==============  ================
Period      Sweeps  Data phase ends    Fire cycle      Commit cycle
ns                  after the post     set, cleared    set, cleared
==========  ======  =================  ==============  ================
1.000       3       5 to 7 cycles      3, 3            3, 3
1.060       3       5 to 6 cycles      3, 3            3, 3
1.111       3       5 to 6 cycles      3, 3            3, 3
1.176       3       5 to 6 cycles      3, 3            3, 3
1.250       3       4 to 5 cycles      3, 3            3, 3
==========  ======  =================  ==============  ================

A copy of the grade's RTL whose group 0 drops the base pick's candidate in
the cycle in which the synchronized EARLY_DIS falls shows what the new
schedule adds (``make fast-landing-fault``). Only a clearing write that
lands in the commit cycle of a case meets it, where the dependent store is
picked by the base wake-up. Under the released schedule at 1.111 ns the
hazards run fails the sweep's own check alone, as it does on the
unfaulted RTL, and the fault goes unseen. Under the grade's schedule the
run fails on a store requested with the wrong address.

15.8 Synchronizers
------------------

The placer pulls a synchronizer's second stage toward its loads, and in the
first routed grade (fast-1) the stages of thread enable 5 stood 129 um
apart and those of the core reset 101 um apart. The grade's stage settings
therefore hold each pair side by side (flow/sync_pairs.tcl). After the
first global placement and the spare islands, each first stage is moved
onto its second stage, the design is legalized, and both cells are fixed,
so that the timing-driven placement, the tree and repair leave them in
place. The pairs are joined before the scan chains are stitched. Joined
after the timing-driven placement instead (fast-2), each first stage kept
the scan successor of its old place, and the long scan wire on its output
took repair buffers that also lay on the path to the second stage, which
cut error acknowledge 1 to 553.1 ps. The flow stops if a pair ends more
than 4 um apart.

In fast-3 every pair stands within 0.54 um, and the least time to resolve
is 896.7 ps on the core reset, against 712.5 ps in the metal-only
revision at the longer period (Nosing-EXU Integration Notes, section 12).
The first stage's wider distance to its source is a crossing path, which
the constraints bound to 1,040 ps.

15.9 Open items
---------------

The grade is signed off in fast-signoff-3. The following is weak or was
not exercised:

* The macro rows and the spare grid stand as released, so the grid's move
  with the macros, which the floorplan allows, has not been exercised.
* Hold at FF keeps +6.1 ps, and the flow's timing, with both corners in one
  session, read +4.8 ps.
* The testbench's sweep meets the fire and commit cycles by a schedule that
  assumes a write with no transfer ahead of it and no wait state. A change
  of the AHB-Lite master's timing in the testbench would need the schedule
  to follow.
* The first stages of the synchronizers moved to their second stages, so
  the crossing wires into them grew. They stay within the 1,040 ps bound,
  which sign-off times.


=======================
16 Low-power revision
=======================

16.1 Revision
-------------

The low-power revision is the 850 MHz cluster for the core's power budget.
It has the function of the metal-only revision (section 14), CORE_CTRL
included, and puts a clock gate in front of every macro clock pin. In the
metal-only revision the 36 rclk and wclk pins run from core_clk without a
gate, and the macro's Liberty view charges 1.345 pJ on every edge of each,
whatever ren_in and wen_in are. Those pins drew 82.3 mW of the 136.2 mW that
metal-signoff-1 read at TT on the workload run. With gated pins the block
was expected near 70 mW, of which the registered read enables of section
16.2 were to add 4 to 7 mW over exact ones. The revision is laid out
afresh from synthesis to GDS as a new tapeout of every layer, and it is a
drop-in for the 850 MHz block. The base, the ECO revision, the metal-only
revision and the 900 MHz grade stay as they are and keep building byte for
byte.

Table 52 gives what changes against the metal-only revision.

===============================  ========================================  ================================================
Item                             Metal-only revision                       Low-power revision
===============================  ========================================  ================================================
Configuration                    signoff/nosing_exu_metal.toml             signoff/nosing_exu_lp.toml
Limits                           signoff/nosing_exu.limits.toml            signoff/nosing_exu_lp.limits.toml: the base's
                                                                           limits, both load-to-address goals and power
                                                                           at most 80 mW
Build folder, targets            build/metal (``make metal``)              build/lp (``make lp``, ``make lp-views``)
Source                           rtl/, and the patches of eco/ on a copy   the metal-only revision's patched copy with
                                                                           eco/nosing_exu_lp.patch (section 16.2)
Macro clocks                     36 pins on core_clk, each on its own      each pin behind its own gate, sized for the
                                 buffer at a set arrival                   pin and placed beside it; the buffer drives
                                                                           the gate's clock input (section 16.3)
Clocks, modes, port budgets      as released                               unchanged, with no exception added
Outline, pins, M7, supply pins   as released                               the same, with the base's signal pins copied
Macros, grid, spares             as released                               the same; synchronizer stages side by side as
                                                                           in the grade (section 15.8)
Testbench and figures            the locked testbench at 1.176 ns          unchanged
===============================  ========================================  ================================================

16.2 Gate enables
-----------------

The patch, eco/nosing_exu_lp.patch, first removes every keep and
dont_touch attribute that held the ECO's structure, as the grade's patch
does (section 15.2). The macro wrapper exu_rf_macro then takes a read and
a write clock enable and scan_en, and drives rclk and wclk through two
exu_clock_gate instances, u_rclk_gate and u_wclk_gate. The macro's own
ren_in and wen_in stay exact, so a gate that opens more often than its port
reads or writes costs power and never function. The gates take scan_en on
their test enable, as every other gate of the block does, so the macros
are clocked in scan shift as before and stay outside the chains.

Every gate enable is computed from registers, so that neither a port nor
the pick's arbitration reaches one, as the ECO's structure already holds
for the R-stage gate (section 12.2). A read enable from the pick's candidate would be checked
one gate and buffer delay ahead of ren_in, with the gate's setup of 71 to
79 ps in place of the macro's 50 ps, and the read-address paths keep
only about 20 ps in the ECO and metal-only revisions (Nosing-EXU Design
Review, LP-1). Table 53 gives each enable.

======================  ====================================================  =================================
Gates                   Enable                                                Against the port enable
======================  ====================================================  =================================
rclk, register files    any enabled thread of the bank's group and pair whose  superset of ren_in
(port a of copy a,      head op is valid and reads that file (integer or FP)
port b of copy b)       on that port (source 1 for copy a, source 2 for
                        copy b): thread_enable, head_valid and the head's
                        decoded source bits, all registers
wclk, register files    bank_wen, the write stage's register                   exact
rclk, scratchpad        the scratchpad's read enable: the MAU's busy register  exact
                        or a scratchpad read of either pipeline's E stage
wclk, scratchpad        the scratchpad's write enable: a thread write of the   exact
                        E stage while the MAU is idle, and for bank 1 the
                        MAU's step writes, which come from its state
                        registers and the multiplier's done register
======================  ====================================================  =================================

The read superset covers every read because the pick reads only head ops.
The base pick's candidate, the load wake-up's candidate and the early op
are each the head op of an enabled thread, so their reads fall inside the
superset. The early op is the case that a superset of ready threads would
miss. Its base register is pending, so it is never ready, and in the
workload's load-to-address step a store fires early and reads its data
through copy b of bank 0 (Design Review, LP-2). With no edge on rclk the
macro would hold its last read, and lsu0_req_data would carry that word.
The superset opens every bank of a group that holds a waiting op, so a
read clock runs more often than its macro reads, which section 16.5
measures.

16.3 Clock gates in the layout
------------------------------

An ICGx1 cannot drive a macro clock pin. The pin takes 25 fF, and the
cell's output slew into it and its wire is about 370 ps at SS, above the
pin's 320 ps limit (LP-1). The placement stage therefore sizes each of the
36 gates to ICGx4, whose output slew into 28 fF is about 105 ps, and
moves it beside its pin after the first global placement, just outside the
macro's 2 um halo on the pin's side (flow/macro_gates.tcl, enabled by
flow/lp_settings.tcl). Legalization sets it on a site, it is fixed, and
the flow stops if a gate ends more than 5 um from its pin. In lp-1 every
gate stands 2.7 to 3.6 um from its pin, centre to pin
(``build/lp/flow/reports/3_place_macro_gates.txt``).

The clock-tree step keeps its per-pin scheme (section 11.3). It takes each gate's clock input off
the clock net in place of the macro pin, and hangs it on its own buffer at
a tap of the register tree, so that the buffer drives the long wire and the
gate only the pin. Each pin's target stays the mean arrival of the
registers that launch into it, level for rclk and 40 ps ahead for wclk,
and the fitted buffer delay now holds the gate's own delay (about 100 ps,
against about 30 ps for the buffer alone). The gates, their buffers and
the nets between them are kept from later repair. Table 54 gives the macro
pins' arrivals against their launching registers at SS.

=======================  ====================  ====================  ==========
Layout, stage            rclk from its read    wclk from its write   Target
                         launch                launch
=======================  ====================  ====================  ==========
lp-1, clock tree         -13.3 to -1.3 ps      -53.6 to -37.9 ps     0, -40 ps
lp-1, routed             -17.3 to +0.8 ps      -58.0 to -34.3 ps     0, -40 ps
route-11 (base), routed  -23.9 to -4.9 ps      -51.4 to -39.0 ps     0, -40 ps
=======================  ====================  ====================  ==========

At the clock-tree step every pin lies within 11.7 ps of its target and 2.2
ps on the mean (``build/lp/flow/reports/4_cts_macro_clocks.txt``). At FF
the routed write clocks lead their launch by 20.8 to 32.1 ps, and the write
inputs needed no hold buffer.

No exception is added. The gate enables form a path group of their own in
``make lp-paths``: +374.2 ps placed and +187.9 ps routed in lp-1, against
+30.0 ps for the whole design routed.

16.4 Proofs and tests
---------------------

The revision changes clocks and no logic, and three proofs show it
(``make lp-rtl-equivalence``). The revision's synthesis is proved equal to
its RTL. A copy of that netlist without the 36 macro clock gates, each
macro pin on its gate's clock input, is then proved equal both to the
metal-only revision's RTL and to a copy of the revision's RTL whose wrapper
drops its two gates the same way. Together they show the revision's RTL,
with every new gate transparent, equal to the metal-only revision's RTL.
Without the copy step the gated netlist differs from the metal-only RTL at
exactly the 36 macro clock pins. ``make lp-rtl-equivalence-fails`` gives a
copy of the RTL in which u_irf_b0_b takes ren_in from its gate enable,
synthesizes it, and must see it refused. That copy passes the whole bench
and the lockstep, since its gate still covers every read, and only the
proof sees the change.

An assertion in the macro wrapper checks in every bench run that each gate
is enabled in every cycle in which its port enable is set, outside scan
shift. It is the one check that sees a missed read whose data no output
uses. Three faulted copies of the RTL (tests/cases/lp_gate_fault.py) show
what each check sees. Table 55 gives the result of the whole bench on each
(``make lp-gate-faults``) and of the lockstep simulation against the
metal-only revision, which compares every output in every cycle of the
random, hazards, MAU and both reset runs (``make lp-lockstep-fails``).

===================  ===============================  ===========================  ===========================
Faulted copy         Fault                            Bench, gate assertion        Lockstep
===================  ===============================  ===========================  ===========================
early_store_read     port-b read gates closed in an   fails 7 of 12 runs           mismatch in 3 of 6 runs,
                     early fire cycle (LP-2)                                       first on lsu0_req_data
unused_read          port-a read gates closed on a    fails 8 of 12 runs           not seen: 0 mismatches in
                     read whose candidate is not                                   6 runs, since no output
                     issued                                                        uses the data
write_miss           one write gate closed on some    fails 12 of 12 runs          mismatch in 6 of 6 runs
                     writes of u_irf_b0_b
===================  ===============================  ===========================  ===========================

The unfaulted revision passes every bench run with no gate assertion, and
the lockstep passes all six runs with no mismatch (``make lp-lockstep``).
The testbench is the locked one, unchanged, at 1.176 ns.

16.5 Power
----------

Table 56 gives the power by part at TT from sign-off's power check, on the
workload run and on the random run with seed 1, for the metal-only
revision and this one (``make lp-figures``). The macros' fixed share is
the 2 mW per macro that the limits add.

=====================  ===============  ==========  ===============  ==========
Part, mW               metal-signoff-1  lp-signoff  metal-power-     lp-power-
                       workload         -1 workload random1          random1
=====================  ===============  ==========  ===============  ==========
Clock tree             3.68             3.54        3.64             3.51
Registers              6.46             6.45        6.48             6.49
Logic                  5.21             4.91        5.70             5.39
Macros, own view       84.81            20.80       84.80            22.32
Macros, fixed share    36.00            36.00       36.00            36.00
Total                  136.16           71.70       136.62           73.71
=====================  ===============  ==========  ===============  ==========

The macro clock pins drop from 82.35 mW to 18.32 mW on the workload run.
At exact enables they would draw 10.77 mW, so the read supersets cost
7.55 mW. Every write clock and every scratchpad clock runs at its
enable's rate within 0.05%. Table 57 gives the clock rates of the workload
run in lp-signoff-1, as fractions of core_clk's cycles, with the enable
rates, which are the same in both revisions.

=================  ===========  ==========  ===========  ==========
Macros             rclk         ren_in      wclk         wen_in
=================  ===========  ==========  ===========  ==========
Integer, copy a    0.33 to 0.34 0.20 to 0.22 0.13        0.13
Integer, copy b    0.27 to 0.30 0.13 to 0.14 0.13        0.13
FP, copy a         0.40 to 0.43 0.15 to 0.16 0.08 to 0.09 0.08 to 0.09
FP, copy b         0.47 to 0.49 0.19 to 0.20 0.08 to 0.09 0.08 to 0.09
Scratchpad         0.08         0.08        0.01 to 0.02 0.01 to 0.02
=================  ===========  ==========  ===========  ==========

The FP read clocks cost most. An FP op waits at its thread's head for the
shared FP units, and its bank's read clocks run all that time, so the FP
read clocks run on 40 to 49% of cycles against 15 to 20% of reads. With
exact enables the block would draw about 64 mW. On the random run the
integer ops wait longer at their heads, the integer read clocks run on 51
to 65% of cycles against 14 to 23% of reads, and the supersets cost
10.27 mW of the 73.71 mW. The static drop falls with the current, from 2.76% to 1.38% on VDD
(section 16.6). The figures rest on the macros' typical-only view and the
2 mW per macro of the limits, so they are estimates.

16.6 Result
-----------

One layout, lp-1, closed the revision. Its placement kept +50.2 ps at SS,
with the gates beside their pins, and the routed layout +30.0 ps in the
flow's own timing. Table 58 gives the whole sign-off run lp-signoff-1 on
lp-1, which passed every check.

=====================================  ==================================
Figure                                 lp-signoff-1
=====================================  ==================================
Setup at SS, func and shift            +37.3 ps, +898.3 ps
Hold at FF and at SS                   +0.8 ps, +13.7 ps
Power, workload at TT                  71.70 mW (limit 80 mW)
Static IR drop                         1.38% (9.64 mV) on VDD, 1.31% on VSS
Cells, synthesized and routed          47,222 and 57,694
Utilization, placed and routed         54.53% and 56.25%
Coverage of lines and branches         99.02% and 98.24%
Mutants caught                         28 of 30 and 20 of 20
Load to address, EARLY_DIS clear, set  2 and 3 cycles
=====================================  ==================================

The electrical and clock checks passed at every pin, the 36 macro clock
pins included, with the worst slew 213.5 ps at SS against 320 ps. The
bench passed every run and the gate-level simulation every run on both
netlists. The project's own checks passed on lp-1: the floorplan and scan
targets within the base's band (54.53% against 54.71%), the M7
reservation, the abstract, the drop-in against the base's abstract and its
refusal case, the scan shift through every chain, the four-state reset
run and the synchronizer table, whose least time to resolve is 937.5 ps
(Nosing-EXU Integration Notes, section 12).

Of the two mutants that survive, one is the MAU accumulator index of
section 13.1. The other holds the test enable of u_frf_b2_a's read gate
at 1, so that the gate is always open. The macro's ren_in is exact, so no
output can differ, and only the power figure moves, by about 1.3 mW. The
testbench cannot see it, and it stays a survivor.

16.7 Open items
---------------

The revision is signed off in lp-signoff-1. The following is weak or was
not exercised:

* Hold at FF keeps +0.8 ps, on scan_in[3] into the first flop of chain 3,
  where the flow's own timing read +5.3 ps.
* The read supersets cost 7.55 mW, above the 4 to 7 mW expected.
  Narrower registered enables, such as one that waits for the op's unit,
  are not tried.
* The gate assertion checks each enable, not the gated clock. A gate that
  opens more often than its enable, such as the surviving mutant above,
  shows only in the power figure.
* The 900 MHz grade keeps its ungated macro clocks.
