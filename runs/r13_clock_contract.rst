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

r13 started at 11:57 on fourteen threads and reached its sign-off verdict
at 15:19. It repeated r12's tree exactly (six groups of port registers
delayed, -24.3 to +29.1 ps from the mean on the placement estimate; the
clock report after the tree read clk_cfg - clk_core +0.9 ps at SS and
-0.6 ps at FF against 30). Global route ended with no overflow, and
detailed routing went 16,112, 1,955, 1,275 and 36 violations over its
first four passes and ended clean. The ECO read +0.4 ps before its swaps
and +10.9 ps after ten SL swaps.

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

Sign-off of r13 met every setup and hold check in both modes at SS, TT
and FF with the window in place (section 5). The timing models' sessions,
written without the ports' driving cells, and the constraint sessions of
``make views`` read the following worst slacks in r13.

=======  ======================  ======================
Corner   Model session           Constraint session
         setup / hold (ps)       setup / hold (ps)
=======  ======================  ======================
SS       +17.76 / +34.64         +10.85 / +21.62
FF       +210.93 / +8.26         +211.05 / +7.00
=======  ======================  ======================

Both are positive at both corners, where r10's model sessions read
-0.21 ps setup at SS and -6.02 ps hold at FF. The remaining difference
comes from the ports' driving cells, which the model sessions leave out:
on the clock ports it is at most the delay of a BUFx8 into the pin, and on
the data ports that of a BUFx2 with 5 fF.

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

==========================  ==============  ==============  ==========
Figure                      r10             r13             Target
==========================  ==============  ==============  ==========
Clock pin slew, TT          58.3 ps         21.5 ps         <= 54 ps
Worst slew, SS / TT / FF    0.315 / 0.307   0.278 / 0.230   <= 0.288
                            / 0.317 ns      / 0.229 ns      ns
Port skew clk_core, SS      43.7 ps         37.9 ps         <= 40 ps
Port skew, TT / FF          40.1 / 39.1 ps  27.6 / 22.5 ps
Setup, func, SS             +10.7 ps        +10.85 ps       >= +10.7
Hold, func, FF              +8.8 ps         +7.0 ps         >= 0
==========================  ==============  ==============  ==========

All three margins and the setup floor are met in r13 (sign-off of r13).
The port skew now comes from the second ring stage
(``u_ring.g_second[1].stage_q[60]``, 306.3 ps against a mean of
344.2 ps at SS), early by 37.9 ps after routing where the tree stage read
-24.3 ps on the placement estimate.

4. Hold cells
=============

``scripts/hold_cells.tcl`` classified the hold cells of the routed
databases of r10 and r13. r13 holds 8,535 hold cells in 7,780 chains,
16.9% of its 50,373 cells and 867.7 um2, against r10's 7,531.

==================  ==============  ==============
Class               r10 (cells)     r13 (cells)
==================  ==============  ==============
Scan shift          6,648           6,988
SRAM pins           239             222
Ports               486             828
Gated against free  152             474
Other               6               23
Total               7,531           8,535
==================  ==============  ==============

The ports class grew with the BUFx8 clock edge on the early side, which
brings every register earlier against the inputs' minimum delay of 0, and
the gated-against-free class with the port register balance, which puts
delay in front of gated groups. The r10 figures in detail follow.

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

The sign-off command ended r13 with::

    SIGNOFF FAIL vqe (not signed off): 28 passed; failed: record; not
    applicable: frozen, antenna, rebuilt, levels, faults

The one failing item is the record of the total wire length, 373,516 um
against r10's 365,240 um in ``runs/signoff.csv`` (2.3%, tolerance 2%).
Every design check passed.

======================  ================================================
Figure (r13)            Value
======================  ================================================
Setup WNS, func         SS +10.85, TT +154.3, FF +219.7 ps, TNS 0
Hold WNS, func          SS +21.6, TT +12.6, FF +7.0 ps
Shift                   setup SS +545.7, FF +743.9 ps; hold as func
Cells                   39,180 synthesized; 50,373 placed standard cells,
                        3,176 taps, 10 macros
Area                    7,419.6 um2 cells, 5,698.2 um2 macros; die
                        22,515.5 um2 (goal at most 22,520)
Routing                 0 violations, 0 shorts, 0 of 51,100 nets open,
                        373,516 um of wire; DRC 0 markers (258 rules);
                        LVS passed
IR drop                 1.69% (10.6 mV) VDD, 1.68% VSS
Power, workload         85.22 mW: 62.57 mW SRAM, of which 34 mW is the
                        specification's per-macro power that the sign-off
                        command adds; leakage 1.86, clock 5.45 mW
Power ratios            idle 13.9% (3.154 of 22.653 mW), partial 24.2%
                        (5.484 mW)
SLVT share              7.48% (3,770 of 50,373 cells)
Clock report            clk_cfg - clk_core +1.4 ps SS, -1.8 ps FF
Own checks              reset X, latency, scan shift (8 chains), clock
                        report, power ratios and SLVT share passed
======================  ================================================

6. Not done or not checked
==========================

- The verdict of r13 is SIGNOFF FAIL on the wire-length record alone; the
  record of r13's figures, a full sign-off run against it, and the release
  run with its
  faults, did not run within the session.
- The views check on r13's views runs among ``make signoff``'s own checks;
  its result was not read in time for this record.
- The release faults were judged on a copy of r10's build without the
  release bars, since ``--release`` refuses ``--only`` (faults 8 of 8).
- The hold cell classes are measured only; nothing was changed to reduce
  them.
- The worst paths and the layout picture of r13 were not drawn; r08's
  pictures show the earlier tree.
