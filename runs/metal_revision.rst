.. ============================================================================
.. metal_revision.rst: the metal-only revision on the spare cells
.. ============================================================================

##################################
The metal-only revision
##################################

Runs metal-1 to metal-4 and metal-signoff-1 of ``runs.csv``, on the ECO
revision eco-12 (eco-signoff-7). The revision adds CORE_CTRL.EARLY_DIS
(Nosing-EXU Specification, section 14) by wires and vias alone.

1 Patch size
============

The patch is computed as the ECO's is and then mapped onto spare kinds
only, and the mapping refuses a patch that takes more than half of the free
spares of one kind. Table 1 gives the patches in the order they were made.

==============================================  ========  ===========  ======================================
RTL of the revision                             Computed  Spare gates  Outcome
==============================================  ========  ===========  ======================================
gate on early_allow_q's output, ECO nets named  330       894          refused; the gated net had no
eco. (eco-10)                                                          namesake, so the early pick was rebuilt
the same, ECO nets named as in the RTL (eco-12) 58        139          refused, NAND2 35 of 28
gate after the eligibility's terms              38        84           metal-1
the same, read data kept                        27        49           metal-2
gate at early_allow_q's output, named for it    20        37           metal-4
==============================================  ========  ===========  ======================================

The first patch rebuilt the early pick because the ECO flow named every net
it added eco. and the netlist's name, so the revision's kept eligibility
nets had no namesake in the ECO revision. The ECO flow now keeps a net's
RTL name (run record Spare cells in the base, section 4). The second patch
still rebuilt the eligibility around the gated register output and the
select of the read data.

2 Timing
========

metal-1 gated each thread's eligibility after all its terms and missed
setup at SS by 230.7 ps. The worst path ran from haddr[9] (in at 1,250 ps)
through the select of hrdata[0], rebuilt on eight spare gates in islands 17,
26, 25, 08, 02, 03, 11 and 04. The synchronizer's second stage, an X1 spare
flop, drove 45.2 fF to both groups with a slew of 508 ps::

    spare_04_flop_0/QN (SDFHx1_ASAP7_75t_R)    9  45.2  508.1  323.7  687.4 v
    spare_08_nand2_0/Y (NAND2x1_ASAP7_75t_R)   1  16.1  360.2  338.8 1026.2 ^
    ...
    -158.1   slack (VIOLATED)   g_group[0].u_ipipe.u_gate_r.u_icg/ENA

In metal-2 the read data of the other registers became a kept net to which
CORE_CTRL adds one term, and the binding passes a spare buffer near each far
group of sinks of a long net. It still missed by 133.5 ps, now in the pick:
the eligibility arrives late from the base pick's candidate, and the gate
after it put that leg through two spare gates into the R stage's clock-gate
enable::

    eco.u_pick._20331_/Y (AND3x1_ASAP7_75t_SL)   1   7.6   62.4   47.0 1057.3 v
    spare_05_nand2_0/Y (NAND2x1_ASAP7_75t_R)     1   7.7  135.0   83.9 1141.2 ^
    spare_14_inv_1/Y (INVx2_ASAP7_75t_R)         4   8.6   81.2   71.8 1212.9 v

metal-4 gates early_allow_q's output alone, as the plan puts it: the kept
gate early_closed is the register leg of the eligibility, and the points
file takes early_allow_q's output in the ECO revision for it, so the patch
moves the register's three readers to the new gate. metal-3 stopped at the
binding, because the patch still named the register's output by the kept
net's name; the names now go back to the ECO revision's before the patch is
written. metal-4 met setup at SS with +6.2 ps and hold at FF with +6.4 ps in
the layout's own timing. Table 2 gives the port and pick paths of both
revisions (``make metal-paths``, SS).

=====================  ============  ===================
Path                   eco-12        metal-4
=====================  ============  ===================
lsu0_load_valid        +28.5 ps      +28.5 ps
lsu0_load_tag          +26.0 ps      +26.0 ps
lsu1_load_valid        +63.9 ps      +63.9 ps
lsu1_load_tag          +31.1 ps      +31.1 ps
pick_cand group 0      +49.7 ps      +48.1 ps
pick_cand group 1      +5.9 ps       +6.2 ps
pick_issue group 0     +7.9 ps       +7.9 ps
pick_issue group 1     +14.3 ps      +14.3 ps
whole design           +5.9 ps       +6.2 ps
=====================  ============  ===================

3 Spares, nets and masks
========================

metal-4 used 45 spares: 11 inverters, 13 NAND2, 10 NOR2 and 3 AOI22 for the
37 gates, 4 buffers on long nets, and 4 scan flops. The decode and the bit
took spare_27_flop_0 and spare_27_flop_1 in an hclk island beside the
register block, and the synchronizer spare_02_flop_1 (first stage) and
spare_11_flop_0 (second stage) in the middle band. The binding's list is
build/metal/flow/spare_map.txt. 92 nets were routed again, and the router
changed the wiring of 5 more, with no cell added, removed, moved or
changed. The wiring check on metal-4::

    layer   nets  others  shapes added  shapes removed
    M1        92       0           157             120
    M2        94       2           717             422
    M3        84       4           880             212
    M4        75       5           785              75
    M5        52       4           690              92
    M6        35       1           341              41
    M7        19       0           125               9
    changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    PASS

The fix therefore costs the masks of M1 to M7 and V1 to V6. M8, V8 and M9
are unchanged.

Both proofs pass on metal-4: the revision's synthesis against the patched
RTL, and its final netlist against that synthesis register by register,
with the bound spare flops under their registers' names. The revision's
synthesis names hrdata's registers with another ending than the ECO
revision's, so the paired proof now compares register names without the
ending that synthesis chose.
