=====================================================
r05: full pass with the idle clock gates and the ECO
=====================================================

1. Run
======

``make signoff VARIANT=base NUM_CORES=8`` ran from a clean checkout of commit
db04986 (RTL of db04986, flow of e47f13e) through synthesis, placement, the
clock tree and routing. The route stage's inputs are the same in every later
commit. After routing, the checkout was moved to commit b42f6de, which adds
the ECO stage (``flow/eco.tcl``), and ``make signoff`` went on from the
routed database through the ECO, finish, GDS, the hand-off views, the
sign-off command and the project's own checks. ``make images`` then drew the
pictures.

The ECO of this run wrote the database in the session where it had run
``extract_parasitics``, which drops the detailed router's patch shapes. The
sign-off found the result (section 4). Commits 406d864 and 2515aab split the
ECO into a planning step, which extracts and times, and an apply step, which
reads the routed database again and only swaps masters; run r06 repeats the
ECO, finish and sign-off on the same routed database with that flow.

2. Changes since r04 and their reasons
======================================

==================================  =========================================
r04 finding                          Change
==================================  =========================================
Idle cell power 15.7% of full load  Clock gates on the activation row table
over the steady window (884         (two gates of 48 flops), the gather bank
ungated flops, 1.08 mW)             row, mask and slot-flag registers
Static IR drop 2.23% / 2.26% at     M5 straps (0.216 um at 2.16 um) over the
the codebook banks                  SRAMs, joined to M4 and M6
Clock slew 119 ps at TT on one      CTS_CLUSTER_SIZE 16, CTS_CLUSTER_DIAMETER
leaf of 12 sinks                    25 um
13,136 BUFx2 hold buffers           HB*xp67 delay cells allowed to hold repair
test_mode drove 184 SE pins         Buffered in flow/cts.tcl (fa92bc7)
==================================  =========================================

3. Flow figures
===============

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               39,180 (sign-off figure synth_cells)
Die / core                      183.3 by 122.9 um / 181.1 by 120.7 um
Cell area                       7,285 um2 standard cells, 5,698 um2 macros,
                                59.8% of the core after routing
Placed cells                    49,106 (plus 3,176 taps, 61,846 fill, 10
                                macros)
Hold buffers                    7,790 (7,695 HB4xp67, 94 BUFx2, 1 HB1xp67);
                                r04 had 13,782
Global route                    24.61% of resources, no overflow
Detailed route                  16,414, 2,179, 1,364, 45, 14, 14 and 0
                                violations, 2 h 51 min on eight threads
                                (a second run shared the machine for the
                                first three passes)
ECO                             worst setup -18.9 ps before (eight clock
                                gate enable endpoints), 14 SL swaps, +2.7 ps
                                after, hold +9.0 ps before and after
==============================  ==========================================

4. Sign-off verdict
===================

``signoff run signoff/vqe.toml -D variant=base`` ended with::

    SIGNOFF FAIL vqe (not signed off): 22 passed; failed: routing, ir, drc,
    lvs, record; open: clocks, electrical

- routing, drc, lvs: 15,475 Min_Area/M2 and other patch misses
  (``router_violations`` 22,859), 14,234 deck markers (13,042 of them
  V1.M2.EN.2) and 9 M2 shapes of the database missing from the GDS, all at
  cell pins where the router had put patches. The sign-off noted that no
  wire had a patch. Cause: the ECO wrote the database after extraction;
  fixed in the flow as stated in section 1.
- ir: the IR drop passed at 1.69% (10.65 mV) on the new grid, so the two
  pending rows of r04 failed as stale; they are removed.
- record: the figures differ from r04's ``runs/signoff.csv`` (cell area
  7,285.5 against 7,471 um2, power 84.55 against 80.57 mW, and two new
  figures); the file is rewritten by a ``--record`` run of the layout that
  is signed off.
- clocks and electrical: open under the rows of ``signoff/pending``, with
  the figures of this run.

Timing with extracted parasitics and 5% derates, worst slack in ps; every
TNS is 0. The paths are in ``r05_worst_paths.txt`` (``scripts/worst_paths.py``).

======  =====  ======  ======  ======
Mode    Kind   SS      TT      FF
======  =====  ======  ======  ======
func    setup  +2.7    +138.1  +190.0
func    hold   +19.6   +19.3   +9.0
shift   setup  +559.6  +684.4  +751.5
shift   hold   +19.6   +19.3   +9.0
======  =====  ======  ======  ======

Other figures of the run: IR drop 1.69% (limit 2%), total power 84.55 mW on
the workload window (62.57 mW of it the SRAMs, of which 34 mW is the
specification's 3 or 5 mW per macro that the sign-off command adds to the
macros' Liberty power, 1.82 mW leakage, 5.15 mW clock), clock skew 104.6 ps, port skew
48.1 ps, coverage 99.86% of lines and 99.62% of branches, mutants 30 of 30
and 19 of 20.

5. Own checks
=============

==================  ======================================================
Check               Result
==================  ======================================================
Scan shift          Pass: eight chains shift with their traced length and
                    polarity (seven of 1,064 or 1,065 clk_core registers,
                    one of 62 clk_cfg registers)
Reset X check       Pass: 78 reset samples, 50 cycles of each clock
Index latency       Pass: five cycles, ring two cycles
Clock report        Pass: clk_cfg - clk_core at the register file +27.4 ps
                    at SS and +18.0 ps at FF (limit 30)
SLVT share          Pass: 7.09% (limit 28%)
Power ratios        Pass: idle 13.3% (2.93 of 21.98 mW cell power, limit
                    15%), partial load 23.8% (5.23 mW, limit 40%)
==================  ======================================================

Clock latency in ps from ``scripts/clock_report.tcl`` (mean and skew):

==================  ==========  ==========
Sinks               SS          FF
==================  ==========  ==========
clk_core registers  350 / 105   199 / 76
clk_cfg registers   379 / 8     220 / 2
SRAM clock pins     410 / 41    239 / 40
==================  ==========  ==========

The power figures are cell power at SS on each bench run's steady window
(workload 5,058 ns, idle 4,000 ns, partial 2,076 ns), from the sign-off power
check as ``scripts/power_ratio.py`` runs it.

6. Mutation survivor
====================

Mutant 97 holds the load enable of a lane's ``product_scale_q`` at 1. The
register then loads ``operand_scale_q`` in every cycle instead of only after
an issue. ``operand_scale_q`` changes only on an issue, and the issue's
``operand_valid_q`` loads ``product_scale_q`` in the next cycle in both
designs, so the register holds the same value in every cycle from a start of
zeros: the mutant is equivalent, and no test can catch it. The sign-off's
proof of this ran out of time, so it is counted as a survivor; the bar is
14 of 20 and the bench catches 19.

7. Next
=======

- r06: the ECO, finish and sign-off again with the two-step ECO.
- Clock slew at TT: the gated leaves need a length limit or a buffer per
  sub-cluster; the leaf diameter setting did not reach the sinks behind the
  clock gates.
- Electrical slew: HB4xp67 drives at most a short link; hold repair should
  keep it off long nets, or a repair_design pass after hold repair should
  split them.

8. r06: the corrected ECO on the same routed database
=====================================================

``make signoff VARIANT=base NUM_CORES=8`` ran at commit 2515aab on a copy of
r05's build folder, from r05's routed database (kept by the route stage as
``5_route_routed.odb``): the ECO planned the same 14 swaps (-18.9 ps to
+2.7 ps) and applied them on a fresh read of the database, then finish, GDS,
views and the sign-off command ran. It ended with::

    SIGNOFF FAIL vqe (not signed off): 26 passed; failed: ir; open: clocks,
    electrical

Routing (0 router violations), DRC (0 markers) and LVS passed, and so did
record. ir failed only on the two IR pending rows that the checkout of
2515aab still held, under which nothing failed (drop 1.69%); they are
removed in the current ``signoff/pending``, and with it the same layout
leaves clocks and electrical open. Timing, IR, power and cell figures are
those of r05 to the last digit reported. The project's own checks of r06
had not finished when this record was written; those of section 5 were run
on r05's database, whose cells are the same.
