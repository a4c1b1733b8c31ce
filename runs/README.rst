=================
Armavir-VQE runs
=================

1. Run table
============

Each flow run that decided something is listed below. Timing is at the SS
corner in func mode, with 30 ps setup and 10 ps hold uncertainty and 5%
derates. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Area is the placed standard-cell and macro area
over the core.

=====  ========  =================  ========  =========  ========  ===========  =====  ==========================
Run    Commit    Stage reached      WNS (ps)  TNS (ps)   Hold      Overflow     DRC    Area
=====  ========  =================  ========  =========  ========  ===========  =====  ==========================
r01    ff9bff7   detailed place     -84.4     -7,899     -11.6     not routed   n/a    11,779 um2, 54%
r02    b059181   detailed place     +18.6     0          -11.2     not routed   n/a    11,939 um2, 54%
r03    ff9bff7   sign-off           -12.0     -60        +12.2     0            0      13,302 um2, 61%
r04    b059181   sign-off           +0.3      0          +10.5     0            0      13,262 um2, 60%
r05    db04986   sign-off           +2.7      0          +9.0      0            fail*  12,984 um2, 60%
r06    db04986   sign-off           +2.7      0          +9.0      0            0      12,984 um2, 60%
r07    1468014   sign-off           +2.7      0          +9.0      0            0      12,984 um2, 60%
r08    6f83b6c   sign-off           +10.7     0          +8.8      0            0      12,976 um2, 60%
r09    93b3fab   sign-off           +10.7     0          +8.8      0            0      12,976 um2, 60%
r10    c1fae5c   sign-off           +10.7     0          +8.8      0            0      12,976 um2, 60%
r11    0ef0c02*  clock tree         n/a       n/a        n/a       not routed   n/a    n/a
r12    302597f*  global route       -0.1      n/a        +20.0     0            n/a    n/a
r13    a4eafcf   sign-off           +10.9     0          +7.0      0            0      13,118 um2, 60%
r14    943b823   sign-off           +10.9     0          +7.0      0            0      13,118 um2, 60%
r15    85a66d9   release            +10.9     0          +7.0      0            0      13,118 um2, 60%
r16a   d813a10*  final report       -1.6      n/a        +2.5      0            n/a    n/a
r16b   da83027*  global route       -6.1      n/a        +5.05     0            n/a    n/a
r17    3897285   sign-off           +2.9      0          -9.1      0            0      12,420 um2, 57%
r18    0ac6c4d   release            +10.8     0          +2.6      0            0      12,386 um2, 57%
r19f   4df772b*  detailed place     +10.6     0          -30.1     not routed   n/a    11,987 um2, 55%
r19    75f33f8   clock tree         -6.7      -38        +4.9      not routed   n/a    12,267 um2, 56%
t20    e216423*  global route       -16.1     n/a        +6.1      0            n/a    n/a
r20    7f7a150   sign-off           +9.8      0          +2.1      0            0      12,541 um2, 57%
r21    bfd93e3   release            +10.2     0          +1.2      0            0      12,546 um2, 57%
=====  ========  =================  ========  =========  ========  ===========  =====  ==========================

Hold before the clock tree is reported for information only, since hold is
repaired after the tree is built. Runs r03 and r04 give the sign-off figures
with extracted parasitics, hold at the FF corner. r03 used the RTL of ff9bff7
with the flow being written, r04 the RTL of b059181 with the flow of 2fce3ab,
r05 the RTL of db04986 with the flow of b42f6de. (*) The 14,234 DRC markers of r05
come from its ECO, which dropped the router's patch shapes; run r06 repeats
the ECO and sign-off on the same routed database with the corrected ECO
(flow of 2515aab); its record is section 8 of the r05 record. r07 is the first
``make signoff`` that ran end to end from a clean checkout (flow of 1468014,
RTL of db04986); it repeats r06's figures exactly. r08 takes the clock-leaf and slew-repair
flow of 6f83b6c from the same placed database; r09 is the sign-off command
alone on r08's layout from the checkout of 93b3fab with the pending rows
removed (as committed with its record) and ``--record``. r10 is ``make
signoff`` end to end from a clean checkout of c1fae5c, the final flow; its
databases equal r08's byte for byte, and its verdict is SIGNOFF PASS.
r11 and r12 are trials of the clock pin contract and the tree edits from
the working tree (marked \*, the flow of the commits named, before they were
final); r13 is ``make signoff`` from a clean checkout of a4eafcf, which
met every design check and failed only the record of the wire length.
Their record is ``r13_clock_contract.rst``. r14 is ``make signoff`` from a
clean checkout of 943b823 (the flow of a4eafcf), which repeated r13 figure
for figure; the record of its figures followed (85a66d9). r15 is ``make
signoff`` from a clean checkout of 85a66d9, SIGNOFF PASS, and ``make
release`` on its build, the build of release 1.0. Their record is
``r15_release.rst``. r16a and r16b are trials of the release 1.1 flow
on one placement from the working tree (marked \*): r16a ran the flow of
d813a10 with the 1.0 tree flags through routing and the final report
without the ECO, timed by sign-off's timing group; r16b the final tree
flags through global routing, timed by the flow. r17 is ``make signoff``
from a clean checkout of 3897285, which failed one hold end point, the
port skew and the record; r18 is ``make signoff`` from a clean checkout of
0ac6c4d, the build of release 1.1. Their record is ``r18_release.rst``.
r19f places the frozen RTL from before the clock gates took ``scan_en``
(from the working tree, marked \*), and r19 is ``make place`` and ``make
cts`` of the RTL of 3780f12 at 75f33f8. Their record is
``r19_scan_capture.rst``.
t20 is a trial of the mended RTL with the scan work's flow files copied in
before they were committed (marked \*), through global routing; r20 is
``make signoff`` from a clean clone of 7f7a150, which failed the port
skew. Their record is ``r20_release.rst``. r21 is ``make signoff`` from a
clean clone of bfd93e3 with the late port-register groups lifted, the
build of release 1.2, followed by the record of its figures and ``make
release`` on its build. Its record is ``r21_release.rst``.

2. Records
==========

The record of each run gives the tool's lines, the diagnosis and the fix.

- ``r01_first_placement.rst``: first synthesis and placement, cell counts for
  both lane counts, and the index port paths.
- ``r02_index_port.rst``: registered index and load ports.
- ``r03_trial_full_pass.rst``: the first pass to GDS and sign-off, on the
  older RTL.
- ``r04_base_full_pass.rst``: the full pass of the current design, with the
  sign-off verdict and the project's own checks.
- ``r05_base_full_pass.rst``: the pass with the idle clock gates, the new
  SRAM grid and the VT-swap ECO; pictures ``r05_routed.png`` and
  ``r05_congestion.png``, paths ``r05_worst_paths.txt``.
- ``r07_clean_pass.rst``: ``make signoff`` end to end from a clean checkout
  of 1468014, with the verdict and the own checks.
- ``r08_clock_leaves.rst``: the clock leaves beside their sinks and the slew
  repair after hold repair, with r09 in its section 6; pictures
  ``r08_routed.png`` and ``r08_congestion.png``, paths
  ``r08_worst_paths.txt``.
- ``r10_clean_signoff.rst``: ``make signoff`` end to end from a clean
  checkout of c1fae5c, SIGNOFF PASS, with the traces of the model session's
  hold path, the idle power rise and the worst clock pin.
- ``r13_clock_contract.rst``: r11 to r13, the clock pin contract, the
  margins at three limits, the hold-cell classes and the clean rebuild.
- ``r15_release.rst``: r14 and r15, the record, the release run and the
  hold-cell classes of the release build; picture ``r15_routed.png``,
  paths ``r15_worst_paths.txt``.
- ``r18_release.rst``: r16 to r18, release 1.1: the tree trials, the hold
  margins from the measured slack movement, the hold-cell classes, the
  scan chains, the clock and scan enable trees, the release run; picture
  ``r18_routed.png``, paths ``r18_worst_paths.txt``.
- ``r19_scan_capture.rst``: r19f and r19, the capture cycle of the scan
  check on both RTLs and on gates tied open, the scan enable tree over the
  clock gates, the shift-mode reset constraints and the clock tree.
- ``r20_release.rst``: the RTL repairs of release 1.2, their tests and
  first failing lines on the 1.1 RTL, mutant 93, trial t20 and run r20.
- ``r21_release.rst``: the port-register clock balance and r21, the build
  of release 1.2, with its record and release runs; picture
  ``r21_routed.png``.
