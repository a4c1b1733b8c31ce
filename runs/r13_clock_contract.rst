======================================================================
r11 to r13: clock pin contract, margins at three limits, clean rebuild
======================================================================

1. Runs
=======

Three runs follow r10. r11 ran synthesis, placement and the clock tree from
the working tree with the new constraints and the first version of the tree
edits. r12 repeated the clock tree and global route on r11's placement with
the port register balance added. r13 is ``make signoff NUM_CORES=14`` from a
clean checkout of commit a4eafcf in an empty build folder.

r13 started at 11:57 on fourteen threads. It repeated r12's tree exactly
(six groups of port registers delayed, -24.3 to +29.1 ps from the mean on
the placement estimate; the clock report after the tree read clk_cfg -
clk_core +0.9 ps at SS and -0.6 ps at FF against 30). Global route ended
with no overflow, -8.91 ps worst setup and +20.0 ps worst hold on the
estimate, and detailed routing went 16,112, 1,955, 1,275 and 36 violations
over its first four passes. The session ended with detailed routing still
running, so r13 has no GDS, views or sign-off verdict, and the figures of
the after column below are not yet measured. r13 must be run again in
full.

2. Clock pin contract
=====================

The specification's clocking section now states the window that chip
integration must hold at each tile's pins: the ``clk_cfg`` edge within
30 ps either way of the ``clk_core`` edge, and each clock pin driven by an
edge between that of a BUFx8 and that of a BUFx2. The constraints carry it
in both modes::

    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
      set_clock_uncertainty -from $from -to $to -setup [expr {30 + $clock_window}]
      set_clock_uncertainty -from $from -to $to -hold  [expr {10 + $clock_window}]
    }
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
    set_driving_cell -min -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports

The window enters as uncertainty on the paths between the clocks only, so
the port budgets, which count from the clock that each port receives, are
unchanged. A source latency with early and late values on ``clk_cfg`` was
not used, because it would also shift the ``cfg_*`` budgets and add the
whole window twice to their hold checks. The first form of the edge range
was ``set_input_transition -min 0 -max 60`` on the clock ports. CI's early
sign-off run of fa40371 rejected it::

    fail driver/func: clk_cfg, clk_core: no set_driving_cell for both edges, min and max

so the range is given by two cells, BUFx8 being the strongest that the
sign-off bars allow on a port. The clock tree stage balances ``clk_cfg``
to ``clk_core`` at the register file with these drivers (r13, after the tree: +0.9 ps at SS and -0.6 ps at FF).

Whether the paths between the clocks meet the window at SS and FF in both
modes, and whether the timing models' sessions and the constraint sessions
agree, is read from r13's sign-off and view sessions, which did not run.

3. Margins at three limits
==========================

3.1 Clock pin slew
------------------

In r10 one flop, ``g_lane[3].u_lane.group_open_q``, hung directly on the
second-level node ``clknet_2_1_0_clk_core_regs``: one BUFx8 driving ten
leaf buffers and the flop over 70 um. It read 58.3 ps at TT, and every
other clock pin read 26 ps or less. The tree edit that gave flops more
than 20 um from such a node a buffer of their own now does so for every
sink on a node that also drives tree buffers. The tree builder's delay
buffers (``delaybuf_*``) were counted as sinks by that edit and are now
counted as tree cells. On the placement estimate after the tree, the worst
register clock pin of r10 read 80.6 ps at SS and that of r12 37.6 ps, an
SRAM clock pin.

3.2 Worst slew
--------------

The worst slew of r10, 0.317 ns at FF, was the far end of one net: a
placement buffer (``place5429``, BUFx8) driving 98 mux inputs from
``u_index.g_lane[3].read_ptr[1]``, 90.9 fF, with 36 ps at the driver and
290 ps at the farthest loads. The repair after global routing keeps a 20%
slew margin on the estimate, so this net read below 256 ps there. The flow
mode of the constraints now bounds fanout at 32, so repair splits such nets
from placement on. Sign-off's functional and shift modes set no fanout
limit.

3.3 Port skew
-------------

In r10 the result port registers behind ``clkbuf_leaf_47_clk_core_regs``
arrived 43.7 ps after the mean at SS. The leaf sat at its sinks, 104 um from
its node ``clkbuf_2_0_0_clk_core_regs`` (one BUFx8, 16 leaves, 61 fF), and
took 79 ps from the node's output, against about 35 ps for the near leaves.
A node whose loads lie more than 40 um from it is now split like a leaf, so
that a copy of it drives the far group from the net above. In r11 this
removed the late leaf (latest port register +32.1 ps on the placement
estimate), but the second ring stage then read 67.5 ps before the mean, and
at global route the ``ring_in`` paths to the first ring stage's clock gate
enables missed setup by 31.5 ps, since those gates were clocked early too.
The tree builder balances its branches before the leaves and nodes move, so
after the edits the clock balance step now delays the earliest group of
port registers, one buffer at a time, until every group is within 25 ps of
the mean. A group is every register behind one clock gate, with the buffer
in front of the gate, or one leaf of the free tree. In r12 six groups were
delayed, and the port registers read -24.3 to +28.4 ps from the mean on
the placement estimate; global route read -0.11 ps worst setup and +20.0 ps
worst hold before detailed routing, with no overflow.

3.4 Setup at SS
---------------

The VT-swap ECO after routing now swaps until the flow's own reading has
10 ps of setup slack, where it stopped at 0 before. In r10 the flow read
+2.1 ps after its swaps and sign-off +10.7 ps.

3.5 Before and after
--------------------

The figures of section 3 before and after are given in the following table.

==========================  ==============  ============================
Figure                      r10 (sign-off)  r12 / r13 (estimate, tree)
==========================  ==============  ============================
Clock pin slew, TT          58.3 ps         37.6 ps at SS (SRAM pin)
Worst slew, FF              0.317 ns        not measured
Port skew, clk_core, SS     43.7 ps         29.1 ps
Setup, func, SS             +10.7 ps        not measured
==========================  ==============  ============================

The targets are 54 ps, 0.288 ns at every corner, 40 ps and at least
+10.7 ps after sign-off; none is met until r13 is run in full.

4. Hold cells
=============

The hold cells of r10's routed database were classified by
``scripts/hold_cells.tcl``. r13's were not, since it did not reach a
routed database.

The routed database of r10 contains 7,531 hold cells (instances named
``hold<N>``: 7,427 HB4xp67, 101 BUFx2 and 3 HB1xp67), which are 15.4% of its
48,953 standard cells and 765.5 um2 of its 7,278.1 um2 standard-cell area.
They form 7,056 chains, a chain being a hold cell whose driver is not a hold
cell together with every hold cell below it. Port buffers, resizer buffers
(``place``, ``wire``, ``rebuffer``), scan input buffers and clock tree cells
are not counted. ``scripts/hold_cells.tcl`` reads the database alone and
follows each chain up through logic to its launching registers or input
ports and down to its capturing pins. It then takes the first class that
applies, in the order of the table. A chain with end points in several
classes is counted once, in its first class, and these chains are listed as
mixed.

The repair log of r10 states 5,230 hold buffers after the clock tree and 174
after global routing. The databases contain 7,358 and 7,531 hold cells,
and the placed cell count rose by 7,378 over the first repair (41,339 to
48,717), so the tables count instances and not the log's summary line.

The hold cells of r10's routed database fall into these classes.

==================  ======  =====  ========  ==============  =====
Class               Chains  Cells  Area um2  Share of cells  Mixed
==================  ======  =====  ========  ==============  =====
Scan shift          6,194   6,648  678.35    13.58%          915
SRAM pins           226     239    21.51     0.49%           3
Ports               478     486    49.60     0.99%           3
Gated against free  152     152    15.47     0.31%           42
Other               6       6      0.61      0.01%           0
Total               7,056   7,531  765.54    15.38%
==================  ======  =====  ========  ==============  =====

The same classification after the clock tree (``4_cts.odb``) and after
global routing (``5_1_grt.odb``) of r10 shows where each class was
inserted. Detailed routing and the ECO added no hold cells, and the routed
figures equal those after global routing.

==================  ================  ================  ===============
Class               After CTS         After GRT         Added at GRT
                    (chains / cells)  (chains / cells)  (cells)
==================  ================  ================  ===============
Scan shift          6,143 / 6,530     6,194 / 6,648     118
SRAM pins           227 / 229         226 / 239         10
Ports               478 / 478         478 / 486         8
Gated against free  116 / 116         152 / 152         36
Other               5 / 5             6 / 6             1
Total               6,969 / 7,358     7,056 / 7,531     173
==================  ================  ================  ===============

Scan shift holds 88% of the hold cells of r10. A scan link joins one flop's
QN to the next flop's SI with no logic between them, so only buffers can
cover the 20 ps hold margin and any difference in clock arrival between the
two flops. The stitching order crosses clock branches on most links. The
scan links of r10 are listed below by the clock branches of their two
flops, with the number that carry hold cells.

=======================  =====  ===============
Launch and capture       Links  With hold cells
=======================  =====  ===============
Behind two clock gates   4,138  3,618 (87%)
Same branch              2,900  2,126 (73%)
One gated, one free      464    432 (93%)
Through a buffer         10     9
=======================  =====  ===============

Links between flops on different branches need hold cells most often, as
expected where the clocks of the two flops arrive apart. Links within one
branch still need them on nearly three links in four, so on most links the
bare QN to SI hop falls short of the margin even without a branch offset.
The buffered links are the eight scan inputs and two links that the
resizer rebuffered. Of the 6,194 scan chains of r10, 915 also drive
functional logic, which sees the same added delay.

All 478 port chains start at input ports, mostly the ring input data (256
chains), the load data (128) and the index data (53). The block's
constraints give these inputs a minimum input delay of 0, so a port that
reaches a flop through its input buffer alone arrives ahead of the flop's
propagated clock. No output port has a hold cell. The 226 SRAM chains end
at write data (138), address (74) and chip enable (14) pins. Of the 152
gated-against-free chains, 110 join registers behind two different gates
and 42 join a gated and a free register. Four of the six other chains
cross from clk_core (the u_csr counters) to clk_cfg (the configuration read
register), and two lie within one free branch.

The classes come from connectivity only. The hold slack of each chain was
not read, so a mixed chain is placed by the order of the classes and not by
the path that limited it. The same holds for a chain whose logic fans out
to both same-branch and cross-branch registers.


5. Sign-off
===========

No sign-off ran on r13. CI (``.ci/run`` with an empty HOME, on five
threads beside r13) passed on a clean checkout of a4eafcf in 25 min 36 s,
including the early sign-off run on the new constraints.

6. Not done or not checked
==========================

- r13 did not finish: its GDS, views, sign-off, ``--record`` and release
  run are still to be done, and every after figure of section 3.5 with
  them.
- The release faults were judged on a copy of r10's build without the
  release bars, since ``--release`` refuses ``--only`` (faults 8 of 8).
- The clock window's crossing paths and the models' sessions are not yet
  compared (section 2).
- The hold cell classes are measured only; nothing was changed to reduce
  them.
