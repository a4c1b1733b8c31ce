=====================================================================
r10: make signoff end to end from a clean checkout of the final flow
=====================================================================

1. Run
======

``make signoff NUM_CORES=12`` ran from a clean checkout of commit c1fae5c
(RTL of db04986, the frozen RTL; flow of 6f83b6c and d41036a) in an empty
build folder, through synthesis, placement, the clock tree, global and
detailed routing, the VT-swap ECO, finish, GDS, the hand-off views, the
sign-off command and the project's own checks, with no stage resumed by
hand. It started at 03:43 and the sign-off verdict was written at 06:50;
the target ended with exit status 0 at 07:07, 3 h 24 min in all (peak
memory 21.1 GB). Detailed routing took 1 h 50 min on twelve threads with
nothing else running.

The run repeats r08 exactly. The databases after placement, the clock
tree, global route, detailed route, the ECO's fill and finish
(``3_place.odb`` to ``6_final.odb``), the route guides, the final netlist
and the hand-off LEF, Liberty models and SDC files are byte-for-byte the
same as r08's (``cmp``). The GDS and SPEF files differ only in their time
stamps: the SPEF in its ``*DATE`` line, and the GDS in 190 BGNLIB and
BGNSTR records, with all 7,207,728 records compared. Placement also equals
r07's, which ran on six threads, so the thread count does not change these
stages' results. The pictures ``r08_routed.png`` and ``r08_congestion.png``
and the paths in ``r08_worst_paths.txt`` show this layout.

2. Sign-off verdict
===================

The command ended with::

    SIGNOFF PASS vqe: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

``signoff/pending`` is empty. record passed: all 23 figures in
``runs/signoff.csv`` (written by r09 on r08's layout) were measured again
within their tolerances, most of them equal.

==================  =====================  =====================
Mode / corner       Setup WNS (TNS)        Hold WNS
==================  =====================  =====================
func SS             +10.7 ps (0)           +29.8 ps
func TT             +134.7 ps (0)          +20.0 ps
func FF             +185.3 ps (0)          +8.8 ps
shift SS            +559.6 ps (0)          +29.8 ps
shift TT            +683.7 ps (0)          +20.0 ps
shift FF            +751.9 ps (0)          +8.8 ps
==================  =====================  =====================

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               39,180
Placed standard cells           48,953, plus 3,176 taps and 10 macros
Cell area                       7,278.1 um2 standard cells, 5,698.2 um2
                                macros, 59.8% of the core
Die and core                    183.3 by 122.9 um; core 181.1 by 120.7 um
Detailed route                  15,338, 1,933, 1,103, 38, 5, 5 and 0
                                violations, 365,236 um of wire
ECO                             18 SL swaps
Routing and DRC                 0 router violations, 0 shorts, 0 of
                                49,683 nets open; 0 DRC markers (258
                                rules); LVS passed
Static IR drop                  1.69% (10.64 mV) on VDD, 1.68% on VSS
Power, workload                 84.61 mW (62.57 mW SRAM, that is
                                28.57 mW of the macros' typical
                                Liberty power and 34.00 mW that
                                the sign-off command adds at the
                                specification's 3 mW per
                                fakeram7_128x64 and 5 mW per
                                fakeram_256x128; leakage 1.82 mW,
                                clock 5.33 mW)
Clock slew at TT                58.3 ps against 60, 0 of 7,516 pins over
Worst slew                      0.315 / 0.307 / 0.317 ns at SS / TT / FF,
                                against 0.32
Port skew, clk_core             43.7 ps at SS against 50
==============================  ==========================================

The views' constraint sessions report +10.71/+29.80 ps at SS and
+185.27/+8.77 ps at FF, as sign-off does; the model sessions, without the
ports' driving cells, -0.21/+1.76 and +184.20/-6.02 ps (section 4).

3. Own checks
=============

Run by ``make signoff`` after the command, on the same layout:

- reset X (Icarus, four-state): PASS, 78 reset samples, 50 clk_core and 50
  clk_cfg cycles free of X.
- latency check: PASS.
- scan shift through the routed netlist: PASS, 8 chains shift with their
  traced length and polarity (7,512 of 7,516 registers on chains, the 4
  synchronizer registers off them).
- clock report: PASS, clk_cfg - clk_core at the register file +18.9 ps at
  SS and +12.7 ps at FF (limit 30 ps); clk_core registers at SS 297.2 to
  398.6 ps (101.4 ps spread, gated and free branches together), SRAMs
  396.2 to 433.8 ps.
- power ratios (cell power at SS, final netlist, extracted parasitics):
  PASS, idle 13.9% (3.065 of 22.038 mW, limit 15%), partial 24.3% (5.347
  mW, limit 40%); workload total 84.605 mW, of it 62.567 mW SRAM.
- SLVT share: PASS, 6.97% (3,413 of 48,953 cells, limit 28%).

4. Open items traced on this layout
===================================

The layout is r08's, so these traces were made on r08's database and
sign-off files, with single-thread OpenROAD sessions.

Model session hold at FF, -6.02 ps. The path is u_csr.g_counter[2]
count_q[7] (clk_core) to u_csr.cfg_rdata[7] (clk_cfg), the counter read
into the configuration read register. Without the ports' driving cells,
clk_core's input edge is sharp and its launch comes 15 ps earlier than in
sign-off's session, while clk_cfg, behind its own delay chain of ten
BUFx4 cells, moves by about 1 ps. The same path with the driving cells
reads +8.77 ps, sign-off's figure. The path stays inside the block and is
not an arc of the model. A top that drives clk_core with a sharper edge
than the specification's driving cell shifts this crossing the same way:
the hand-off keeps the driving cells of the block's constraints.

Idle power ratio, 13.3% in r07 and 13.9% here. Per instance, from
sign-off's power files of the idle run: the 75 leaf buffers added by the
leaf split take 0.200 mW, and the leaf buffers that they split take 0.079
mW less, on a cell total that rose from 2.928 to 3.065 mW. The split
buffers hang on clk_core's free tree ahead of the clock gates, so they
toggle in idle too. Flop and logic power did not change (0.816 and 0.803
mW against 0.818 and 0.804).

Clock slew at TT, 58.3 ps against 60. The worst pin is
g_lane[3].u_lane.group_open_q, a register that hangs directly on the
second level of the register tree (clknet_2_1_0_clk_core_regs): one
BUFx8 drives seven leaf buffers, two split buffers, a CKINVDCx11 dummy
load and this register over about 70 um, 41 to 46 fF. The leaf buffers
on the same net see 60.6 to 69.3 ps at their inputs, which the limit on
register clock pins does not cover. A BUFx12 at that node, or the
register moved behind a leaf, would widen the margin; neither is in
this flow.

5. What stays open
==================

- The margins at three limits are thin: clock slew 58.3 ps against 60,
  the worst slew 0.317 ns against 0.32 at FF, and clk_core port skew
  43.7 ps against 50.
- Mutant 97 survives; it is an equivalent mutant (reason in the r05
  record).
