=========================================================
r07: make signoff end to end from a clean checkout
=========================================================

1. Run
======

``make signoff VARIANT=base NUM_CORES=6`` ran from a clean checkout of commit
1468014 (RTL of db04986, the frozen RTL) in an empty build folder, through
synthesis, placement, the clock tree, global and detailed routing, the
VT-swap ECO, finish, GDS, the hand-off views, the sign-off command and the
project's own checks, with no stage resumed by hand. It started at 20:25 and
the sign-off verdict was written at 02:10 the next day. Detailed routing took
4 h 9 min on six threads; a second detailed route (r08) shared the machine
for all of it.

The run repeats r05 and r06 to the last digit reported: the same 39,180
synthesized cells, 5,042 hold buffers at the tree and 180 at global route,
the same router counts (16,414, 2,179, 1,364, 45, 14, 14, 0), the same 14
SL swaps in the ECO and the same sign-off figures. The flow is thus
reproducible from the committed files with the thread count pinned.

2. Sign-off verdict
===================

The command ended with::

    SIGNOFF FAIL vqe (not signed off): 26 passed; failed: record; open:
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults

- clocks, open: clock slew at TT 211.2 ps against 60 at 107 of 7,516 pins
  (g_lane[0].u_lane.group_sum[20]), func and shift; under the pending rows.
- electrical, open: slew 0.4187 ns against 0.32 at 30 pins at SS (hold13170
  into g_lane[1] operand_weights_q[17]), 0.3235 ns at 4 pins at TT and
  0.3316 ns at 12 pins at FF (the u_actbuf clock gates' SE pins), both
  modes; under the pending rows.
- record, failed: ``runs/signoff.csv`` still holds r04's figures (cell area
  7,471 um2 against 7,285.5, power 80.57 mW against 84.55, and two bench
  figures that r04 did not have).
- ir passed (1.69%, 10.65 mV), as did routing (0 violations, 0 opens, 0
  shorts), DRC (0 markers), LVS, slack, power, gatesim, coverage, mutants,
  equiv and the rest.

==================  =====================  =====================
Mode / corner       Setup WNS (TNS)        Hold WNS
==================  =====================  =====================
func SS             +2.7 ps (0)            +19.6 ps
func TT             +138.1 ps (0)          +19.3 ps
func FF             +190.0 ps (0)          +9.0 ps
shift SS            +559.6 ps (0)          +19.6 ps
shift TT            +684.4 ps (0)          +19.3 ps
shift FF            +751.5 ps (0)          +9.0 ps
==================  =====================  =====================

Other figures: 49,106 placed standard cells, 7,285.5 um2 of standard cells
and 5,698.2 um2 of macros, 59.8% of the core, die 183.276 by 122.85 um;
workload power 84.55 mW (62.57 mW SRAM, of which 34 mW is the
specification's 3 or 5 mW per macro that the sign-off command adds to the
macros' Liberty power, leakage 1.82 mW, clock 5.15 mW); 32,902 timed endpoints.

3. Own checks
=============

Run by ``make signoff`` after the command, on the same layout:

- reset X (Icarus, four-state): PASS, 78 reset samples, 50 clk_core and 50
  clk_cfg cycles free of X.
- latency check: PASS.
- scan shift through the routed netlist: PASS, 8 chains shift with their
  traced length and polarity.
- clock report: PASS, clk_cfg - clk_core at the register file +27.4 ps at
  SS and +18.0 ps at FF (limit 30 ps).
- power ratios (cell power at SS, final netlist, extracted parasitics, each
  bench run's steady window): PASS, idle 13.3% (2.928 of 21.977 mW, limit
  15%), partial 23.8% (5.228 mW, limit 40%).
- SLVT share: PASS, 7.09% (3,483 cells, limit 28%).

``make signoff`` took 6 h 4 min in all (real time), the own checks included.

4. Views
========

This checkout's views step still wrote the model constraints in a session
without parasitics; its model sessions read -39.12 ps of setup at SS and
-5.25 ps of hold at FF. The cause was found afterwards and is in commit
d41036a: the model constraints leave out the ports' driving cells, which
takes about 45 ps of insertion delay off clk_core and 3 ps off clk_cfg, so a
clk_cfg to clk_core path inside the block (u_csr.lane_enable to a u_load
clock gate) reads 42 ps tighter there. The views step now writes each
corner's constraints with the driving cells after that corner's extraction;
on r06's database those sessions report +2.71/+19.61 ps at SS and
+190.00/+9.01 ps at FF, as sign-off does.
