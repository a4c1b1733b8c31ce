==============================================================
r20: RTL repairs after freeze, release 1.2
==============================================================

1. Runs
=======

Release 1.2 is one new layout of the mended RTL. The runs that decided it
are the following.

- Bench runs: ``signoff run signoff/vqe.toml --only design,bench`` on the
  mended RTL and on a scratch copy of the tree with the RTL of release 1.1
  (db04986, with the new testbench and cases), and ``--only
  design,bench,coverage,mutants -j 6`` on the mended RTL (section 2).
- Trial t20: ``make cts NUM_CORES=4`` and the global route of the flow
  from a detached work tree at e216423 (mended RTL) with the flow files of
  the scan work copied in before they were committed (marked \* in the run
  table). It stopped once in global placement, where ``buffer_ports`` had
  given ``scan_en`` an HB3xp67 input buffer that the scan enable tree did
  not expect (fixed in fda6a5a), and then reached global routing.
- r20: ``make signoff NUM_CORES=12`` from a clean clone of 7f7a150 into an
  empty build folder, 19:16 to 22:58 for the flow and the sign-off command
  and to 23:37 for the own checks
  (detailed routing 15,759 -> 1,797 -> 1,268 -> ... -> 13 -> 13 -> 0
  violations in 1 h 44 min on twelve threads, beside a CI run), then the
  project's own checks (section 3).
- CI: ``.ci/run`` on a clean clone of 1f8f3f5 (empty HOME, six cores at
  low priority beside r20) failed in 33 min on the early sign-off's
  constrained check alone (``fail port_hold: 2 ports are timed against a
  clock for setup, with hold cut``): 7f7a150 had cut hold from both reset
  inputs in shift mode. 863f4b8 restores hold on them, cut only to each
  synchronizer's first stage; the early run on the same placement then
  passed (constrained 19 of 19). That change touches only the shift branch
  of the constraints, which no flow stage reads.

2. RTL changes and their tests
==============================

Each test below is a new phase of an existing bench run (twelve runs, 2.0 s
of simulation for all of them). On the RTL of release 1.1 each fails with
the first line given; on the mended RTL each passes.

==========================  ==========  =====================================================
Change                      Run         First failing line on the 1.1 RTL
==========================  ==========  =====================================================
Row and load order          loads       ``cycle 9214: result beat 108: expected
                                        0001b0000cc6ad513, got 0001b0000cc00edf8 (lane 0,
                                        row 27)``
Mask at the handshake       lanes       ``BEAT_COUNT 10288 with 10290 index beats taken at
                                        the port``; the row after the mask write gave lanes
                                        1 to 3 (row 53); with a zero mask the row was lost
CTRL reset value            reset_cfg   ``cycle 2324: result beat 18: expected
                                        000060000c3919f3c, got 0000600027fc00000 (lane 2,
                                        row 6)``
BUSY and BUSY_CYCLES        csr         ``STATUS read at edge 2608, 0 cycles from the first
                                        beat of row 0: BUSY 0, expected 1``
Scale FIFO depth            lanes       ``stream_4 mask 8: sustained throughput 0.582 is
                                        below 0.75``
Clock-gate test enables     scan check  ``ERROR capture: state not reached, 118 gated
                                        registers and 0 free registers with a new D``
                                        (placed netlist of the 1.1 RTL; record
                                        ``r19_scan_capture.rst``)
==========================  ==========  =====================================================

Throughput of full rows with every scale four groups early, ISSUE_COUNT
over cycles from the second row's first beat to the last row's last beat:

============  ===========  ===========
Case          1.1 RTL      Mended RTL
============  ===========  ===========
0x8 uniform   0.582        1.000
0x8 own banks 0.582        1.000
0xE uniform   0.544        0.881
0xE own banks 0.601        1.000
============  ===========  ===========

Coverage on the mended RTL: lines 99.86% (731 of 732), branches 99.28% (276
of 278); the two branches not reached are a row error and a load error in
the same cycle (``vqe_csr``) and the test-mode arm of the synchronizer
(``vqe_sync``), which no functional run takes. Mutants: 30 of 30, control
19 of 20.

The surviving control mutant is 93, the reset of the gather's read
pipeline (``vqe_gather.sv``, ``read_valid`` and ``data_valid_q``) stuck
off. A pop in flight when the core reset starts then reaches a
realignment slot two cycles later, where the reset of the slot flags and
pointers, still active, removes it; only a core reset shorter than three
cycles would let the stray codeword through. The interface datasheet
(section 9.1) requires four cycles, so no legal test can catch it. It is
not equivalent under all inputs, and stays a survivor.

3. Trial t20 and run r20
========================

t20 placed the mended RTL at 55% utilization (39,912 synthesized cells
against 39,180 for release 1.1), with 7,662 scan registers and 202 clock
gates on the scan enable tree (7,864 SE pins). At the clock tree the
``clk_cfg`` to ``clk_core`` match at the register file read -28.5 ps at SS
and -9.1 ps at FF (limit 30 ps) after eight delay buffers on the
``clk_cfg`` root. The flow's repair after the tree left setup at -8.75 ps
and hold at -101.9 ps, on ring input paths whose setup and hold windows
overlap at the placement estimate. The repair after global routing fixed
every hold end point (worst +6.1 ps on a scan link, the scan margin) and
left setup at -16.1 ps on the flow's estimate, where a session of its own
on the same database and constraints read -0.08 ps at the slow corner on
``u_load.g_skid_data[1].spare_half_q[35]``, followed by the index unit's
lane and scale FIFO clock-gate enables (+0.7 and +0.8 ps). Global routing
had no overflow (23.78% usage).

r20 repeats t20 through global routing figure for figure (the same placed
slack of +48.33 ps, the same clock balance and global-route slack).

The verdict of r20::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.060027 ns (at most 0.05),
            u_load.g_skid_data[0].head_half_q[5]$_DFF_P_/CLK at 0.4103, mean
            0.3503; 64 of 1265 port registers over
    FAIL  constrained  18 of 19 items passed
            fail port_hold: 2 ports are timed against a clock for setup, with
            hold cut (give an asynchronous one a set_max_delay): rst_cfg_n,
            rst_core_n
    FAIL  record       19 of 23 items passed
            fail cell_area_um2: 6842.9, recorded as 6687.9 (within 134)
            fail excepted_endpoints: 692, recorded as 8 (within 0.02)
            fail exceptions: 8, recorded as 7 (within 0.02)
            fail timed_endpoints: 41392, recorded as 40414 (within 808)
    SIGNOFF FAIL vqe (not signed off): 26 passed; failed: clocks,
    constrained, record; not applicable: frozen, antenna, rebuilt, levels,
    faults

The constrained failure is the shift-mode hold cut of 7f7a150 (mended in
863f4b8, section 1); the 692 excepted end points are the registers behind
the reset inputs that it cut. The record failure follows from the new RTL.
The port skew is a miss of this layout: the load skid registers, which
the ``ld_*`` ports reach, are clocked 60 ps after the mean of the port
registers at SS. The flow's port-register balance (``clock_balance.tcl``)
delays groups that are early and has no means to pull a late group in. It
is listed in ``signoff/pending``; no repair was tried in this release.

Figures of r20 against release 1.1 (r18), from the sign-off reports:

==================================  ==============  ==============
Figure                              r18             r20
==================================  ==============  ==============
Synthesized cells                   39,180          39,902
Cell area                           6,687.8 um2     6,842.9 um2
Wire length                         366,618 um      361,110 um
Setup, func, SS / TT / FF           +10.75 / +138.8 +9.8 / +140.2
                                    / +194.3 ps     / +212.4 ps
Hold, SS / TT / FF                  +4.9 / +6.7 /   +12.5 / +9.6 /
                                    +2.6 ps         +2.1 ps
Shift setup, SS                     +555.3 ps       +4,075 ps
Port skew, clk_core, SS             27.3 ps         60.0 ps
Clock pin slew, TT                  23.4 ps         23.9 ps
Worst slew, SS                      0.2896 ns       0.2919 ns
IR drop                             1.68%           1.68%
Workload power                      83.63 mW        83.77 mW
Control mutants                     19 of 20 (97)   19 of 20 (93)
==================================  ==============  ==============

The ECO moved setup at SS from +3.4 ps to +10.0 ps on the flow's own
extraction with 45 threshold-voltage swaps; hold was +2.0 ps before and
after. Setup at SS in sign-off is +9.8 ps, 0.9 ps under release 1.0's
margin of +10.7 ps, on ``ring_in_data[88]`` to the enable of
``u_ring.g_first[5]``'s clock gate, the path that bounded r17 and r18 as
well. Shift setup now ends on the reset inputs, which the shift mode times
from their ports.

``signoff run signoff/vqe.toml -D variant=base -j 6 --record --out
build/signoff/record_base`` on r20's build from a clone of e211dcd (the
constraints of 863f4b8) wrote ``runs/signoff.csv`` and ended ``SIGNOFF
FAIL vqe (not signed off): 27 passed; failed: clocks; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with constrained 19 of
19 (9 exceptions, 10 excepted end points) and shift hold +12.5 / +9.6 /
+2.1 ps at SS / TT / FF, the reset inputs' paths included.

Own checks of r20 in ``make signoff``, in order: reset X passed (78
samples); latency passed; scan shift passed (``PASS scan_shift: 8 chains
shift with their traced length and polarity``) with the capture cycle
(``PASS scan_capture: closed gates held their registers and free registers
loaded D``); hold cells passed (``hold_cells: PASS scan 152 <= 1000, total
2563 <= 3000, mixed scan 0 <= 0``). The scan enable report passed (7,662 scan-flop SE pins, farthest 521.8 ps
at SS; shift-mode setup +4,301 ps and hold +71.3 ps on those paths); it
ran from 7f7a150, before the report also counted the clock gates' SE pins.
The clock report passed: ``clk_cfg`` - ``clk_core`` at the register file
-13.5 ps at SS and -3.0 ps at FF (limit 30 ps).

The hold-margin measurement (``scripts/hold_margin.py``) gave the largest
drop of end-point hold slack from the global-route estimate to the routed
design as 27 ps on register pins, 20 ps on scan links and 9 ps on SRAM
pins, against the flow's margins of 13 ps and 6 ps. Two scan links were
below zero after routing and before the ECO; the ECO and sign-off left
every hold end point at +2.1 ps or more. The margins of release 1.1 were
derived from one trial and are too small for this layout.

Power ratios passed (cell power at SS: workload 21.208 mW, idle 2.906 mW
or 13.7%, partial 5.074 mW or 23.9%; targets 15% and 40%); the SLVT share
passed (8.44%, limit 28%); the views check passed at SS, FF and in the
GDS, and the shifted ring pin failed as it must. ``make signoff`` ended at
23:37 (4 h 21 min in all) with exit status 2, from the sign-off command's
verdict alone: every own check passed.
