===========================================
r04: first full pass of the current design
===========================================

1. Run
======

The flow variant ``base`` took the RTL of commit b059181 through synthesis,
placement, the clock tree, routing and GDS with the flow of commit 2fce3ab,
then through ``signoff run signoff/vqe.toml -D variant=base`` and the
project's own checks. The clk_cfg delay nets of this database still had
their buffers' names, so ``flow/eco/net_names.tcl`` renamed the eight nets
on the final database and the GDS was streamed again. The flow has named
them apart since fa92bc7. The own checks were run by their make targets on
the same database.

2. Physical figures
===================

The main figures are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Die                             183.4 by 123.1 um (22,585 um2)
Utilization, floorplan / final  54% / 60% (13,262 um2 with macros)
Synthesized cells               39,254 (LANES = 4)
Hold buffers                    13,136 after the tree, 646 after global route
Routed instances                54,929 standard cells, 3,180 taps, 10 macros
Global route                    24.4% of resources, no overflow
Detailed route                  0 violations
SLVT share                      6.14% of cells (scripts/slvt_share.tcl)
==============================  ==========================================

Global routing left no overflow on any layer::

    M2              422564        171322           40.54%             0 /  0 /  0
    M4              445020        136537           30.68%             0 /  0 /  0
    M6              365818        111297           30.42%             0 /  0 /  0
    Total          2675384        652257           24.38%             0 /  0 /  0

The congestion heat map of the viewer could not be saved (GUI-0066, the map
was not populated in a scripted session), so the table above stands in for
it. The routed layout is ``r04_routed.png``.

Every scan link between two flops of different gated branches needed one or
two hold buffers, and hold repair after the tree had to be allowed 40% of the
instances in buffers. This is the largest single cost in area and in idle
power, and the chains are the next thing to change (section 5).

3. Timing
=========

The worst slack in each mode and corner, as sign-off timed it with extracted
parasitics and 5% derates, is given in the following table. The paths are in
``r04_worst_paths.txt``.

======  =====  ==========  =========
Mode    Kind   SS          FF
======  =====  ==========  =========
func    setup  +0.3 ps     +203.7 ps
func    hold   +28.1 ps    +10.5 ps
shift   setup  +604.7 ps   +779.9 ps
shift   hold   +28.1 ps    +10.5 ps
======  =====  ==========  =========

The clock report (``scripts/clock_report.tcl`` with the extracted SPEF) gives
the latencies below in ps (mean and spread).

==================  ==========  ==========
Sinks               SS          FF
==================  ==========  ==========
clk_core registers  335 / 87    189 / 56
clk_cfg registers   349 / 6     203 / 1
SRAM clock pins     389 / 63    221 / 46
==================  ==========  ==========

clk_cfg matches clk_core at the register file within -6.9 ps at SS and
+1.8 ps at FF, against the 30 ps of the specification.

4. Sign-off verdict
===================

The run ended with::

    SIGNOFF FAIL vqe (not signed off): 23 passed; failed: rtl, slack, clocks;
    open: ir, electrical, record

The failures of rtl, slack and port skew were pending rows from r03 under
which nothing failed any more, and they were removed. The run was repeated
with ``--record`` on the same layout, which wrote ``runs/signoff.csv`` and
ended with::

    SIGNOFF OPEN vqe (not signed off): 25 passed; open: ir, clocks, electrical

What stays open is listed in ``signoff/pending``:

- Clock slew at TT: 119 ps against 60 at 10 clock pins of one leaf.
- Slew on the test_mode net: 2.25 ns at the clock gate SE pins, fixed in the
  flow since fa92bc7 and not yet through a full run.
- Static IR drop: 2.23% on VDD and 2.26% on VSS against 2%, at the codebook
  banks (14 mV there against 3 to 6 mV over the logic).

The project's own checks gave the following results.

==================  ======================================================
Check               Result
==================  ======================================================
Scan shift          Pass: eight chains (7 of 1,064 or 1,065 registers on
                    clk_core, one of 62 on clk_cfg), no mismatch
Reset X check       Pass
Index latency       Pass: five cycles, ring two cycles
Clock report        Pass
SLVT share          Pass: 6.14%
Power ratios        Idle 23.1% (fail, target 15%), partial 33.0% (pass,
                    target 40%)
==================  ======================================================

The power figures are cell power at SS from the sign-off power check on the
three bench runs: 18.11 mW for the workload, 4.19 mW idle and 5.98 mW at
partial load. They leave out the SRAMs, whose power comes from their
typical-only Liberty views plus the specification's 3 or 5 mW per macro
that the sign-off command adds, so the totals are estimates. Of the idle cell power, 2.0 mW is leakage and 2.2 mW is
clock power.

The mutation check passed (29 of 30 and 19 of 20) with two survivors. Mutant
13 holds the enable of a lane's tree-sum clock gate at 1, and mutant 97 makes
a lane's scale register load on every cycle. Each only loads a register in
cycles when nothing downstream reads it, so no port can show the change, and
the tool's proof ran out of time on both. They stay listed here as untested
by the bench. A third survivor of an earlier draw (the clk_cfg synchronizer
output stuck at 1) was caught by the csr run's watchdog when the same change
was made by hand in a copy of the RTL, and the difference was not traced.

5. Next
=======

- Idle power: the flops and clock buffers are LVT, because LVT is named
  first in ``ASAP7_USE_VT``, so RVT first is the first step. Stitching the
  scan chains by clock gate, so that neighbouring flops share a clock branch,
  should remove most of the 13,136 hold buffers and their leakage.
- IR drop: a denser M5 and M6 grid over the codebook banks, in the SRAM grid
  of ``flow/pdn.tcl``.
- Clock slew: a smaller sink cluster for the tree.
