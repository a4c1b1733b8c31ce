==================================
r01: first synthesis and placement
==================================

1. Run
======

The full RTL was synthesized at the SS corner and placed on the floorplan of
the specification with ``make place`` (ORFS, eight threads). The outline is
computed by ``flow/outline.tcl`` from the measured area after the scan flop
swap, for 54% utilization at 1.5:1.

2. Cell counts and lane count
=============================

Synthesis was run for both lane counts (``make synth``, and ``make synth
VARIANT=lanes3 LANES=3``). The counts are given in the following table.

=======  =================  ======================  =======  ====
LANES    Synthesized cells  Area with macros (um2)  Flops    ICGs
=======  =================  ======================  =======  ====
4        39,780             11,094                  7,516    182
3        32,669             10,102                  6,350    153
=======  =================  ======================  =======  ====

Placement with four lanes gave 43,378 instances: 40,183 standard cells,
3,185 tap cells and the ten macros. Clock tree and hold buffers will add to
this. Four lanes is the value whose placed count comes nearest the planned
50,000, and the planned size is corrected to the measured count of about
43,000 to 47,000 once the tree and repair are in. No logic is added to reach
a size.

3. Floorplan
============

The core came out at 181.7 by 121.2 um (die 183.9 by 123.4 um), 54.16%
utilized at the floorplan, aspect 1.499. Global placement ended with a
weighted routability congestion of 1.04 and no routing was attempted.

The lanes were placed by connectivity rather than in the planned west and
east columns. Lane 0 went into the gather channel and lane 3 below it. An
attempt to fence the lane flops into their columns stopped global placement
with GPL-0301 (159% utilization of the fence), because the fence also keeps
every other cell out. The fence was dropped. The region densities were 35%
in the north band, 34% in the south band, 33% in the west logic column, 48%
in the gather channel and 43% in the east logic column.

4. Timing
=========

The worst paths all started at the index port::

    Startpoint: idx_tdata[51] (input port clocked by clk_core)
    Endpoint: u_gather.mask_queue[18]$_SDFFE_PN0P_
     450.0  450.0 v input external delay
    ...13 cells...
            992.8   data arrival time
            947.0   data required time
            -45.8   slack (VIOLATED)

That excerpt is from an RTL snapshot taken while the units were still being
integrated (WNS -45.8 ps). The committed RTL of ff9bff7 gave WNS -84.4 ps and
TNS -7,899 ps on the same paths. The full path is in ``r01_worst_setup.txt``.

Bit 51 of the index beat is ``act_sel``. The index skid buffer passed a beat
straight to the FIFO write side when empty, so the port input ran through
the first-beat acceptance, the load interlock and the row counters into the
gather's row mask queue and the load unit's target registers. The 450 ps
input budget leaves 520 ps for that logic, and 13 levels did not fit.

5. Fix
======

Both stream slave ports now register every beat in the skid buffer (run r02).
