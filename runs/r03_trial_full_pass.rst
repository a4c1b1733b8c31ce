=====================================
r03: trial pass to GDS and sign-off
=====================================

1. Run
======

The flow variant ``trial`` took the RTL of commit ff9bff7 (before the index
and load ports were registered) through the clock tree, routing, GDS, the
hand-off views and a full ``signoff run``. Its purpose was to prove the stages
after placement and to list what sign-off finds. Its timing figures on the
index port are stale for that reason.

2. Clock tree
=============

The SRAM clock pins are taken off the clock net before the tree and hung on
the nearest register leaf afterwards, each through its own BUFx8, so that an
SRAM is clocked a little after the flops that launch its inputs. A first
attempt put each SRAM on the leaf of its address flops, which placed seven
25 fF clock pins on one leaf and gave 287 ps of hold misses. The clk_cfg root
took nine BUFx4 to match clk_core at the register file.

The latencies from ``scripts/clock_report.tcl`` are given in the following
table (mean latency and spread, ps).

=====================  ==================  ==================
Sinks                  After tree, SS/FF   Routed, SS/FF
=====================  ==================  ==================
clk_core registers     352/73, 195/44      330/108, 187/73
clk_cfg registers      356/8, 206/2        349/8, 203/2
SRAM clock pins        401/48, 224/31      385/68, 220/46
=====================  ==================  ==================

The clk_cfg to clk_core match at the register file was +20.7 ps at SS and
+13.5 ps at FF after routing, within the 30 ps of the specification. With the
nine delay buffers removed from a copy of the database, the report prints
``FAIL ... SS: -199.2 ps / FF: -112.5 ps``.

3. Routing
==========

Global routing ended with no overflow::

    Total          2687212        652320           24.27%             0 /  0 /  0

Detailed routing went from 16,492 violations in the first pass through
2,158, 1,450, 19, 2 and 2 to 0 in 65 minutes on eight threads.

4. Sign-off
===========

``signoff run signoff/vqe.toml -D variant=trial`` ended with::

    SIGNOFF FAIL vqe (not signed off): 21 passed; failed: rtl, structure,
    crossings, ir, slack, clocks, electrical, record

Hold passed in every mode and corner (+40.8 ps at SS, +12.2 ps at FF in func
mode). DRC, LVS, routing, equivalence, gate simulation, bench, coverage,
mutants and power (80.6 mW on the workload run) passed. The misses and what
followed are given in the following table.

=====================  ====================================  =======================================
Item                   Figure and cause                      Follow-up
=====================  ====================================  =======================================
rtl                    1,425 registers differ: stale RTL     base run on the current RTL
slack setup/func/SS    -12.0 ps from ``idx_tdata[51]``,      base run on the current RTL
                       stale RTL
structure              reserved result bits, unread write    listed under [[allow]] with reasons
                       data bits
crossings              2,024 clk_cfg to clk_core paths       ``related_clocks``, since the clocks
                                                             are synchronous
electrical slew        2.33 ns at 184 clock gate SE pins,    test_mode buffered before the tree
                       test_mode unbuffered under case       (fa92bc7), not yet through a full run
                       analysis
clocks slew at TT      103 ps against 60 at 42 pins of one   open
                       overloaded leaf
clocks port skew       51.9 ps against 50 at 14 of 2,298     open
                       port registers
ir                     2.22% VDD, 2.25% VSS at codebook      open, see the base record
                       bank 6
=====================  ====================================  =======================================

Verilog read-back also failed at first, because the clk_cfg delay buffers and
their nets had the same names. The trial database was renamed once by hand,
and ``flow/clock_balance.tcl`` now gives the nets their own names (fa92bc7).
