########################
Nosing-EXU Design Review
########################

Before design work the plan was reviewed against the requirements alone, and
every finding was shown with a failing case. DR-1 to DR-9 are serious and
changed the plan. Table 1 gives each finding, the fix now in the Nosing-EXU
Specification or the reason for none, the testbench run or layout run that
covers it and its result. The testbench runs are those of the Nosing-EXU
Specification, section 13.1.

The routed base has since been signed off in run signoff-2 (Nosing-EXU
Specification, section 13.3). That run repeats every testbench run on the RTL
in Verilator and in gate-level simulation of the synthesized and final
netlists, and times the routed layout in both modes at SS, TT and FF. Placement
figures come from the placement of the 45,893-cell netlist unless a run is
named. Power and IR drop rest on a typical-only macro view, so they are
estimates. The first ECO revision, built on the base signed off in
signoff-5, missed its timing. Its closure structure was then reviewed (Table 3)
and replaced by a deferred commit, whose runs cover the part of DR-5 that
concerns the ECO. After the fixes of the second review (Table 2) the
base was laid out and signed off again in signoff-3 and signoff-4, where every
testbench run of Table 1 passes again on the RTL and in gate-level simulation
of both netlists. The layout figures of Table 1 are those of the first
signed-off layout.

+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Finding              | Failing case                                 | Severity | Fix or reason                                | Covered by                   | Result                                 |
+======================+==============================================+==========+==============================================+==============================+========================================+
| DR-1 Write after     | Thread 0 runs a load to r5 and then an ADD   | serious  | An op is not ready until its destination is  | bench run hazards            | passes on the RTL and in gate-level    |
| write to one         | to r5. The ADD writes r5 in cycle 5 and the  |          | available as a source would be, so no older  |                              | simulation of the synthesized and      |
| register             | load data returning in cycle 20 overwrites   |          | write lands after its own.                   |                              | final netlists (signoff-2)             |
|                      | it. A multiply followed by an ALU op, or an  |          |                                              |                              |                                        |
|                      | FP multiply followed by an FP add, to one    |          |                                              |                              |                                        |
|                      | register inverts the same way.               |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-2 Wrong-path ops  | With one ready thread in a group, ops picked | serious  | A thread is held from its branch's pick      | bench run branches           | passes on the RTL and in gate-level    |
| after a redirect     | after a mispredicted branch reach W, write   |          | through the branch's W cycle, whatever the   |                              | simulation of the synthesized and      |
|                      | registers and put a store on the LSU port.   |          | outcome. A redirect discards the thread's    |                              | final netlists (signoff-2)             |
|                      | An op arriving on fe in the redirect cycle   |          | buffered ops and its fe arrivals up to and   |                              |                                        |
|                      | has no defined fate.                         |          | including the redirect cycle, and returns    |                              |                                        |
|                      |                                              |          | their credits.                               |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-3 Requests lost   | Four threads issue memory ops back to back.  | serious  | A four-entry request queue per port and a    | bench runs backpressure and  | passes on the RTL and in gate-level    |
| under LSU            | lsu_req_ready falls while three picked ops   |          | pick-side request credit per entry, returned | random                       | simulation of the synthesized and      |
| back-pressure        | are on their way, and the request register   |          | on acceptance. The raw ready advances the    |                              | final netlists (signoff-2)             |
|                      | and one skid entry have no room for them.    |          | queue head and returns the credit.           |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-4 A load's own    | The load is written at the end of cycle L+1  | serious  | Each group's write-data bus feeds the bypass | bench run hazards (load and  | passes on the RTL and in gate-level    |
| write hides its data | and leaves the buffer, while a dependent     |          | in its write cycle and in the cycle after,   | multiply results)            | simulation of the synthesized and      |
| from a dependent     | picked in L+1 reads the macro at that edge   |          | whatever it writes.                          |                              | final netlists (signoff-2)             |
|                      | and gets the old word.                       |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-5 The ECO's       | For a two-cycle load-to-address,             | serious  | The base pick takes its load wake-up only at | placed timing at SS of the   | base placed: wakeup_select_q to read   |
| wake-up from the     | lsu_load_valid and its tag (530 ps in) enter |          | a last select ahead of the read addresses,   | wake-up select and of the    | addresses +220.2 ps, load tag into the |
| port does not fit    | the pick loop. From the south edge to a pick |          | both outcomes computed first. The select is  | load-tag compares in the     | pick +48.5 ps. Routed base: every      |
| the pick loop        | in the north band, with a tag compare and    |          | driven by the register wakeup_select_q, set  | base, and the ECO revision's | setup path at SS has +48.6 ps or more  |
|                      | the whole arbitration after it, the path     |          | from the load-return buffer head. The port's | sign-off (Table 3)           | (signoff-5). First ECO revision:       |
|                      | misses by 200 to 450 ps, and the ECO may not |          | tag is compared on arrival and the results   |                              | missed setup at SS by 171.5 ps, from   |
|                      | rebuild the pick.                            |          | are registered in the pick, so the port ends |                              | the load tag through the early select  |
|                      |                                              |          | at a register. The load-return pins sit at   |                              | into the issue fan-out                 |
|                      |                                              |          | the south centre. The ECO joins its early    |                              | (eco-signoff-2), after three attempts. |
|                      |                                              |          | pick to the last gate of that select and     |                              | Deferred commit: Table 3               |
|                      |                                              |          | commits the pick state one cycle later       |                              |                                        |
|                      |                                              |          | (Table 3).                                   |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-6 First transfer  | The front end leaves reset holding two       | serious  | The front end leaves reset with no credits   | bench runs reset_core and    | passes on the RTL and in gate-level    |
| after a reset falls  | credits per thread and sends an op in the    |          | and the cluster grants them after its own    | reset_ahb (an fe op and an   | simulation of the synthesized and      |
| into logic still in  | first cycle, while the cluster's             |          | reset ends. hresetn, deasserted on hclk, is  | AHB write in the first cycle | final netlists (signoff-2)             |
| reset                | synchronized reset is still asserted, so the |          | used directly as a synchronous reset.        | after each reset)            |                                        |
|                      | op and its credit are lost. An AHB write in  |          |                                              |                              |                                        |
|                      | the first cycle after hresetn is dropped     |          |                                              |                              |                                        |
|                      | behind a reset synchronizer.                 |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-7 Error status    | With sticky bits and their clear split       | serious  | Sticky status lives in hclk and errors cross | bench runs reset_core,       | passes on the RTL and in gate-level    |
| and counters at the  | across domains, hresetn alone leaves an      |          | as four-phase events. Counters stay in       | reset_ahb and errors (each   | simulation of the synthesized and      |
| reset of one domain  | error set or cleared depending on earlier    |          | core_clk and clear with core_rst_n. A listed | reset alone with errors      | final netlists (signoff-2)             |
|                      | clears, core_rst_n alone loses the cause,    |          | synchronizer carries the core's reset state  | pending and a snapshot in    |                                        |
|                      | and a snapshot can wait on a core held in    |          | into hclk, and a snapshot then completes at  | flight)                      |                                        |
|                      | reset through an unlisted crossing.          |          | once with the held copy.                     |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-8 The FP and      | Five facing pairs at 30.7 um and two 10 um   | serious  | The scratchpad pair moves to the south band, | run record First floorplan   | the check passes on the placement of   |
| scratchpad macro row | end gaps take 173.6 um of a 161 um core, and |          | and each macro row holds four pairs (122.9   | and placement, and the       | the 45,893-cell netlist and on that of |
| is wider than the    | the channels leave 6 um rows, which the      |          | um of a 172.3 um core). The floorplan script | floorplan check              | the signed-off layout (place-8), and   |
| core                 | stock tap insertion skips.                   |          | adds taps to every row piece that the stock  | (orientations, macro rows,   | no tap had to be added. Sign-off's tap |
|                      |                                              |          | insertion leaves without them, channels      | grid, halos, pins, M7        | check passes on the routed layout,     |
|                      |                                              |          | included.                                    | reservation, chains) after   | with no cell farther than 12.4 um from |
|                      |                                              |          |                                              | every placement              | a tap (signoff-2)                      |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| DR-9 The pick loop's | A pick in the north band drives FP register  | serious  | Every pick input is a register of the pick,  | placed timing at SS, with    | passes at placement: read addresses    |
| budget leaves out    | addresses 134 um away and reads load-return  |          | with pick-side copies of remote state, and   | the pick loop's worst paths  | +186.7 ps, pick state +48.5 ps. Placed |
| its wires            | state 172 um away, which adds about 240 ps   |          | compares that the loop would make are made a | reported after every         | again for the signed-off layout        |
|                      | to a loop with 146 ps of margin.             |          | cycle ahead and registered. The placer does  | placement (run record First  | (place-8): read addresses +187.3 ps,   |
|                      |                                              |          | not keep the pick at the centre, and a       | floorplan and placement),    | and fe1_op into the pick's pending     |
|                      |                                              |          | placement region that held it there made     | and sign-off setup at SS of  | registers -6.7 ps, which the repair    |
|                      |                                              |          | timing and congestion worse, so none is      | the routed layout            | after the clock tree recovered. Routed |
|                      |                                              |          | used.                                        |                              | and signed off: +45.4 ps at SS, set by |
|                      |                                              |          |                                              |                              | the multiplier array (signoff-2)       |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Load-return buffer   | A two-entry load-return buffer with a        | minor    | Three entries, so one return a cycle is      | bench runs backpressure and  | passes on the RTL and in gate-level    |
| size                 | registered ready takes one return per two    |          | sustained.                                   | random                       | simulation of the synthesized and      |
|                      | cycles.                                      |          |                                              |                              | final netlists (signoff-2)             |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Completion order     | Ops of one thread complete out of order, and | minor    | Each op carries a tag that its completion    | every bench run (completions | passes on the RTL and in gate-level    |
|                      | loads and MAU ops complete at varying times. |          | returns. Loads claim their completion cycle  | checked by tag against the   | simulation of the synthesized and      |
|                      |                                              |          | one or more cycles ahead and the MAU two or  | model)                       | final netlists (signoff-2)             |
|                      |                                              |          | more.                                        |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Tie between groups   | A tie between groups for one shared unit     | minor    | Accepted, because a second arbitration would | bench runs workload and      | passes on the RTL and in gate-level    |
|                      | leaves the losing group idle for that cycle. |          | lengthen the pick loop. The specification    | random                       | simulation of the synthesized and      |
|                      |                                              |          | states it.                                   |                              | final netlists (signoff-2)             |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Lone thread rate     | Two credits per thread cap a lone thread at  | minor    | Accepted, since two-entry buffers are        | bench runs branches (one     | passes on the RTL and in gate-level    |
|                      | one op in two cycles, because a credit       |          | required. With four threads ready a group    | thread a group) and workload | simulation of the synthesized and      |
|                      | returns two cycles after the pick.           |          | still issues one op a cycle, and the         |                              | final netlists (signoff-2)             |
|                      |                                              |          | throughput figures assume both groups ready. |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| MAU and FP           | The MAU alternating with thread multiplies   | minor    | Accepted and stated. The throughput run      | bench runs mau and workload  | passes on the RTL and in gate-level    |
| multiplies           | lowers the FP multiply rate while it runs.   |          | measures FP multiplies without MAU traffic.  |                              | simulation of the synthesized and      |
|                      |                                              |          |                                              |                              | final netlists (signoff-2)             |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Thread-enable skew   | Thread-enable bits synchronized one by one   | minor    | The specification states that each bit acts  | bench run enables            | passes on the RTL and in gate-level    |
|                      | may take effect a cycle apart.               |          | on its own.                                  |                              | simulation of the synthesized and      |
|                      |                                              |          |                                              |                              | final netlists (signoff-2)             |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Reset of gated       | Synchronous reset needs clock edges, and     | minor    | Every clock gate's enable includes its       | four-state reset simulation, | passes on the RTL and in gate-level    |
| registers            | gated registers might not see them.          |          | domain's reset. The one exception is the     | and bench runs reset_core    | simulation of the synthesized and      |
|                      |                                              |          | core-side snapshot register, which has no    | and reset_ahb                | final netlists (signoff-2), and in the |
|                      |                                              |          | reset and is reloaded by every acknowledge   |                              | four-state reset simulation of the RTL |
|                      |                                              |          | before it is read.                           |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Early wclk branch at | The early wclk branch shrinks to about 22 ps | minor    | RVT launch flops for the write-side pins,    | clock report and sign-off    | wclk pins 40 to 49 ps ahead of their   |
| FF                   | at FF.                                       |          | and hold buffers counted in the channel      | hold at FF on the routed     | write launch registers at SS and 17 to |
|                      |                                              |          | plan.                                        | design                       | 25 ps at FF (clock report of route-4). |
|                      |                                              |          |                                              |                              | Sign-off hold at FF passes, worst +4.2 |
|                      |                                              |          |                                              |                              | ps on an fe input, not at a macro      |
|                      |                                              |          |                                              |                              | (signoff-2). Hold repair put 4 buffers |
|                      |                                              |          |                                              |                              | on write-side macro pins (route-4)     |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Area estimate        | Scan shift hold buffers and taps are missing | minor    | About 1,700 buffers and 5,400 taps are added | placement of the 45,893-cell | 53.5% placed in a core sized for       |
|                      | from the area estimate.                      |          | to the core estimate.                        | netlist (utilization against | 52.0%, within the floorplan check's    |
|                      |                                              |          |                                              | the outline), and the routed | band of 51 to 54%. After the clock     |
|                      |                                              |          |                                              | layout                       | tree and routing 55.2% (signoff-2),    |
|                      |                                              |          |                                              |                              | with 3,147 hold buffers against about  |
|                      |                                              |          |                                              |                              | 1,700 estimated (route-4)              |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Multiplier columns   | A column count above 27 adds a compressor    | minor    | Answered. The last level of 3:2 counters     | synthesis of the array alone | answered: M1 +109.0 ps and M2 +534.5   |
|                      | level to M1.                                 |          | moved into M2, so M1 has 6 levels at 27      | at 18, 27 and 53 columns     | ps placed at 27 columns, 53 columns by |
|                      |                                              |          | columns and 8 at 53, and M2 reduces three    | (estimate), and placement at | synthesis estimate only                |
|                      |                                              |          | rows with the accumulator in three levels.   | 27 and 32 columns            |                                        |
|                      |                                              |          | No further stage is needed up to 53 columns. |                              |                                        |
|                      |                                              |          | MUL_COLUMNS stays 27, which places nearest   |                              |                                        |
|                      |                                              |          | the planned 50,000 cells (50,208 cells,      |                              |                                        |
|                      |                                              |          | against 51,178 at 32 columns).               |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| IR feed points       | The IR budget's feed points are not stated.  | minor    | Sign-off takes its feed at the block's M9    | sign-off static IR drop      | passes, fed at the 16 M9 pin shapes of |
|                      |                                              |          | supply pins.                                 |                              | each rail: 2.76% (19.3 mV) on VSS and  |
|                      |                                              |          |                                              |                              | 2.72% on VDD against 3% (signoff-2).   |
|                      |                                              |          |                                              |                              | An estimate, on a typical-only macro   |
|                      |                                              |          |                                              |                              | view                                   |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Request ready        | lsu_req_ready cannot be registered before    | minor    | The raw ready advances the request queue     | bench run backpressure and   | passes on the RTL and in gate-level    |
|                      | use without accepting a request twice.       |          | head and returns the pick's request credit   | sign-off port timing         | simulation of the synthesized and      |
|                      |                                              |          | (800 ps path). lsu_load_tag is the other     |                              | final netlists, +67.8 ps at placement, |
|                      |                                              |          | port input used before its register          |                              | and sign-off port timing passes        |
|                      |                                              |          | (Nosing-EXU Interface, section 2.3).         |                              | (signoff-2)                            |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+

Second review
=============

A second review of the plan worked five more cases through it, each with a
failing case against the plan as written. Each case was then shown by a test or
check on the design as it stood. Two failed there and were fixed at the cause,
one had already been handled, one concerns the abstract, which already
followed the requirement, and one concerns the ECO revision, which is not built
yet, so its rule went into the specification and its cases into the ECO test
plan. Table 2 gives the five cases. "Previous RTL" means the RTL of the base
signed off in signoff-2.

+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| Finding              | Failing case                                 | Severity | Fix or reason                                | Covered by                   | Result                                 |
+======================+==============================================+==========+==============================================+==============================+========================================+
| R2-1 Abstract closes | The plan's abstract shows the reserved M7    | serious  | The abstract leaves every reserved track     | abstract check (make         | base: 909 of 909 reserved tracks free  |
| the reserved M7      | tracks as obstructions, so the top level     |          | open and obstructs each owned track over the | check-abstract)              | and 1,817 of 1,817 owned tracks        |
| tracks               | cannot route a crossbar wire over the block. |          | die height (Nosing-EXU Specification,        |                              | obstructed (route-7), and the bad      |
|                      | If only those tracks were marked, the top's  |          | section 10.7). The abstract check fails on a |                              | abstract is refused on both items. The |
|                      | router would take the owned tracks instead   |          | blocked reserved track and on an owned track |                              | ECO revision's abstract passes the     |
|                      | and short to the block's own M7 wires. Block |          | left open, and is to run on the abstract of  |                              | same check (eco-3)                     |
|                      | routing, DRC and LVS pass, and the fault     |          | each revision.                               |                              |                                        |
|                      | shows at chip integration.                   |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| R2-2 First credits   | Each block synchronizes core_rst_n on its    | serious  | The first grants wait CREDIT_WAIT (14)       | bench run reset_core, with a | the previous RTL lost all 16 credits   |
| lost to a late front | own. The cluster leaves reset in cycle N and |          | cycles and come after edges 16 and 17 of the | front end that leaves reset  | at both resets. Passes on the current  |
| end                  | grants its two credits per thread in N+1 and |          | release, and the interface requires the      | at edge 16 at power-up and   | RTL, and in gate-level simulation of   |
|                      | N+2, while a front end with a deeper         |          | front end to have left reset by edge 16      | at a reset in traffic        | its netlists (signoff-4)               |
|                      | synchronizer leaves reset in N+3, so it      |          | (Nosing-EXU Interface, sections 5.1 and 8).  |                              |                                        |
|                      | holds no credit and no thread ever issues. A |          |                                              |                              |                                        |
|                      | bench that releases both sides together      |          |                                              |                              |                                        |
|                      | passes.                                      |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| R2-3 FP adds lock an | Threads 1 to 3 of a group send independent   | serious  | An op held only by its completion slot holds | bench run slot_hold, in both | the previous RTL left the integer op   |
| integer op out       | FP adds, one picked each cycle, and each     |          | back, in the next cycle, every op of its     | groups                       | unpicked through 200 cycles of FP      |
|                      | reserves the completion slot six cycles on.  |          | group with a longer latency, and every load  |                              | adds. On the current RTL it is picked  |
|                      | The integer op of thread 0 needs the slot    |          | and MAU op (Nosing-EXU Specification,        |                              | 5 cycles after it arrives, against a   |
|                      | three cycles on, which the add picked three  |          | section 4). Loads and MAU completions        |                              | bound of 9, and loads complete 7       |
|                      | cycles before already holds, so it waits as  |          | already claim the first free slot up to      |                              | cycles after their transfer. Passes in |
|                      | long as the stream lasts. Separate integer   |          | SCHED_DEPTH ahead.                           |                              | gate-level simulation (signoff-4)      |
|                      | and FP throughput runs pass.                 |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| R2-4 ECO bypass      | Load A is accepted in cycle 0 and its        | serious  | The ECO wakes a dependent early only when    | ECO test plan (Nosing-EXU    | pass on the first ECO revision's RTL   |
| takes another load's | dependent picked then. In R, cycle 1, the    |          | load_ready is high and the return will be    | Specification, section       | (eco-signoff-2 bench), with            |
| data                 | port already carries load B, so a bypass     |          | the buffer head in the next cycle, and takes | 13.5): single return, back   | load-to-address 2 for the early cases  |
|                      | from the port gives B's data. With an older  |          | the data from that head in R. Otherwise the  | to back, queued return, held | and 7 for the queued one, and on the   |
|                      | load waiting at the buffer head, A is second |          | base wake-up stands (Nosing-EXU              | return and stray return, in  | base RTL with 3; each case's check was |
|                      | and the head is wrong too. A load held by    |          | Specification, section 12).                  | both groups                  | seen to fail on a bad copy. Deferred   |
|                      | load_ready low would wake its dependent      |          |                                              |                              | commit: pass in eco-signoff-5          |
|                      | before its data is captured.                 |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+
| R2-5 Load completion | The load tag carries only register file,     | serious  | Already handled. The pick keeps the          | bench run hazards, with      | passes on the previous and the current |
| without a front-end  | thread and register. Thread 0 loads r5 with  |          | front-end tag of each outstanding load       | loads of one thread returned | RTL, and in gate-level simulation      |
| tag                  | tag 1 and r6 with tag 2, and r6 returns      |          | beside its request tag in one of the 16      | newest first in both groups  | (signoff-4)                            |
|                      | first. Without a store of the front-end tags |          | entries of its group, and the completion     |                              |                                        |
|                      | the completion cannot name tag 2, and one    |          | returns it (Nosing-EXU Interface, section    |                              |                                        |
|                      | saved tag per thread passes single-load      |          | 5.5). The request tag is unchanged.          |                              |                                        |
|                      | tests.                                       |          |                                              |                              |                                        |
+----------------------+----------------------------------------------+----------+----------------------------------------------+------------------------------+----------------------------------------+

Review of the ECO closure structure
===================================

The closure structure of the ECO revision was reviewed against the
requirements and the plan, as first drafted for an early pick decided in one
cycle with a 2:1 select at each changed endpoint. EC-1 to EC-5 are serious
and led to the deferred commit of the Nosing-EXU Specification, section 12.2.
The last row is a change that the RTL makes to the reviewed structure, with
its hazard and the tests that cover it. Table 3 gives each finding, the fix or
the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 7 24 17 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - EC-1 An early outcome from registers loses a transfer in the fire
       cycle
     - A thread's only op is picked early while fe delivers its next op. The
       base writes the arriving op into the buffer, but an outcome computed
       from registers alone does not see the arrival, so the op and its
       credit are lost and the thread hangs. A request credit leaks the same
       way when the LSU accepts a request of the group in that cycle.
     - serious
     - The pick state of the early op is committed in the next cycle by the
       base's own logic, which reads the fe and request accepts as usual
       (Nosing-EXU Specification, section 12.2).
     - bench run hazards of the ECO revision, cases bypass_with_arrival
       (early pick in the cycle in which fe delivers to the same thread) and
       bypass_with_accept (early pick in the cycle in which the LSU accepts
       a request of the group, followed by a check of the request credits),
       in both groups
     - pass in eco-signoff-5
   * - EC-2 The list of changed endpoints is about seven times too short
     - Beside the pops, the R stage and the B-side pins, an early load must
       set its scoreboard bit, allocate its outstanding-load entry and mark
       its issue, and an early store must claim its completion slot. That
       makes 739 changed endpoints a group, about 1,480 in all, close to the
       1,438 of the first ECO revision. Built to the short list, an early
       store never completes, and a later reader of the early load's
       destination reads the old value.
     - serious
     - The deferred commit. Only the commit register, r_valid_q, the R-stage
       fields and the B-side read see the port, and the base's own logic
       sets the pick state in the commit cycle.
     - bench run hazards of the ECO revision, cases bypass_store_completion
       (an early store checked to completion) and bypass_load_reader (an op
       that reads the early load's destination, arriving before the
       transfer, in its cycle, in the commit cycle or in the cycle after),
       in both groups
     - pass in eco-signoff-5
   * - EC-3 A second memory op commits beside the early one
     - Only the early op's thread is held in the commit cycle. With 15 of 16
       outstanding-load entries used and one request credit left, a load of
       another thread picked in that cycle commits with the early load. Both
       take the same entry, and one return is dropped as stray.
     - serious
     - The group's base pick is held in the commit cycle.
     - bench run hazards of the ECO revision, case bypass_last_credit (an
       early load with one request credit and one entry left while another
       thread of the group has a ready load), in both groups
     - pass in eco-signoff-5
   * - EC-4 No margin at the R-stage clock-gate enable
     - From the port to the gate enable, 60 ps of wire, 165 ps of compare
       and fire, 55 ps of OR, 120 to 160 ps of fan-out and 55 ps of select
       take all of about 456 ps.
     - serious
     - The R-stage gate opens when any thread is eligible, which needs an
       empty or held base pick, so no gate enable sees the port. The tag's
       thread bits select the R fields in parallel with the compare, and the
       fire reaches only the commit register and r_valid_q.
     - placed and signed-off timing at SS of every path from
       lsu<g>_load_valid and lsu<g>_load_tag, runs eco-7 (layout timing by
       ``make eco-paths``) and eco-signoff-5 (sign-off)
     - worst port path +26.8 ps at SS on eco-7 (lsu1_load_tag into
       load_wants_q of group 1). In eco-signoff-5 no port path is among the worst, and the whole block has
       +23.8 ps at SS
   * - EC-5 A 2:1 select after each base cone breaks the base's own paths
     - The base pick's empty outcome reaches those endpoints with +48.6 ps,
       and an AO22 select costs about 55 ps.
     - serious
     - The early terms join the base's last gate (AO21 to AO211, about
       10 ps). The ECO's run record gives the slack of the base's worst pick
       path before and after.
     - signed-off timing at SS of the base's worst pick path, before and
       after the ECO, runs route-10 and eco-7 (``make eco-paths``) and
       signoff-8 and eco-signoff-5 (sign-off)
     - worst pick path +100.6 ps before (route-10) and +14.6 ps after
       (eco-7) at SS. The ECO's new drivers of the candidate and issue cost
       about 100 ps, not 10. The whole block has +42.7 ps at SS in signoff-8 and +23.8 ps in
       eco-signoff-5
   * - Pick of group 1 far from the load-return pins
     - The pick of group 1 sits about 100 um from the load-return pins, not
       beside them.
     - minor
     - The budget counts 80 ps of buffered wire (Nosing-EXU Specification,
       section 12.2).
     - the port timing of EC-4
     - +26.8 ps from lsu1_load_tag and +74.5 ps from lsu1_load_valid on
       eco-7
   * - Eligibility in registers
     - Eligibility registered per thread would add eight flops.
     - minor
     - Eligibility is computed in the fire cycle from registers.
       early_allow_q and the commit register of each group are the only new
       flops.
     - equivalence of the ECO netlist with the patched RTL, and the flop
       count of the ECO netlist
     - four new flops (early_allow_q and early_commit_q of each group), and
       both proofs of eco-7 pass
   * - Completion slot of an early store
     - A load claims no completion slot at its pick, but a store does, and
       an early store is committed a cycle late.
     - minor
     - The store's slot is claimed in the commit cycle at LAT_ALU - 1. A
       store is eligible only while the group's MAU op is not ending, and a
       return taken beside an eligible store while the next slot is taken
       claims its write a cycle later, so no claim of the commit cycle takes
       that slot. The assertion commit_slot_free checks it.
     - the EC-2 case of an early store checked to completion, and the
       assertion in every bench run of the ECO revision
     - pass in eco-signoff-5
   * - Lower density beside the integer banks
     - The lower density beside the integer banks was not built.
     - minor
     - Not needed. The patch is expected near 150 cells, and the first trial
       placed 3,460 cells with 162 base cells moved.
     - placement of the ECO, base cells moved against the 1% limit
     - eco-7 added 1,431 cells (799 gates) and moved 3 base cells, within
       the 1% (574)
   * - R stage driven from the port
     - The fallback still drove the R stage from the port.
     - minor
     - The R-stage gate enable no longer reads the port.
     - the port timing of EC-4
     - no clock-gate enable reads the port, and the worst port path is that
       of EC-4
   * - Early pick in the commit cycle (changed after the review)
     - Loads of two threads return in consecutive cycles, each with a
       dependent store. With the whole group held in the commit cycle, the
       second store takes four cycles instead of two. Letting an early op
       fire in the commit cycle brings a hazard of its own, because the
       commit takes its request credit and outstanding-load entry in that
       same cycle.
     - serious
     - A further early op of another thread may fire in the commit cycle
       only if the commit leaves it a request credit (a count of at least
       two) and a load is not picked early beside the commit of a load. The
       committed thread is excluded. The base pick stays held, so the fix of
       EC-3 stands.
     - bench run hazards of the ECO revision, case back to back (Nosing-EXU
       Specification, section 13.5) and the case of EC-3, in both groups
     - pass in eco-signoff-5

Review of the spare cells and the metal-only revision
=====================================================

The spare cells of the base (Nosing-EXU Specification, section 10.9) and the
metal-only revision (section 14) were reviewed against the requirements, the
plan and the built ECO revision. Table 4 gives each finding, the fix or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 7 24 17 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - MR-1 Spare flops stop the ECO script and the equivalence jobs
     - A clean build of the base with spare scan flops (data tied low) gives
       a routed netlist whose spare flops have no twin in the ECO
       revision's synthesized netlist. The ECO script stops on a base
       register missing from the new netlist, so neither the ECO revision
       nor the metal-only revision can be rebuilt, and both equivalence
       jobs refuse registers that nothing reads with scan shift off.
     - serious
     - Every spare is named spare\_. The ECO script leaves those cells out
       of the base's registers and of the nets that a patch may reuse,
       lets the scan links that they drove run free, and never takes a
       spare flop as a new flop's scan neighbour. The equivalence jobs take
       unused spares off the candidate's copy, with the reason in their job
       files, and an unused spare flop stays there as a buffer on its chain.
     - the placed netlist's proof (``make equivalence``) on route-11, both
       ECO proofs (``make eco-equivalence``) on eco-12, the metal-only
       revision's proofs (``make metal-equivalence``), and rebuilds of all
       three revisions from clean checkouts
     - placed netlist equivalent with 364 unused spares taken off; both ECO
       proofs pass on eco-12 and both metal-only proofs on metal-4. The ECO
       script first stopped on a hold buffer whose driver was a dropped
       spare flop, which is now fixed. From clean checkouts, make-signoff-3
       rebuilt the base and the ECO revision byte for byte and passed the
       ECO's proofs, and release-metal-1 rebuilt all three revisions byte
       for byte and passed the metal-only proofs
   * - MR-2 The spares' ties meet the tie repair, and the spares break the
       utilization band
     - The islands exist before the scan stitch, so the tie repair of the
       place stage meets their TIELO loads and stops on a dont_touch spare.
       Left free, every tied pin takes a tie of its own, and with about 55
       islands the placed utilization reaches about 54.7% against the
       floorplan check's 54.5% top. Islands that are not fixed are moved by
       the timing-driven placement, so the grid is lost.
     - serious
     - The islands are fixed (FIRM) right after the first global placement.
       Each island ties its gates to one TIELO and one TIEHI of its own on
       dont_touch nets, 28 islands and 364 cells in all. The floorplan
       check counts them in the utilization, raises the band's top by their
       area with the reason written, and fails on an island off its grid.
     - the place stage of route-11 and ``make check-floorplan`` and
       ``make check-floorplan-fails`` (island 05 moved by 20 um)
     - place stage passes with the spares. Utilization 54.57% against a top
       of 54.71% (54.5% and 0.21% of spares), every island on its grid
       point; the bad copy fails with each cell of island 05 off its grid
       point
   * - MR-3 A single flop for CORE_CTRL takes the wrong data
     - The register block registers each write decode in the address phase
       and writes in the data phase. With one flop decoding 0x014, a
       THREAD_EN write with data 0xFF in its data phase, while the CORE_CTRL
       write's address phase is on the bus, sets EARLY_DIS although 0 was
       written, and a read right after the write misses the new value.
     - serious
     - CORE_CTRL takes a registered write decode and the bit, two hclk
       flops, and is read at its next value, as the block's other
       registers are. With the synchronizer the change needs four flops.
     - bench run enables of the metal-only revision: at each of eight
       enable changes under load, THREAD_EN and CORE_CTRL written back to
       back with different values of bit 0, in alternating order, each
       register read right after its write or the other one's
     - pass in the bench check of the metal-only sign-off configuration
       and in the four-state simulator;
       fails on a copy with the decode taken in the address phase, and on
       one that reads the stored bit
   * - hresetn alone
     - An hresetn alone turns the early pick back on while the core runs.
     - minor
     - Stated in the register table and the reset table of the Nosing-EXU
       Interface. Software writes CORE_CTRL again after an hresetn, as it
       does THREAD_EN. core_rst_n alone keeps the bit, and the synchronizer
       is set in the core's reset.
     - bench runs reset_ahb (bit set, hresetn alone in traffic, a write of
       the bit offered in the reset, CORE_CTRL read after it and the early
       pick measured) and reset_core (bit set, core_rst_n alone in
       traffic, CORE_CTRL read in and after the reset and the early pick
       measured)
     - pass in the bench check of the metal-only sign-off configuration
       and in the four-state simulator;
       fails on a copy whose bit the hresetn leaves, and on one whose bit
       the core's reset clears
   * - D input of early_allow_q
     - early_allow_q's D input lies on the load-return port's path through
       the port's capture, where a metal-only change cannot size anything.
     - minor
     - The bit gates the register's output side in a kept gate,
       early_closed, and the D input stays as the ECO revision has it. The
       patch takes the register's output in the ECO revision for the kept
       gate, so the base pick's late candidate passes no spare gate. The
       ECO's port and pick paths are timed on the metal-only layout against
       the ECO revision's.
     - bench runs hazards and workload (load-to-address three with the bit
       set and two with it clear, and writes that reach the core in the
       fire cycle and in the commit cycle of an early pick), the assertion
       early_off_no_fire in every run, and ``make metal-paths`` on metal-4
       against eco-12
     - the function passes in the bench check of the metal-only sign-off
       configuration and in the four-state simulator, and fails on copies
       without the gate, without the synchronizer or with the commit
       gated. Every port path keeps its slack of eco-12 on metal-4, and the
       pick's worst path goes from +5.9 to +6.2 ps. A gate after the whole
       eligibility (metal-2) had cost 133.5 ps
   * - Slew of a long wire from a spare flop
     - An unbuffered wire from an X1 flop reaches the 320 ps slew limit at
       SS at about 120 um.
     - minor
     - The binding passes a spare buffer near each far group of sinks of a
       patch net that spans more than 80 um or has six sinks or more.
     - metal-1 (no buffers) and metal-4, and the electrical check of the
       metal-only sign-off
     - in metal-1 the synchronizer's second stage drove 45.2 fF to both
       groups with a slew of 508 ps. In metal-4 four spare buffers split
       the two long nets, and the layout meets setup and hold

Review of the 900 MHz speed grade
=================================

The 900 MHz grade (Nosing-EXU Specification, section 15) was reviewed
against the requirements, the plan and the released records before its
first synthesis. Table 5 gives each finding, the fix or the reason for
none, and the test or run that covers it. Slacks in the failing cases are
the released figures less the 65 ps of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 14 24 7 24 17 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - SG-1 The released patches keep the ECO's structure
     - The ECO patch puts dont_touch on ten nets of the pick and keep on
       two, and the metal-only patch keeps two more. A fresh synthesis of
       the metal-only copy rebuilds the ECO's selects gate for gate, with
       the commit term after each whole base select, and the pick's
       candidate and issue paths of metal-4 fall to about -58 ps.
     - serious
     - The grade's patch takes off the 14 attributes that the released
       patches add and changes no logic. The grade's synthesis is proved
       equal to the grade's RTL and to the metal-only RTL.
     - ``make fast-rtl-equivalence`` and its refusal case; fast-place-1
       and fast-place-2 with the paths by group (``make fast-paths``)
       against metal-4
     - both proofs pass, and the faulted RTL is refused. The pick state
       keeps +55.8 ps placed and +35.9 ps routed at 1.111 ns, against
       +6.2 ps for metal-4 at 1.176 ns; clock-gate enables +74.2 ps
       against +7.9 ps
   * - SG-2 The floorplan keeps every ECO point's driver
     - The floorplan marks the drivers of ten ECO points dont_touch and
       synthesis keeps their nets and the pick's border, so the commit
       joins and the 128 operand-A selects cannot be sized, and the
       operand-A path stays near -59 ps.
     - serious
     - The synthesis and floorplan point lists are files that each build
       names (flow/points/); the grade names none, so it keeps no point, no
       point driver and no pick border. The released revisions keep theirs.
     - released-rebuild-1 and make-signoff-4 (release 1.3, clean
       checkout), and the grade's placed and routed paths
     - the base, ECO and metal-only netlists, DEF, GDS and abstracts
       rebuild byte for byte; operand registers +45.9 ps and read address
       and select +59.8 ps routed at 1.111 ns
   * - Load-return port window
     - The window of the load-return ports falls from 646 to 610 ps, so
       lsu0_load_tag goes from +26.0 to about -10 ps, and the pins cannot
       move.
     - minor
     - Setup repair at placement to a 30 ps margin (flow/fast_settings.tcl),
       which sizes and moves to SLVT the tag compare's gates. No placement
       constraint was needed.
     - fast-place-1 (released place stage) and fast-place-2
     - load returns -52.5 ps in fast-place-1, +60.0 ps in fast-place-2 and
       +48.3 ps routed
   * - Band top of the placed utilization
     - The metal-only RTL adds about 32 um2, which with repair puts the
       grade at or over the released band top of 54.71%.
     - minor
     - The floorplan check takes a top of 55.2% (before the spares' 0.21
       points) for the grade, with the reason written. The released band
       stays.
     - ``make fast-checks`` (check-floorplan with FLOW_GRADE=fast)
     - 54.58% against 55.41%; the released base stays at 54.57% against
       54.71%
   * - Loss from placement to routing
     - This block has lost 20 to 30 ps from placement to routing, so a
       placement at -10 ps can route near -40 ps.
     - minor
     - The grade is routed when its placement keeps that margin, and after
       a third attempt regardless.
     - fast-place-2 and fast-1
     - routed on the second placement, which kept +51.2 ps; routing cost
       23.2 ps
   * - Crossing and reset bounds as long as the period
     - With the crossing and core_rst_n bounds at 1,176 ps, the 850 MHz
       period and longer than the grade's 1,111 ps, a crossing wire of
       1,150 ps meets them and brings a THREAD_EN bit to its first stage
       after the 56 ps setup of the next core_clk edge, so the bit reaches
       the pick at the fourth edge after the write, not the second or
       third.
     - minor
     - One variable, sync_bound, sets them to the core_clk period less
       the first stage's largest setup at SS (56 ps) and a 15 ps margin:
       1,105 ps in the 850 MHz constraints and 1,040 ps in the grade's.
       The frozen 850 MHz layouts keep the constraints they were built
       with and are signed off with 1,105 ps.
     - the crossings, constrained and exceptions checks of fast-signoff-1,
       signoff-10, eco-signoff-8, metal-signoff-2 and lp-signoff-2, and
       crossing-1 (``make crossing-report``) on the four 850 MHz layouts
     - pass, with max_delays_ns 1.04 and 1.105; the longest crossing path
       of the 850 MHz layouts is 307.8 ps, on EARLY_DIS in the metal-only
       revision
   * - A timing patch that moves a cycle would pass the bench
     - The bench accepts either order where the order is free, so a change
       that moved a load's slot claim by one cycle would pass it and still
       change the completion port.
     - minor
     - Each RTL change of the grade passes a lockstep simulation against
       the metal-only RTL that compares all 33 outputs at six points of
       every cycle of both clocks over the random, hazards, mau and both
       reset runs.
     - ``make fast-lockstep`` and ``make fast-lockstep-fails``
     - 0 mismatches over 50,150 core_clk cycles; refuses a copy with
       hrdata driven in a write's data phase (which the bench passes) and
       one with a late early store
   * - Power and IR drop rise with the clock
     - The macros' Liberty power also rises with the clock, so the grade
       draws about 142 mW and drops about 2.9% against 3%.
     - minor
     - Estimate corrected; straps to be strengthened within the same
       supply pins if the drop exceeds 3%. The integration notes give the
       grade's current.
     - the power and IR checks of fast-signoff-1
     - 141.6 mW and 2.87% (20.1 mV); no strap change needed
   * - The spare grid follows the macro rows
     - The spare grid is derived from the macro rows, so it cannot stay
       fixed if the macros move.
     - minor
     - The grid is computed from the macro rows in every build, so it
       moves with them.
     - ``make fast-checks`` (spare_islands item)
     - the grade keeps the released macro rows, so the grid did not move;
       28 islands on their grid points
   * - Three sign-off runs at once
     - Three sign-off runs at once have run the machine out of memory.
     - minor
     - make signoff runs the base and the ECO revision side by side, then
       the metal-only revision, the grade and the low-power revision one at
       a time.
     - make-signoff-4, the release run of release 1.3; make-signoff-6 and
       make-signoff-7, the release runs of release 1.5
     - make-signoff-4: the base and the ECO revision signed off side by
       side with the metal-only revision and the grade building, then the
       metal-only revision and the grade alone; no run ran out of memory,
       and the run took 138 minutes. make-signoff-6 ran the grade and the
       low-power revision side by side, and the machine ran out of memory:
       the low-power run's routing check lost its tile job. make-signoff-7,
       with the last three one at a time, signed off all five
       configurations with no run out of memory in 200 minutes
   * - The bench's landing sweep at 1.111 ns (found in fast-bench, not in
       the review)
     - The hazards run posts each CORE_CTRL write a fixed number of core
       cycles before the fire cycle and moves its three sweeps by whole
       cycles. At 1.111 ns no write that clears EARLY_DIS lands in group
       0's commit cycle, so the bench's check of its own sweep fails, on
       the metal-only RTL as on the grade's, and gate-level simulation,
       coverage and mutants stop on that run.
     - serious
     - The grade's patch schedules the sweep from the two clocks' periods:
       each sweep ends the data phase in a chosen cycle after the post, and
       the fire cycle and post time follow (specification, section 15.7).
       The released revisions keep the locked testbench.
     - fast-landing-1 (``make fast-landing``), ``make fast-landing-fault``
       and fast-signoff-3
     - the fire and commit cycles are each met 3 times both ways in both
       groups at 1.000, 1.060, 1.111, 1.176 and 1.250 ns; a copy that drops
       the base pick as EARLY_DIS clears is unseen under the old schedule
       and refused under the new
   * - Synchronizer stages far apart (found after release 1.3, not in the
       review)
     - The placer pulls each second stage toward its loads. In fast-1 the
       stages of thread enable 5 and of the core reset stood 129 and 101 um
       apart, and in the released revisions 133 and 114 um, whose wires
       take about 230 ps of the time to resolve.
     - minor
     - The grade joins each pair, legalizes and fixes it after the first
       placement and before the scan chains are stitched, and the flow
       stops on a pair more than 4 um apart. Joined after the
       timing-driven placement (fast-2), the first stages' scan wires took
       repair buffers onto the path. The released revisions stay as they
       are.
     - sync-1 and sync-2 (``make sync-report``) on fast-2, fast-3 and the released
       layouts
     - fast-3: every pair within 0.54 um and at least 896.7 ps to resolve
       at SS; fast-2: within 0.92 um but 553.1 ps; released revisions at
       least 712.5 ps (Nosing-EXU Integration Notes, section 12)

Review of the low-power revision
================================

The low-power revision (Nosing-EXU Specification, section 16) was reviewed
against the requirements, the plan, the released records, the RTL and the
Liberty views of the macro and the clock gate before its first synthesis.
The power estimate and the 80 mW bound were recomputed and stand. Table 6
gives each finding, the fix or the reason for none, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 7 24 17 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - LP-1 A bare clock gate cannot drive a macro clock pin, and exact
       read enables lose 115 to 215 ps at the gate
     - rclk and wclk take 25 fF each. ICGx1 at SS gives about 370 ps of
       slew into the pin and its wire, above the 320 ps limit. With the
       pin's arrival level with its launching registers, the gate's enable
       is checked a gate and buffer delay ahead of ren_in with a 71 to
       79 ps setup, so a read enable from the pick's candidate needs 115
       to 215 ps more than ren_in has, against about +20 ps on the
       read-address paths of metal-4.
     - serious
     - Each gate is sized to ICGx4 and placed beside its pin, and the
       per-pin buffer drives the gate's clock input. Every read gate's
       enable comes from registers (an enabled thread of the bank whose
       head op is valid and reads that file on that port), and ren_in
       stays exact.
     - lp-1 with ``make lp-paths``; the clocks and electrical checks of
       lp-signoff-1
     - gate enables +374.2 ps placed and +187.9 ps routed; every gate 2.7
       to 3.6 um from its pin; worst slew 213.5 ps at SS against 320 ps,
       and every macro pin passes the clock and electrical checks
   * - LP-2 Gating copy b's read clock by ren_b puts the load-return port
       into eight gate enables, and a superset of ready threads drops the
       early store's read
     - ren_b takes the early fire's term, which compares the load-return
       tag, so the port would reach a gate enable with about 0 ps left. A
       superset of ready threads never covers the early op, whose base
       register is pending. In the workload's load-to-address step the
       store fires early and reads its data through copy b of bank 0, and
       with no rclk edge lsu0_req_data carries the macro's last read.
     - serious
     - The read superset is taken from valid head ops, which include the
       early op, and no port reaches a gate enable. An assertion in the
       macro wrapper checks in every bench run that each gate is enabled
       whenever its port enable is set.
     - ``make lp-gate-faults`` and ``make lp-lockstep-fails`` with the
       early_store_read copy; the bench of lp-signoff-1
     - the faulted copy fails 7 of 12 bench runs on the assertion and 3 of
       6 lockstep runs, first on lsu0_req_data; the revision passes every
       run with no assertion
   * - A missed read whose data no output uses
     - The lockstep compares outputs, so it cannot refuse a gate that
       misses the read of a losing candidate or of an operand taken from
       a bypass.
     - minor
     - The gate assertion is the check for these reads.
     - the unused_read copy in ``make lp-gate-faults`` and
       ``make lp-lockstep-fails``
     - refused by the assertion in 8 of 12 bench runs; unseen by the
       lockstep in all 6 runs, as expected
   * - wclk's lead at the gated pins
     - Balancing every gated pin with the read-side registers would remove
       wclk's 40 ps lead, and the base measured 6 to 14 ps of write hold at
       FF with that lead.
     - minor
     - The clock-tree step keeps rclk level with the read-side registers
       and wclk 40 ps ahead of the write-side ones, through each gate.
     - ``build/lp/flow/reports/4_cts_macro_clocks.txt`` and the routed
       clock report of lp-1; hold at FF in lp-signoff-1
     - every pin within 11.7 ps of its target at the tree; routed wclk
       34.3 to 58.0 ps ahead at SS; no hold buffer on a write input
   * - Load-to-address goals in the revision's limits
     - The first limits of the revision lacked the two load-to-address
       goals that the grade's limits carry.
     - minor
     - nosing_exu_lp.limits.toml carries both.
     - the goals check of lp-signoff-1
     - 2 cycles with EARLY_DIS clear and 3 with it set
   * - The tree's taps with gated pins
     - With gates in front of the pins, the clock-tree step would find
       only each gate's output as a pin's tap.
     - minor
     - The step takes each gate's clock input off the clock net and sets
       the pin's arrival through its gate.
     - lp-1 (``flow/cts.tcl``); the base rebuilt with the changed step
     - 36 pins through their gates; the base's and the grade's layouts
       rebuilt byte for byte
   * - Read enables follow the candidate, not the issue
     - In the FP add window both groups read in every cycle, which the
       first power estimate left out.
     - minor
     - The estimate uses the recomputed rates and the superset's extra,
       about 70 mW against the 80 mW bound.
     - the power check of lp-signoff-1 (``make lp-figures``)
     - 71.70 mW, of which the read supersets take 7.55 mW
