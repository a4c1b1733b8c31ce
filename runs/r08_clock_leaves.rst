=====================================================================
r08: clock leaves beside their sinks, slew repair after hold repair
=====================================================================

1. Run
======

The flow of commits 53243a6 and 6f83b6c (clock tree and global route) and
d41036a (views) ran from the placed database of r05's clean checkout, whose
synthesis and placement inputs are the same in every later commit: the tree
and global route on four threads, then detailed routing, the ECO, finish,
GDS, views, the sign-off command and the own checks through ``make signoff``
on eight threads. Detailed routing shared the machine with r07 for most of
its 3 h 15 min. The build folder's stage stamps were brought up to the new
inputs by hand before ``make signoff`` went on from the routed database; no
clean checkout of these commits has been run end to end (r07 did that for
1468014).

2. Diagnosis and changes
========================

==========================================  ==========================================
Finding in r05/r07                          Change
==========================================  ==========================================
Clock slew at TT 211.2 ps against 60 at     post_cts.tcl moves each leaf buffer to the
107 pins. Behind a clock gate the tree      centre of its sinks (177 moved), splits a
builder builds without sink clustering and  leaf whose sinks lie in two groups with a
leaves the last buffer on a branch point:   copy of its buffer on the same input net
g_lane[0] group_clock's BUFx12 stood 35 um  (75 split, e.g. slot registers on both
from its 14 flops. Global route keeps only  sides of an SRAM), and buffers far flops
the nets between tree buffers on M4 and     of a net that also drives tree buffers
up; a leaf net ran on M2 (120 segments)     (one group).
and M3 (71).
Slew at SS 0.419 ns at 30 pins (HB4xp67     route_repair.tcl after global route:
hold cells on long links) and 0.32-0.33 ns  repair_design with 20% slew and 10%
at the test_mode SE pins. The stock step    capacitance margins, test_mode's case
repairs slew before hold, and repair skips  lifted for it, then hold repair, then
a net under case analysis.                  the guides written anew (33 slew
                                            violations in 27 nets, then 11 hold
                                            endpoints).
The models' own sessions read -39.1 ps      The model constraints leave out the
setup at SS and -5.25 ps hold at FF.        ports' driving cells, taking 45 ps of
                                            insertion off clk_core and 3 ps off
                                            clk_cfg. Each corner now also writes its
                                            constraints with the driving cells after
                                            its extraction, and reports sign-off's
                                            slack there.
==========================================  ==========================================

At global route, timed at TT with the route's parasitic estimate in a
session of its own, clock pins over 60 ps went from 158 (worst 261 ps, on
r05's database) to 25 (98 ps) with the moves alone and to none (59.3 ps)
with the splits.

3. Flow figures
===============

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               39,180
Placed standard cells           48,953 (r07: 49,106)
Hold buffers                    5,230 at the tree, 163 and 11 at global
                                route (r07: 5,042 and 180)
Cell area                       7,278.1 um2 standard cells, 5,698.2 um2
                                macros, 59.8% of the core
Global route                    23.99% of resources, no overflow; setup
                                +1.33 ps, hold +19.65 ps in the flow's
                                timing
Detailed route                  15,338, 1,933, 1,103, 38, 5, 5 and 0
                                violations, 3 h 15 min on eight threads
ECO                             worst setup -8.7 ps before, +2.1 ps after
                                18 SL swaps (the flow's extraction)
==============================  ==========================================

4. Sign-off verdict
===================

``make signoff`` ended with::

    SIGNOFF FAIL vqe (not signed off): 26 passed; failed: clocks,
    electrical, record

Every check item of clocks and electrical passed; they failed only on the
eight pending rows under which nothing fails any more ("remove the row").
Clock slew at TT is 58.3 ps against 60 (g_lane[3] group_open_q, 0 of 7,516
pins over) in both modes, and the worst slew at SS, TT and FF is 0.315,
0.307 and 0.317 ns against 0.32 (_62309_/A). record failed on r04's
``runs/signoff.csv``. The pending rows are removed and the csv is written in
run r09 (section 6).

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

Routing 0 violations, DRC 0 markers, LVS passed, IR drop 1.69% (10.64 mV),
workload power 84.61 mW (62.57 mW SRAM, of which 34 mW is the
specification's 3 or 5 mW per macro that the sign-off command adds to the
macros' Liberty power, leakage 1.82 mW, clock 5.33 mW against r07's 5.15). Worst paths in
``r08_worst_paths.txt``; pictures ``r08_routed.png`` and
``r08_congestion.png``.

The views' constraint sessions report +10.71/+29.80 ps at SS and
+185.27/+8.77 ps at FF, as sign-off does; the model sessions, without the
ports' driving cells, -0.21/+1.76 and +184.20/-6.02 ps. The FF hold figure
of the model session was not traced to a path.

5. Own checks
=============

Run by ``make signoff`` after the command, on the same layout; the target
exited 1 only because the command's verdict was FAIL (section 4):

- reset X (Icarus, four-state): PASS, 78 reset samples, 50 clk_core and 50
  clk_cfg cycles free of X.
- latency check: PASS.
- scan shift through the routed netlist: PASS, 8 chains shift with their
  traced length and polarity.
- clock report: PASS, clk_cfg - clk_core at the register file +18.9 ps at
  SS and +12.7 ps at FF (limit 30 ps).
- power ratios (cell power at SS, final netlist, extracted parasitics):
  PASS, idle 13.9% (3.065 of 22.038 mW, limit 15%), partial 24.3% (5.347
  mW, limit 40%). The idle figure rose from r07's 13.3%; clock power rose from
  5.15 to 5.33 mW with 75 more leaf buffers. The rise was not analysed
  further.
- SLVT share: PASS, 6.97% (3,413 of 48,953 cells, limit 28%).

6. r09: pending rows removed, figures recorded
==============================================

``signoff run signoff/vqe.toml -D variant=base -j 8 --record`` ran on r08's
layout from the checkout of 93b3fab with ``signoff/pending`` emptied (as
committed with this record), and wrote its figures to ``runs/signoff.csv``.
It ended, after 21 min 26 s, with::

    SIGNOFF PASS vqe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The figures are those of section 4. record is not applicable in a run that
writes the record; the next run without ``--record`` compares with it.
