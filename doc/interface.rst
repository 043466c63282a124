####################
Nosing-EXU Interface
####################

==========
1 Overview
==========

Nosing-EXU takes decoded ops for eight threads from the front end, executes
them, and returns a completion for every op it picks. Threads form two groups
of four. Group g (0 or 1) has its own decoded-op, redirect, completion,
load-store request and load-return ports, whose names carry the digit g and
are written below with <g> (fe<g>_valid stands for fe0_valid and fe1_valid). A
thread number on a port is the thread within its group, and the global thread
number is 4g plus that number. An AHB-Lite slave on hclk gives software the
thread enables, the error status and the event counters.

Every output leaves a register through buffers only, except hreadyout and hresp,
which are tied. Apart from the clocks, the resets and scan_en, every input ends
at a register in the cycle in which it is sampled. Three inputs take part in
decisions of the pick unit or the request queue on the way to that register,
lsu<g>_req_ready, lsu<g>_load_tag and fe<g>_op (sections 2.2 and 2.3). No input
reaches the pick loop or the bypass loop in the cycle it is sampled. A valid and
ready pair transfers in every cycle in which both are high.

===========
2 Ports
===========

An input budget is the delay outside the block, after the clock edge, before
the input arrives, and an output budget the delay outside the block after the
output. Budgets count from the mean clock arrival at the registers, every input
is driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF. In shift mode
every port has 5 ns in and out. The budgets below are those of the 850 MHz
revisions, and section 9 gives those of the 900 MHz grade.

2.1 Clocks, resets and scan
---------------------------

Table 1 lists these ports, all on the west edge except core_clk, which enters at
the centre of the north edge.

=============  =====  ===  ========  ================  ===================================================
Port           Width  Dir  Clock     Budget (func)     Meaning
=============  =====  ===  ========  ================  ===================================================
core_clk       1      in                               850 MHz core clock
core_rst_n     1      in   none                        core reset, active low, asynchronous
hclk           1      in                               400 MHz AHB-Lite clock, asynchronous to core_clk
hresetn        1      in   hclk      1.25 ns in        AHB-Lite reset, active low, deasserted on hclk
scan_en        1      in                               0 in func, 1 in shift
scan_in        12     in   chain's   470 ps in         one bit per scan chain
scan_out       12     out  chain's   590 ps out        one bit per scan chain
=============  =====  ===  ========  ================  ===================================================

Chain 11 is clocked by hclk and chains 0 to 10 by core_clk. Every scan flop
passes its complement to the next, so a chain with an odd number of flops
returns its input inverted after as many shift cycles as it has flops. The
length of each chain is given in the Nosing-EXU Specification, section 9.
While scan_en is high the functional state and the registered functional
outputs are undefined, and both resets must be applied before functional use.

2.2 Decoded ops, redirect and completion
----------------------------------------

Table 2 lists the ports of group g on the north edge, all on core_clk.

=======================  =====  ===  ===========  =======================================================
Port                     Width  Dir  Budget       Meaning
=======================  =====  ===  ===========  =======================================================
fe<g>_valid              1      in   470 ps in    an op is offered
fe<g>_thread             2      in   470 ps in    its thread within the group
fe<g>_op                 96     in   470 ps in    the op (section 3)
fe<g>_credit             4      out  590 ps out   one bit per thread, high for one cycle per credit
redirect<g>_valid        1      out  590 ps out   a mispredicted branch, one cycle
redirect<g>_thread       2      out  590 ps out   its thread
redirect<g>_pc           64     out  590 ps out   the PC to fetch from (the branch's imm)
complete<g>_valid        1      out  590 ps out   an op completes, one cycle
complete<g>_thread       2      out  590 ps out   its thread
complete<g>_tag          6      out  590 ps out   the op's tag field
complete<g>_status       1      out  590 ps out   0 executed, 1 illegal
=======================  =====  ===  ===========  =======================================================

fe<g>_op is predecoded on its way into the buffer entry, and the registers it
names are looked up in its thread's scoreboard into registers of the pick.

2.3 Load-store ports
--------------------

Table 3 lists the load-store ports of group g on the south edge, all on core_clk
with 530 ps in and out.

=======================  =====  ===  ===============================================================
Port                     Width  Dir  Meaning
=======================  =====  ===  ===============================================================
lsu<g>_req_valid         1      out  a request is offered
lsu<g>_req_ready         1      in   the LSU takes it
lsu<g>_req_kind          1      out  0 load, 1 store
lsu<g>_req_tag           8      out  {fp, thread, register}, the load's destination or the store's data register
lsu<g>_req_addr          64     out  R[rs1] + imm
lsu<g>_req_data          64     out  store data, 0 for a load
lsu<g>_load_valid        1      in   load data is offered
lsu<g>_load_ready        1      out  the cluster takes it
lsu<g>_load_tag          8      in   the request's tag, echoed
lsu<g>_load_data         64     in   the loaded doubleword
=======================  =====  ===  ===============================================================

Two inputs of this port act before their first register, and both paths end at
registers in the cycle in which the input is sampled. lsu<g>_req_ready advances
the head of the request queue and returns a request credit to the pick.
lsu<g>_load_tag is compared with the group's outstanding loads and with the
ops at the buffer heads, and the results are registered in the pick. Both are
timed against the 530 ps budget. In the ECO revision lsu<g>_load_valid and
lsu<g>_load_tag also load the R stage in their arrival cycle (section 5.5).

2.4 AHB-Lite slave and status
-----------------------------

Table 4 lists these ports on the west edge, all on hclk with half the hclk
period (1.25 ns) in and out. The slave follows the AMBA 3 AHB-Lite Protocol
Specification.

=============  =====  ===  ==============================================================
Port           Width  Dir  Meaning
=============  =====  ===  ==============================================================
hsel           1      in   slave select
haddr          12     in   byte address, bits 11 to 2 decoded
htrans         2      in   NONSEQ or SEQ make a transfer, IDLE and BUSY do not
hwrite         1      in   1 write, 0 read
hsize          3      in   2 (word) for a write to take effect
hwdata         32     in   write data, in the data phase
hready         1      in   the bus is ready
hreadyout      1      out  always 1, no wait states
hresp          1      out  always 0 (OKAY)
hrdata         32     out  read data in the data phase, 0 in any other cycle
status_irq     1      out  OR of ERR_STATUS and ERR_IRQ_EN, registered
=============  =====  ===  ==============================================================

===========
3 Ops
===========

3.1 Format
----------

Every op is 96 bits. Table 5 gives its fields.

=====  =========  ===============================================================================
Bits   Field      Use
=====  =========  ===============================================================================
95:92  unit       unit code (table 6)
91:88  func       function within the unit (table 6)
87:83  rd         destination register
82:78  rs1        first source (FP register for FADD and FMUL)
77:73  rs2        second source (FP register for FADD and FMUL, and for a STORE with fp_data)
72     imm_sel    ALU and SHIFT take imm in place of R[rs2]
71     predict    BRANCH was predicted taken by the front end
70:65  tag        returned by the op's completion
64     fp_data    LOAD writes an FP register, STORE stores an FP register
63:0   imm        immediate (table 6)
=====  =========  ===============================================================================

Each thread has 32 integer and 32 FP registers of 64 bits, and none is
hardwired. Reset does not initialize them, so a program writes a register
before it reads it. Fields that an op does not use are ignored.

3.2 Semantics
-------------

In table 6, a is R[rs1] and b is imm when imm_sel is set, else R[rs2].
Integer arithmetic is modulo 2^64. A BRANCH writes no register. When its
outcome differs from its predict bit it redirects the thread to imm, the PC of
the path that was not predicted.

========  ===================  ============================================================================
Unit      func                 Result
========  ===================  ============================================================================
0 ALU     0 ADD                rd = a + b
0 ALU     1 SUB                rd = a - b
0 ALU     2 AND, 3 OR, 4 XOR   rd = a & b, a | b, a ^ b
0 ALU     5 SLT, 6 SLTU        rd = 1 if a < b (signed, unsigned), else 0
0 ALU     7 MOV                rd = b
1 SHIFT   0 SLL, 1 SRL, 2 SRA  rd = a shifted by b[5:0] (left, right logical, right arithmetic)
2 BRANCH  0 EQ, 1 NE           taken when R[rs1] and R[rs2] are equal, not equal
2 BRANCH  2 LT, 3 GE           taken when R[rs1] < R[rs2], R[rs1] >= R[rs2], signed
2 BRANCH  4 LTU, 5 GEU         the same, unsigned
3 LOAD    0                    rd (FP if fp_data) = the 64-bit load data at address a + imm
4 STORE   0                    R[rs2] (FP if fp_data) stored at address a + imm
5 IMUL    0 LO, 1 HIU          rd = low 64 bits of R[rs1] x R[rs2], or high 64 bits of the unsigned product
6 FADD    0 ADD, 1 SUB         fd = fs1 + fs2, fs1 - fs2
7 FMUL    0 MUL                fd = fs1 x fs2
8 MAU     0 MONT               Montgomery product of L = imm[4:0] words in the scratchpad (section 3.4)
9 SPAD    0 READ               rd = word imm[5:0] of bank imm[6]
9 SPAD    1 WRITE              word imm[5:0] of bank imm[6] = R[rs2]
========  ===================  ============================================================================

Any other unit or func code, and an MAU op with L = 0 or L above 16, is
illegal. An illegal op is not executed, writes nothing, completes with status
1 and raises its error source (section 7). A legal op completes with status 0.

Each op sees in its source registers the values left by every older op of its
thread and by none of its younger ones, whatever the cycles in which they
complete. A STORE, an MAU op and a SPAD WRITE write no register either.

3.3 Floating point
------------------

FADD and FMUL work on IEEE 754-2008 binary64 operands with these rules:

* Results are rounded to nearest, ties to even (IEEE 754-2008, section 4.3.1).
* A subnormal input is taken as zero of the same sign.
* A result whose magnitude, rounded to 53 bits with an unbounded exponent, is
  below 2^-1022 is flushed to zero of the sign that the result would have had.
  For FMUL this decides tininess after rounding.
* Any NaN input and every invalid operation (infinity minus infinity, zero
  times infinity) give the quiet NaN 0x7FF8_0000_0000_0000.
* Overflow gives infinity of the result's sign.
* An exact zero sum of operands of opposite sign is +0, and the sum of two
  zeros of one sign keeps that sign.
* No exception flags are kept.

3.4 MAU and scratchpad
----------------------

The scratchpad has two banks of 64 words, shared by all threads. An MAU op
computes the Montgomery product R = A x B x 2^(-64L) mod N, with R below N, for
operands of L words (1 to 16, that is 64 to 1,024 bits). Word 0 of each operand
is the least significant. Table 7 gives the layout. Software writes the
operands with SPAD WRITE ops and reads the result with SPAD READ ops.

======  ==========  ==================================================
Bank    Words       Contents
======  ==========  ==================================================
0       0 to 15     A
0       16 to 31    B
0       32 to 47    N, odd
0       48          n0' = -N^-1 mod 2^64, supplied by software
1       0 to L-1    R, written by the MAU op
1       32 to 63    working storage, undefined after an MAU op
======  ==========  ==================================================

The result holds when A and B are below N. Otherwise R is undefined and no
error is raised. Every other word keeps its value through an MAU op. The MAU op
completes once R is written (section 4). No SPAD or MAU op is picked from the
cycle after an MAU op is picked until the cycle after the MAU op's completion
is claimed, which with nothing beside it is t+2+D(L)-1 for an MAU op picked in
t (section 4). A SPAD op picked before the MAU op therefore takes effect
before the MAU reads its operands, and one picked after it sees R, even when it
completes before the MAU op.

=====================
4 Timing at the ports
=====================

Cycle 0 is the cycle in which an op is valid on fe<g>. It is picked in cycle 1
at the earliest, and pick cycle t is used below. The write cycles LAT_* are
given in the Nosing-EXU Specification, section 3 (at 27 columns LAT_IMUL is 9
and LAT_FMUL 10). Table 8 gives when each op completes.

=============================================  =============================================
Op                                             Completion cycle
=============================================  =============================================
ALU, SHIFT, BRANCH, STORE, illegal             t + 3
SPAD READ, SPAD WRITE                          t + 4
FADD                                           t + 6
IMUL                                           t + LAT_IMUL
FMUL                                           t + LAT_FMUL
LOAD                                           cycle in which its data is written (section 5.5)
MAU                                            t + 2 + D(L) at the earliest
=============================================  =============================================

A mispredicted branch drives its redirect in cycle t + 3, together with its
completion, so an uncontended branch reaches its redirect port four cycles
after it arrived. A load or store drives lsu<g>_req_valid in cycle t + 3 at the
earliest.

An MAU op starts the MAU in cycle t + 2. D(L) is the number of cycles from that
start until R is written when no thread multiply shares the array, and it does
not depend on the data. At 27 columns it is 42, 76 and 116 cycles for L of 1,
2 and 3, and 6L^2 + 14L + 14 for L of 4 or more, which is 1,774 cycles for
L = 16. These figures include one cycle for each array request of the MAU,
which waits in a register of the pick. Thread multiplies that share the array, and
completion slots taken by other ops, delay the completion further.

============
5 Protocols
============

5.1 Credits
-----------

Each thread has two buffer entries, and the front end holds one credit for
each free entry. The front end leaves reset with no credits. Once the cluster's
own reset has ended and CREDIT_WAIT (14) more cycles have passed, it
grants two credits per thread by driving fe<g>_credit to 4'b1111 in two
consecutive cycles (section 8). The wait is there because core_rst_n is
asynchronous and each block synchronizes it on its own, so the front end can
leave reset several cycles after the cluster. A grant shown while the front
end is still in reset would be lost for good. The front end spends one credit
per op and may use a credit from the cycle after fe<g>_credit shows it.

A credit returns when its op leaves the buffer, by pick or by discard. The
credit of an op picked in cycle t shows on fe<g>_credit in cycle t + 2. The
credits of ops discarded by a redirect show from two cycles after the redirect
cycle on. At most one credit per thread returns in a cycle, so a discard of two
entries returns its credits over two cycles. A lone thread therefore issues one
op every two cycles, while four ready threads keep a group at one op a cycle.

An op that arrives for a thread whose two entries are both occupied at the
start of the cycle is dropped and raises ERR_FE<g>_OVERFLOW. A front end that
spends only the credits it holds never meets this case.

5.2 Redirect and discard
------------------------

After a branch is picked in cycle t, its thread is held through cycle t + 3,
whatever the outcome, and can be picked again in t + 4. An illegal op does not
hold its thread. A branch whose outcome differs from its predict bit drives
redirect<g>_valid for one cycle in t + 3, with its thread and imm as the PC.
The thread's buffered ops are discarded, and so is every op of that thread
that arrives on fe<g> up to and including the cycle in which
redirect<g>_valid is high, except an op that finds both entries occupied,
which is dropped as in section 5.1. Ops that arrive from the next cycle on are
kept. Discarded ops return their credits as in section 5.1, never complete and
raise no error, even when they are illegal. No op behind a branch is picked
before the branch resolves, so no op is ever executed on a wrong path.

5.3 Completion
--------------

Every op that is picked completes exactly once on complete<g>, with its thread,
its tag and its status, and at most one op per group completes in a cycle. Ops
of one thread may complete out of order. The pick unit reserves each completion
cycle in one schedule per group, so completions never wait and have no ready.
An op that writes a register completes in the cycle in which the register is
written, and a group writes at most one register a cycle.

5.4 LSU requests
----------------

Each group sends its loads and stores on its own port, in the order in which
they were picked. lsu<g>_req_valid never falls without a transfer, and the
request's contents hold while valid is high and ready low. The LSU may drive
lsu<g>_req_ready in any pattern. The pick holds four request credits per port
and gets one back in every cycle with a transfer, so a request is never lost
under back-pressure. A request queued behind another is offered in the cycle
after that one's transfer. A store completes in its W cycle whether or not the
LSU has taken it, and no load return follows it.

5.5 Load returns and tags
-------------------------

The tag of a request holds fp in bit 7 (1 for an FP register), the thread
within the group in bits 6 and 5, and the register in bits 4 to 0, which is the
load's destination or the store's data register. The LSU returns each load's data
on the load-return port of the group that sent it, with the request's tag.
Loads may return in any order. A group has at most LOAD_SLOTS (16) loads
outstanding, and a seventeenth is not picked until one of them has claimed its
write. At most one load is outstanding per destination register, because a
second load to a register is not picked before the cycle ahead of the first
one's write, so a tag names exactly one load. The request tag carries no
front-end tag. The pick keeps the front-end tag of each outstanding load
beside its request tag, in one of the LOAD_SLOTS entries of its group, and the
load's completion returns that front-end tag, in whatever order the loads
return. The buffer is first in, first out, so the loads of a group complete in
the order of their transfers.

lsu<g>_load_ready is registered. It is low in reset and rises after edge 2 of
section 8, before any request can have been sent. It is high in a cycle when
at most one entry of the three-entry load-return buffer was in use in the
cycle before, so one return a cycle is sustained. An entry is in use from the
cycle after its transfer until the cycle before its write, in which it leaves
the buffer, and the entry behind it claims from that write cycle on. The LSU
is expected to hold load_valid, tag and data until the transfer. A return
whose tag names a register with no outstanding load is dropped when it reaches
the head of the buffer, and ERR_LOAD_TAG<g> is raised one cycle later.

The data is written to its register, and the load completes, in the cycle that
the head of the buffer claims. The head claims the first completion cycle of
its group that is still free, 1 to SCHED_DEPTH cycles ahead (10 at 27
columns), and no op is picked that would need that cycle. A load therefore
completes two cycles after the transfer at the earliest, and within SCHED_DEPTH
cycles of reaching the head of its buffer. An op that reads the register can be
picked in the cycle before the write, that is in the cycle after the transfer
at the earliest.

In the ECO revision (Nosing-EXU Specification, section 12) a load or store
whose base register (rs1) alone waits on a load of its own thread can be picked
in the cycle c of that load's transfer, and takes its base address from the
head of the buffer. It is picked early when, and only when, all of the
following hold, and is otherwise picked as above:

* lsu<g>_load_ready is high in c, and the return becomes the head of the
  buffer in c+1 (the buffer is empty, or its only entry leaves in c).
* No other op of the group is ready in c by the rules above, or c is the
  commit cycle of an earlier early op of the group (below).
* The op meets every other condition of its pick, a free request credit and,
  for a load, a free entry among the LOAD_SLOTS included. A store is not
  picked early while the group's MAU op ends (from the cycle in which the MAU
  announces its end until its completion is claimed, which with nothing
  beside the MAU op in its group are cycles t+2+D(L)-3 and t+2+D(L)-2 of the
  MAU op picked in t).
* No IMUL, SPAD READ or claimed load of its thread has an integer write
  scheduled for c+2 or later, so a return with a stray tag wakes nothing.

A store whose integer data register is its base register is not picked early.
Nor is a store whose data register, or a load whose destination, is the
register of the load whose write the head of the buffer claims in c.

An early op counts as picked in c for section 4 and Table 8. Its request is on
lsu<g>_req_valid in c+3 at the earliest and an early store completes in c+3,
so load-to-address takes two cycles against three in the base. The pick
commits the op in c+1, the commit cycle, and three things differ at the ports
from an op picked in c:

* Its buffer entry is freed in c+1, so its credit shows on fe<g>_credit in
  c+3, one cycle later than section 5.1 gives for a pick in c.
* The group picks no other op in c+1, except a further early op of another
  thread for a return in c+1. That op is picked only when the commit leaves it
  a request credit, and a load is not picked early in the commit cycle of a
  load.
* A return taken in c while a store of the group is eligible for an early
  pick in c, whatever register the return names, and while the completion
  slot of c+2 is taken, does not claim its write before c+2, a cycle later
  than in the base, so its own completion can come later.

An op that arrives on fe<g> for the early op's thread in c, and a request of
the group that the LSU takes in c, are taken as in the base. Every other
result at the ports is the same in both revisions, and only the cycles of the
early op and of the later ops of its group differ. lsu<g>_load_valid and
lsu<g>_load_tag reach, in the cycle in which they arrive, the group's commit
register, the valid of the R stage and, through the tag's thread bits, the
early op's fields and the read address of its second source. This is the one exception in the
ECO revision to the rule of section 1 that no input reaches the pick loop in
the cycle in which it is sampled. The pick's candidate, issue and order never
see them.

5.6 Thread enables
------------------

THREAD_EN bit i enables global thread i. A disabled thread is not picked. Its
buffered ops wait and keep their credits, arriving ops are still accepted, and
its ops in flight complete. Each bit is synchronized on its own and reaches the
pick at the second core_clk edge after the hclk edge that ends the write's data
phase, or at the third where the synchronizer's first stage resolves late. A
thread that is disabled may therefore still be picked in the cycles up to that
edge, at most three core_clk cycles after the write, and the credits of those
picks return as usual. Several bits written together may act one cycle
apart.

5.7 Where requests meet
-----------------------

Table 9 gives the outcome wherever requests can meet on one resource, address
or register, or states that the order is free.

============================================  ===============================================================================================================================================
Case                                          Outcome
============================================  ===============================================================================================================================================
Both groups want the FP adder in one cycle    one priority bit picks the winner and flips after every tie, group 0 wins the first tie after reset, the loser issues nothing that cycle
Both groups want the multiplier array         as above, the same priority bit
Both groups want the MAU or the scratchpad    as above, the same priority bit, since the MAU and the scratchpad count as one unit
MAU word products and thread multiplies       they take the array start in turn, the thread multiply first after reset, and a group whose multiply loses to the MAU issues nothing that cycle
Load return and other results of its group    the load takes the first free completion cycle of its group, and no op is picked that would need it
Load and MAU completions, one group           loads claim one or more cycles ahead and the MAU two or more, a load wins in the cycle of both claims, both complete, their order is free
Read and write of one register in one cycle   the reader gets the new value
Two ops of one thread writing one register    the younger is picked no earlier than an op that reads the older one's result could be
Two loads to one register                     the second is not picked before the cycle ahead of the first one's write
SPAD op while the MAU runs                    it is not picked until the cycle after the MAU op's completion is claimed (section 3.4)
SPAD ops of two threads to one word           they act in pick order, which is free between threads
Redirect and fe arrivals of its thread        arrivals up to and including the redirect cycle are discarded, later ones kept
Arrival and pick of one thread in one cycle   the arrival is dropped if both entries were occupied at the start of the cycle
Memory ops of one group                       leave on their port in pick order
Memory ops of different groups                no order between the two ports
Load returns on both ports in one cycle       independent, each writes its own group's banks
THREAD_EN written while the thread runs       ops in flight complete, picks may go on for up to three core_clk cycles (section 5.6)
CORE_CTRL written around an early pick        the fire cycle follows the setting that the pick sees in it, an op picked early commits whatever the setting in its commit cycle, no op is lost or taken twice (section 5.8)
AHB read right after a write to one register  returns the written value
AHB write to ID, COUNT_k or an unmapped word  ignored
SNAP_CTRL write while a snapshot is busy      ignored
Counter events near a snapshot                each is in this snapshot or the next, within the bounds of section 6.3
Core reset while a snapshot is busy           the held copies stay as they were or take the counts from before the reset
ERR_STATUS read while an error arrives        either value, the bit is set afterwards
W1C clear and a new error in one hclk cycle   the bit stays set
Error while its source's handshake is busy    remembered and sent after it, so the bit is set again if it was cleared meanwhile
============================================  ===============================================================================================================================================

5.8 Early pick disable
----------------------

In the metal-only revision (Nosing-EXU Specification, section 14), bit 0 of
CORE_CTRL, EARLY_DIS, turns off the early pick of section 5.5 in both groups.
While the pick sees it set, no op is picked early, every load wakes its
dependents as in the base, and load-to-address takes three cycles. An op
picked early in the cycle before the bit arrives is committed as usual, and
its request and completion keep the ECO revision's timing.

EARLY_DIS crosses into core_clk through one two-flop synchronizer and is
quasi-static. It reaches the pick at the second core_clk edge after the hclk
edge that ends the write's data phase, or at the third where the
synchronizer's first stage resolves late, so a load on the port in an
earlier cycle is treated by the old setting. The new setting holds at most 2
hclk plus 4 core_clk cycles after the write's data phase.

===========
6 Registers
===========

6.1 Map
-------

Registers are 32 bits at word addresses and reset by hresetn. Table 10 gives the
map. Addresses not listed read 0 and ignore writes, and bits not listed read 0.
CORE_CTRL exists in the metal-only revision only, and its word is unmapped in
the base and the ECO revision.

==========  ==========  ======  ===========  =================================================================
Byte        Name        Access  Reset        Fields
==========  ==========  ======  ===========  =================================================================
0x000       ID          RO      0x4E58_0001  identification
0x004       THREAD_EN   RW      0x0000_00FF  [7:0] bit i enables global thread i
0x008       ERR_STATUS  W1C     0x0000_0000  [6:0] sticky error bits by source number (table 11)
0x00C       ERR_IRQ_EN  RW      0x0000_0000  [6:0] bit i lets ERR_STATUS bit i raise status_irq
0x010       SNAP_CTRL   W, RO   0x0000_0000  write [0] = 1 starts a snapshot, read [0] busy, [1] core in reset
0x014       CORE_CTRL   RW      0x0000_0000  [0] EARLY_DIS, 1 turns the early pick off (section 5.8)
0x020 + 4k  COUNT_k     RO      0x0000_0000  held copy of counter k (0 to 7) from the last snapshot
==========  ==========  ======  ===========  =================================================================

6.2 Transfers
-------------

A transfer is an address phase with hsel, hready and htrans[1] high. The slave
has no wait states and never answers with an error. A write takes effect at the
end of its data phase, and only when hsize is 2 (word). A read returns the
whole word whatever hsize says. Read data is registered at the end of the
address phase, and a read whose address phase follows a write's address phase
returns the value that write leaves. Writing 1 to an ERR_STATUS bit clears it,
and writing 0 leaves it. status_irq follows ERR_STATUS and ERR_IRQ_EN one hclk
cycle later.

6.3 Counter snapshot
--------------------

A write of SNAP_CTRL with bit 0 set, while busy is 0, starts a snapshot. Busy
reads 1 from the write's data phase until the held copies are updated, at most
12 hclk cycles while the core is out of reset. The core side copies all eight
counters at one core_clk edge, so the held copies are consistent with each
other. Each held count therefore lies between the number of its events seen
at the ports (or issued, for counters 4 and 5) before SNAP_CTRL was written and
the number before busy falls. A write with bit 0 clear does nothing. A
snapshot written while SNAP_CTRL bit 1 reads 1 leaves busy at 0 and the held
copies as they were. One in flight ends when bit 1 rises, with the held copies
either as they were or holding the counts taken before the reset. A write
accepted just after busy falls, while the previous handshake still returns to
idle, starts once it has, and busy then lasts at most 24 hclk cycles.

=======================
7 Errors and counters
=======================

Table 11 gives the error sources. Each raises a one-cycle event in core_clk,
which sets its ERR_STATUS bit within 6 hclk cycles, counted from the end of the
event's core_clk cycle, when the source's handshake is idle, and within 15 when
it is busy with an earlier event. A source's handshake is busy until at most 12
hclk cycles after the end of its event's cycle.

===  ==================  ==========================================================================
Bit  Source              Condition
===  ==================  ==========================================================================
0    ERR_FE0_OVERFLOW    an op on fe0 finds both entries of its thread occupied (section 5.1)
1    ERR_FE1_OVERFLOW    the same on fe1
2    ERR_ILLEGAL0        group 0 picks an op with an undefined unit or func code
3    ERR_ILLEGAL1        the same in group 1
4    ERR_LOAD_TAG0       a return on port 0 names a register with no outstanding load
5    ERR_LOAD_TAG1       the same on port 1
6    ERR_MAU_LENGTH      either group picks an MAU op with L = 0 or L above 16
===  ==================  ==========================================================================

The core_clk event comes one cycle after the arrival for an overflow, one cycle
after the pick for an illegal op or an MAU length, and one cycle after the
return reaches the head of its buffer for a load tag. An MAU op with a bad
length raises ERR_MAU_LENGTH only. An op of the MAU unit with an undefined func
raises ERR_ILLEGAL<g> only, whatever its length.

Table 12 gives the event counters. Each is 32 bits in core_clk, wraps, counts
at most one event a cycle and is cleared by core_rst_n. Software reads them
through the snapshot.

===  ============================================================================
k    Counts cycles with
===  ============================================================================
0    complete0_valid high
1    complete1_valid high
2    redirect0_valid high
3    redirect1_valid high
4    a legal FADD op issued to the FP adder, either group
5    a legal FMUL op issued to the multiplier array, either group
6    a request transfer on LSU port 0
7    a request transfer on LSU port 1
===  ============================================================================

=========
8 Resets
=========

core_rst_n is asynchronous and passes a two-flop synchronizer. It must stay low
for at least 16 core_clk cycles with both clocks running, so that the snapshot
and error handshakes return to idle. Counting the first rising edge of core_clk
that samples it low as edge 0, the cluster's outputs take their reset values
after edge 2, even from an unknown state. Counting the first edge that samples
it high as edge 0, the cluster leaves reset after edge 1 and fe<g>_credit reads
4'b1111 in the cycles after edges 16 and 17. The front end must have left reset
by edge 16, so that it counts both grants. A front end that synchronizes
core_rst_n in up to 15 stages of its own meets this. lsu<g>_load_ready rises
after edge 2. hresetn is synchronous to hclk. It
must stay low for at least 4 hclk cycles with both clocks running, for the same
reason. The outputs of the register block take their reset values after the
first hclk edge that samples hresetn low, and the first address phase that hclk
samples with hresetn high is accepted.

At power-up both resets must be applied, and the core side should have been
reset (edge 2 above) by the time hresetn ends. Otherwise the error handshakes
can carry events from the core side's unknown state, and ERR_STATUS can hold
bits that no error set. Software then clears ERR_STATUS once both resets have
ended.

No port accepts a transfer while the logic behind it is in reset. Table 13 gives
what each reset does when asserted alone.

==========  ================================================================================================================================================================================
Reset       Effect
==========  ================================================================================================================================================================================
core_rst_n  fe<g>_credit, lsu<g>_req_valid, lsu<g>_load_ready and the redirect and completion valids are low, and fe<g>_valid and lsu<g>_load_valid are ignored.
            Buffers, queues, pending loads, multiplier and MAU state and the counters clear. Ops in flight never complete.
            Register and scratchpad contents are undefined afterwards.
            The hclk side keeps THREAD_EN, ERR_STATUS, ERR_IRQ_EN, CORE_CTRL and the held copies, and AHB transfers work as usual.
            SNAP_CTRL bit 1 reads 1 from two or three hclk cycles after edge 2 of the assertion until as long after edge 2 of the release.
            A snapshot started in reset completes at once with the held copies unchanged, and one in flight ends at once as in section 6.3.
            An error raised less than 6 hclk cycles before the reset may be lost.
            The enables seen by the pick read 0 in reset and follow THREAD_EN after edge 3, before any op can arrive.
            EARLY_DIS seen by the pick reads 1 in reset and follows CORE_CTRL after edge 3, so a set bit holds across the reset.
hresetn     Every register returns to its reset value, status_irq and hrdata are low, hreadyout stays high, and AHB transfers are ignored.
            THREAD_EN returns to 0xFF, so every thread that software had stopped runs again at most three core_clk cycles later.
            CORE_CTRL returns to 0, so the early pick runs again within the time of section 5.8.
            The core keeps running and counting, and a snapshot in flight is abandoned.
            Errors raised during the reset set their bits within 15 hclk cycles of its end. An error whose handshake was in flight when the reset began may set its bit again then.
==========  ================================================================================================================================================================================

When both resets are asserted, the whole block returns to the state of table 13
for each side, and the core side follows the rules above when its reset ends.
The front end and the LSU are reset by core_rst_n with the cluster.

======================
9 900 MHz speed grade
======================

The 900 MHz speed grade (Nosing-EXU Specification, section 15) has the
ports, registers and cycle behaviour of the metal-only revision, so every
section above applies to it as written. Only its core_clk period and the
budgets of the ports on core_clk differ, and those budgets keep their
fractions of the period, because the front end and the LSU are binned with
the cluster. Table 14 gives the grade's clocks and port budgets beside
those of the 850 MHz revisions, counted as in section 2.

========================================  ======================  ======================
Clock or ports                            850 MHz revisions       900 MHz grade
========================================  ======================  ======================
core_clk                                  1.176 ns (850 MHz)      1.111 ns (900 MHz)
hclk                                      2.5 ns (400 MHz)        2.5 ns (400 MHz)
Both clocks in shift mode                 10 ns                   10 ns
fe<g>_valid, fe<g>_thread, fe<g>_op       470 ps in               444 ps in
fe<g>_credit                              590 ps out              558 ps out
redirect<g>_*, complete<g>_*              590 ps out              558 ps out
lsu<g> inputs (Table 3)                   530 ps in               501 ps in
lsu<g> outputs (Table 3)                  530 ps out              501 ps out
scan_in[10:0], scan_out[10:0] in func     470 ps in, 590 ps out   444 ps in, 558 ps out
scan_in[11], scan_out[11] in func         470 ps in, 590 ps out   470 ps in, 590 ps out
hresetn, AHB-Lite and status_irq          1.25 ns in and out      1.25 ns in and out
Every port in shift mode                  5 ns in and out         5 ns in and out
========================================  ======================  ======================

Every latency of this document holds at the grade's period, in the same
numbers of cycles. That covers the thread enables and EARLY_DIS (sections
5.6 and 5.8), the snapshot and the error events (sections 6.3 and 7) and
the edges of core_rst_n (section 8). The grade bounds each crossing wire,
and the path from core_rst_n, to 1,040 ps. That is below its period less
the setup of a synchronizer's first stage at SS (1,111 - 56 = 1,055 ps),
so a bit that misses one core_clk edge at the first stage is taken at the
next. The counts in hclk cycles hold too, since hclk is unchanged and
core_clk is only faster.
