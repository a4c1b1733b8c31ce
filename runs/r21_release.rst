==============================================================
r21: port-register clock balance, release 1.2 build
==============================================================

1. Cause and fix
================

r20 failed one design check, the ``clk_core`` port skew at SS (60.0 ps
against 50 ps). Every register over the limit was one of the 64 head
registers of load skid entry 0, all behind the clock gate
``u_load.g_skid_data[0].u_head_gate``. On r20's routed database with the
SS extraction, the clock path of ``head_half_q[5]`` runs through one buffer
more than that of the same register of entry 1:

::

    delaybuf_3_clk_core/Y          (BUFx12, 13 loads)   1190.78
    clkbuf_leaf_16_clk_core/Y      (BUFx8)              1233.63
    clkbuf_near7354/Y              (BUFx4, 3 loads)     1266.24
    u_load.g_skid_data[0].u_head_gate.u_icg/GCLK        1292.36
    ...head_half_q[5]$_DFF_P_/CLK                       1351.28

    delaybuf_3_clk_core/Y          (BUFx12, 13 loads)   1190.78
    clkbuf_split7318/Y             (BUFx8)              1234.22
    u_load.g_skid_data[1].u_head_gate.u_icg/GCLK        1259.23
    ...head_half_q[5]$_DFF_P_/CLK                       1314.68

``clkbuf_near7354`` is a buffer that the flow puts beside the sinks of a
tree node (``vqe_place_leaf_buffers`` in ``flow/post_cts.tcl``), and the
clock gate was one of those sinks. The port-register balance of
``flow/clock_balance.tcl`` only delays early groups, so after the tree the
group stood at +50.0 ps from the mean of the port registers on the
placement estimate, and at +60.0 ps in sign-off.

bfd93e3 adds a second pass to the balance, ahead of the early one. The
latest group of port registers whose latest register lies more than
``VQE_PORT_SKEW_PS`` (25 ps) after the mean has its clock pin moved from
the buffer that drives it onto that buffer's input net. The move is kept
only if the group comes closer to the mean and its earliest register stays
within the limit, and a buffer left without loads is removed. Replayed on
r20's ``4_cts.odb`` (placement estimate), the group went from +50.0 ps to
+8.2 to +11.6 ps, and all port registers to -21.5 to +19.5 ps.

2. Run r21
==========

``make signoff NUM_CORES=12`` from a clean clone of bfd93e3 into an empty
build folder, 00:23 to 03:49 for the flow and the sign-off command, then
the project's own checks. Synthesis and the floorplan databases equal
r20's byte for byte, since no input of those stages changed that they
read. Detailed routing took 1 h 42 min (15,065 -> 1,754 -> 1,286 -> 46 ->
7 -> ... -> 0 violations).

The clock balance after the tree printed::

    clock_balance.tcl: group at u_load.g_skid_data[0].u_head_gate.u_icg/CLK
      lifted past clkbuf_near7354, +52.9 ps from the mean, now +11.1 to +14.5 ps
    clock_balance.tcl: 1 groups of port registers lifted
    clock_balance.tcl: 11 groups of port registers delayed, port registers
      -21.3 to +19.6 ps from the mean

against -23.4 to +50.0 ps in r20. The rest of the stage repeated r20
closely: ``clk_cfg`` - ``clk_core`` at the register file -28.5 ps at SS
and -9.1 ps at FF after eight delay buffers, setup -8.67 ps and hold
-101.9 ps after the tree's repair (r20 -8.75 and -101.9 ps), no overflow
at global routing (23.77% usage), setup -17.2 ps and hold +6.1 ps on the
flow's estimate after the repair there (r20 -16.1 and +6.1 ps). The ECO
swapped 101 cells (r20 45), setup -1.0 to +10.1 ps and hold +1.0 to +1.2
ps on the flow's extraction.

The verdict of ``make signoff``::

    FAIL  clocks       16 of 17 items passed, 1217 s
            fail pending/port_skew/func/SS/clk_core: nothing fails under the
            pending row vqe:clocks:port_skew/func/SS/clk_core: remove the row
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL vqe (not signed off): 28 passed; failed: clocks; not
    applicable: frozen, antenna, rebuilt, levels, faults

The port skew itself passed at every corner::

    port_skew/func/SS/clk_core: 0.023156 ns (at most 0.05),
      u_load.g_skid_data[0].head_half_q[5]$_DFF_P_/CLK at 0.3742, mean 0.351;
      0 of 1265 port registers over

The only failure is the pending row, which 44912ee removes. The record
passed against r20's ``runs/signoff.csv``.

Figures of r21 against r20, from the sign-off reports:

==================================  ==============  ==============
Figure                              r20             r21
==================================  ==============  ==============
Synthesized cells                   39,902          39,902
Cell area                           6,842.9 um2     6,847.5 um2
Wire length                         361,110 um      361,333 um
Setup, func, SS / TT / FF           +9.8 / +140.2   +10.2 / +140.1
                                    / +212.4 ps     / +212.3 ps
Hold, SS / TT / FF                  +12.5 / +9.6 /  +21.1 / +10.4 /
                                    +2.1 ps         +1.2 ps
Shift setup, SS                     +4,075 ps       +4,065 ps
Port skew, clk_core, SS / TT / FF   60.0 / 43.6 /   23.2 / 16.9 /
                                    34.0 ps         13.6 ps
Clock pin slew, TT                  23.9 ps         22.9 ps
Worst slew, SS                      0.2919 ns       0.3119 ns
IR drop                             1.68%           1.68%
Workload power                      83.77 mW        83.77 mW
Control mutants                     19 of 20 (93)   19 of 20 (93)
==================================  ==============  ==============

Setup at SS is +10.2 ps, from ``ring_in_data[174]`` to the enable of
``u_ring.g_first[10]``'s clock gate, 0.5 ps under release 1.0's margin of
+10.7 ps. The worst slew at SS, 0.3119 ns on
``u_gather.g_lane[0].g_slot[1].u_gate.u_icg/ENA``, meets the limit of 0.32
ns and misses release 1.0's margin of 0.288 ns by more than r20 did.
Hold at FF is +1.2 ps, on the scan link from ``u_ring.g_first[5].stage_q[1]``
to ``u_ring.g_first[6].stage_q[4]``.

3. Record, own checks and release
=================================

44912ee removes the port skew row from ``signoff/pending`` and gives the
release 1.1 slew row r21's figure. ``signoff run signoff/vqe.toml -D
variant=base -j 8 --record --out build/signoff/record_base`` on r21's
build from a clone of 44912ee (03:57 to 04:18) wrote ``runs/signoff.csv``
(6ffb00a) and ended::

    SIGNOFF PASS vqe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The own checks of ``make signoff`` ran on the same build after the
sign-off command, from 03:49 to 04:31, and every one passed:

======================  ==================================================
Check                   Result (r21)
======================  ==================================================
Reset X                 78 samples, 50 cycles of each clock free of X
Latency                 index 5 cycles, ring 2 cycles
Scan shift              8 chains (1,085 or 1,086 registers, and 62 on
                        ``clk_cfg``), and the capture cycle
Scan enable report      7,864 SE pins, farthest 524.3 ps at SS; shift
                        setup +4,191 ps, hold +75.5 ps on those paths
Hold cells              153 on scan links, 2,610 in all, 0 mixed chains
Clock report            ``clk_cfg`` - ``clk_core`` -15.7 ps SS, -4.2 ps FF
Power ratios            idle 13.7%, partial 23.9% of 21.212 mW
SLVT share              8.58% (3,845 of 44,816 cells)
Views check             SS, FF and GDS pass, the shifted ring pin fails
======================  ==================================================

The hold-margin measurement (``scripts/hold_margin.py``, no bar) read the
largest drop of end-point hold slack from the global-route estimate to
the routed design as 28.3 ps on register pins, 21.9 ps on scan links and
8.9 ps on SRAM pins, against the flow's margins of 13 and 6 ps. Two scan
links were below zero after routing and before the ECO, and sign-off hold
ended at +1.2 ps at FF. ``make signoff`` ended at 04:31 with exit status 2,
from the sign-off command's verdict alone.

``make release NUM_CORES=10`` followed on r21's build from a clone of
6ffb00a, 04:29 to 05:35, with no flow stage run again, since no stage
input had changed. It ended::

    PASS  faults       8 of 8 items passed, 2570 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vqe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Control mutant 93 survived here as in r20 and r21's own run. CI
(``.ci/run``) passed on a clean clone of 6ffb00a with an empty HOME in
28 min 40 s, at low priority beside the release run.

4. Not done
===========

- Setup at SS is +10.2 ps, 0.5 ps under release 1.0's margin of +10.7 ps.
- The worst slew at SS (0.3119 ns) is further above release 1.0's margin
  of 0.288 ns than r20's, and no repair was tried.
- The hold margins of the flow stay at 13 and 6 ps, below the measured
  drops.
- The lift of a late group is judged on the placement estimate after the
  tree. It was exercised on one group of r20's and r21's trees; a group
  whose clock pin has no buffer above it, or whose lift would make it too
  early, is passed over and left late.
