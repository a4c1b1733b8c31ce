=================================================
r19: scan capture cycle, clock gates on scan_en
=================================================

1. Runs
=======

The RTL of 3780f12 takes every clock gate's test enable from ``scan_en``
and lets each synchronized reset follow its reset input in test mode. Two
builds were placed in the build folder of the scan6 work tree, each with
``NUM_CORES=4``.

- r19f: ``make place RTL_DIR=/var/cache/vqe-frozen/rtl VARIANT=frozen``,
  the frozen RTL from before that change, run from the working tree while
  the flow changes of 4df772b and 068462c were being written (marked \* in
  the run table). It serves as the bad input of the new checks.
- r19: ``make place`` and ``make cts`` from the work tree at 75f33f8 with
  nothing uncommitted. A first build from the working tree before adad3b2,
  which changes only the shift mode, gave the same ``3_5_place_dp.odb``
  (sha1 1a683ff3...) and the same clock tree figures. Synthesis and
  placement took 22 minutes and the clock tree 16.5 minutes.

Neither build was routed, so no sign-off, views, hold-cell or final scan
figures exist for this RTL yet.

2. Capture cycle
================

``make scan-check`` now loads a chosen state after the shift test, gives
one capture edge of both clocks with ``scan_en`` low, ``test_mode`` high
and both resets high, and shifts the chains out. The chain trace picks the
registers from the netlist: four ``clk_core`` clock gates whose ENA is
driven by one chained register through buffers and inverters, with the
registers behind them, and eight free registers whose D does not loop back
to their own output within three cells. The gates were
``u_scale_acc.u_convert.u_coarse_gate`` (59 registers, ENA from
``u_scale_acc.read_valid_q``), ``g_lane[0].u_lane.g_product[0]`` and
``[1]``, and ``g_lane[1].u_lane.g_product[0]`` (56 registers each, ENA from
the lane's ``operand_valid_q``). The free registers were the
``product_valid_q`` and ``tree_valid_q`` of lanes 0 to 2 with
``operand_valid_q`` of lanes 2 and 3 (r19f), and
``g_lane[0].u_lane.group_open_q`` in place of lane 3's (r19).

The results on the three netlists are given in the following table. Each
run took about 15 minutes in Icarus.

=======================  =============  ============  =====================  ============
Netlist                  Gate SE from   Shift         Gated registers with   Capture
                                                      a new D
=======================  =============  ============  =====================  ============
r19f                     ``test_mode``  8 chains, 0   128                    FAIL, 128
                                        mismatches                           errors
r19                      ``scan_en``    8 chains, 0   120                    PASS
                                        mismatches
r19, gates tied open     constant 1     8 chains, 0   120                    FAIL, 120
(``open_gates.py``)                     mismatches                           errors
=======================  =============  ============  =====================  ============

The first lines of r19f's failure::

    CAPTURE load 1: 128 gated registers and 7 free registers with a new D
    ERROR capture: u_scale_acc.u_convert.coarse_minus_one_q$_DFF_P_ behind a closed gate changed from 1 to 0 (D 0)
    FAIL scan_capture: 128 errors
    FAIL scan_shift: capture cycle, see build/checks/scan/vqe_frozen/run.log

The bad input was made with ``python3 tests/scan/open_gates.py`` on the
netlist that ``make scan-check`` wrote from r19's database, and checked
with ``scripts/scan_shift.sh --netlist`` and the stitch report of r19.

3. Test controls and constraints
================================

The scan enable tree now takes 7,702 SE pins, 7,512 of scan flops and 190
of clock gates, with the same 587 buffers in five levels as in r18 and a
largest fanout of 16. ``test_mode`` drives one INVx1 from its port buffer
(14 ps of slew at SS after placement), so the repair with its case lifted
before the tree was removed. The floorplan check's new items and the scan
enable report both fail on r19f, as they must::

    FAIL scan_en tree: 7512 of 7702 SE pins (7512 scan flops, 190 clock gates) behind buffers, ...
    FAIL test_mode loads: 198 cell inputs, of which 190 SE pins: ...
    scan_enable_report: FAIL 190 SE pins not reached through buffers; ...

On r19 they pass (62 of 62 floorplan items). The shift mode times both
reset inputs as scan inputs of their clocks. On the clock tree database
its first form missed hold from each reset pin to its own synchronizer's
first stage, which test mode never observes, and adad3b2 leaves that hold
check out. The shift mode there read as given in the following table
(placement parasitics, hold at FF).

=============================================  ===========  =========
Item                                           Before       After
                                                            adad3b2
=============================================  ===========  =========
Worst setup (ps)                               +4,046       +4,046
Worst hold (ps)                                -24.68       +4.85
Hold, ``rst_core_n`` (ps)                      -24.68       +77.5
Hold, ``rst_cfg_n`` (ps)                       -8.63        +39.6
Clock gate SE pins, setup / hold (ps)          +4,184 /     +4,184 /
                                               +188.8       +188.8
Register clock pins without a clock arrival    0 of 7,526   0 of 7,526
=============================================  ===========  =========

``signoff run signoff/vqe.toml --early`` on r19's placed database ended
``SIGNOFF PARTIAL vqe (not signed off): 5 passed``, with 9 exceptions and
10 excepted end points against 7 and 8 in ``runs/signoff.csv``, so the
record check of a whole run will fail until the figures are recorded
again.

4. Clock tree
=============

The clock report of r19 after the tree (placement estimate) is given in
the following table.

==========  =============  ======  =====  =====  =====  =====
Clock       Sinks          Corner  Count  Min    Mean   Max
==========  =============  ======  =====  =====  =====  =====
clk_core    Registers      SS      7,452  286.4  338.7  391.0
clk_core    Registers      FF      7,452  163.9  192.0  216.1
clk_core    SRAMs          SS      10     358.4  379.8  403.9
clk_cfg     Registers      SS      64     301.8  305.7  309.2
==========  =============  ======  =====  =====  =====  =====

``clk_cfg`` lies 16.0 ps before ``clk_core`` at the register file at SS and
5.9 ps before at FF (limit 30). The longest series of single-load buffers
is five BUFx12 delay buffers on ``clk_core``. After the repair in
``post_cts.tcl`` the functional mode read -6.68 ps of setup at SS (TNS
-38.16 ps, ``g_lane[0].u_lane.group_sum[40]``) and +4.85 ps of hold at FF.
The repair after global routing, which was not run, works on that miss.
