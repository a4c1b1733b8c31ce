==================================
Armavir-VQE integration datasheet
==================================

1. Block
========

Armavir-VQE (level ``vqe``) is hardened as one flat block on ASAP7, and chip
integration places 256 copies of it in rows of tiles. The block is handed
off as the routed GDS (``vqe.gds``), the abstract (``vqe.lef``), the final
netlist (``vqe.v``), and for the SS and FF corners the Liberty timing model,
the SPEF and the SDC of each mode (``vqe_SS.sdc`` and ``vqe_FF.sdc`` for
function, ``vqe_shift_SS.sdc`` and ``vqe_shift_FF.sdc`` for scan shift).
This document gives what the top needs to place,
connect, clock, reset, time, test and supply the block from those views.
Function, registers and stream protocols are those of the Armavir-VQE
interface datasheet.

The figures come from run r21, the build of release 1.2: ``make signoff
NUM_CORES=12`` from a clean clone of commit bfd93e3 into an empty build
folder. The layout, pin, clock and scan figures are printed by
``scripts/integration_figures.tcl`` on r21's routed database and the
parasitics of its views, one corner a session, as follows.

::

    INTEGRATION_ODB=<build>/flow/results/asap7/vqe/base/6_final.odb \
    INTEGRATION_CORNER=SS INTEGRATION_SPEF=<build>/views/vqe_SS.spef \
      openroad -no_splash -no_init -threads 2 -exit scripts/integration_figures.tcl

The timing, power and IR drop figures are those of r21's sign-off report.
The RTL of release 1.2 adds registers and clock gates, so the clock, scan,
timing and power figures differ from those of release 1.1 (run r18). The
outline, the supply grid and the pin placement are the same inputs as in
release 1.0 (run r15), and r21's figures for them equal r18's and r15's.
The link counts of the scan chains in section 7 are still r18's, because
no report of r21 gives them.

The views are read as chip integration reads them by the views check
(``make views-check``), which ``make signoff`` runs among the project's own
checks. It abuts two tiles from the LEF, connects the ``ring_out`` pins of
one to the ``ring_in`` pins of the other, and times the pair from the
Liberty models at SS and FF, with every port at its budget of section 6.1
and the clock window of section 4.1. It also compares the outline and every
pin shape and label of the GDS with the LEF, and it must fail on a copy of
the LEF with one ring pin moved by a track. On r21's views it passed, with
the results given in the following table.

========================================  ===============  ===============
Views check (r21)                         SS               FF
========================================  ===============  ===============
Ring bits meeting at the shared edge      272 of 272       272 of 272
Ring link between the tiles, setup        +304.8 ps        +588.7 ps
Ring link between the tiles, hold         +425.5 ps        +208.0 ps
Worst port setup (interface)              +62.8 ps (ring)  +198.6 ps (ring)
Worst port hold (interface)               +88.8 ps (scan)  +29.3 ps (scan)
========================================  ===============  ===============

Every one of the 947 pin shapes of the LEF has its shape and label in the
GDS, and the copy with ``ring_out_data[100]`` moved by a track fails both
the SS session and the GDS comparison, naming that pin.

2. Outline and abutment
=======================

2.1 Outline
-----------

The die is 183.276 by 122.850 um and the core 181.116 by 120.690 um, with a
margin of 1.080 um on every side (r21). The block is built on the kit's rows
of 0.270 um and sites of 0.054 um, and the core holds 447 rows of 3,354
sites. The die is exactly 3,394 sites by 455 rows, so abutted tiles keep the
site and row grid of the top.

2.2 Supply pins
---------------

The supply pins are vertical straps on M9, the top layer of the block's
grid, as given in the following table (r21). Distances are from the die
edges.

====  =====  ======  ========  ========  ===================  ===========  ===========
Net   Layer  Straps  Width     Pitch     First strap from     Last strap   South and
                     (um)      (um)      west edge (centre)   to east      north gap
====  =====  ======  ========  ========  ===================  ===========  ===========
VSS   M9     9       1.600     21.600    4.280 (5.080)        4.596        1.071
VDD   M9     9       1.600     21.600    6.280 (7.080)        2.596        1.071
====  =====  ======  ========  ========  ===================  ===========  ===========

Each VSS strap is paired with the VDD strap 0.400 um east of it, and the
straps stop 1.071 um short of the south and north edges. Tiles at the same
x share their strap positions, so the top's straps can run north to south
over a column of tiles and the channels between them. A tile is 8.485 strap
pitches wide, so the pattern moves by 10.476 um from one tile to the next in
a row. The top's straps must therefore follow each tile's own positions
rather than one 21.6 um grid across the row.

2.3 Routing layers
------------------

Signals are routed on M2 to M7, clocks on M4 and above, and M8 and M9 carry
only the supply grid. The routed signal wire and the supply shapes on each
layer are given in the following table (r21).

=====  ================  =============
Layer  Signal wire (um)  Supply shapes
=====  ================  =============
M1     0                 1,130
M2     77,717.2          1,130
M3     104,251.6         9,888
M4     86,087.4          0
M5     25,257.0          260
M6     66,462.2          46
M7     1,557.4           34
M8     0                 12
M9     0                 18
=====  ================  =============

M1 holds the cell rails and the cell pins only. The abstract obstructs every
layer from M1 to M8 over the whole outline, because it is written with each
occupied layer blocked entirely. M9 carries nothing but the supply pins of
section 2.2 and is left without an obstruction, so the top's grid can
connect to those pins on M9. The top routes nothing over the block on M1 to M8,
although M8 between the block's straps carries no block wiring. Top-level
wires run in the channels between rows of tiles, and the ring needs none
(section 3.2).

2.4 Edges
---------

The nearest cells, macros and supply shapes to each die edge are given in
the following table, in um (r21). Pin shapes reach 0.240 um into the die
from the edge.

=============  =======  =======  =======  =======
Nearest        West     South    East     North
=============  =======  =======  =======  =======
Standard cell  1.080    1.080    1.080    1.080
Macro          2.000    14.832   2.000    20.034
Supply shape   1.080    1.057    1.080    1.057
=============  =======  =======  =======  =======

3. Pins
=======

3.1 Pins by edge
----------------

The signal pins are placed by interface as given in the following table
(r21). Positions are pin centres along the edge, counted from the west end
of the north and south edges and from the south end of the west and east
edges.

==============  =====  ====  ======  ===========  ============================
Interface       Edge   Pins  Layer   From to      Order along the edge
                                     (um)
==============  =====  ====  ======  ===========  ============================
``idx_*``       north  67    M5      75.660 to    ``idx_tdata[0]`` to
                                     86.316       ``idx_tvalid``
``ld_*``        north  131   M5      86.460 to    ``ld_tdata[0]`` to
                                     107.484      ``ld_tvalid``
``res_*``       south  67    M5      78.348 to    ``res_tdata[0]`` to
                                     88.860       ``res_tvalid``
Test, clocks    south  6     M5      89.004 to    ``scan_en``, ``test_mode``,
and resets                           89.724       ``clk_core``, ``rst_core_n``,
                                                  ``clk_cfg``, ``rst_cfg_n``
``cfg_*``       south  98    M5      89.868 to    ``cfg_araddr[0]`` to
                                     105.276      ``cfg_wvalid``
``scan_in``,    south  16    M7      13.072 to    By chain (section 7)
``scan_out``                         170.256
``ring_in_*``   west   272   M4, M6  104.892 to   ``ring_in_data[0]`` to
                                     120.732      ``ring_in_side[15]``
``ring_out_*``  east   272   M4, M6  104.892 to   ``ring_out_data[0]`` to
                                     120.732      ``ring_out_side[15]``
==============  =====  ====  ======  ===========  ============================

Within ``idx_*``, ``ld_*``, ``res_*``, ``cfg_*`` and the ring the pins follow
their names in dictionary order, with bit 0 of each bus first. The smallest
pitch on one layer is 0.144 um on M5 and 0.096 um in the ring, and the pins
keep clear of the supply straps. A pin shape is 0.024 um wide on M4 and M5
and 0.032 um wide on M6 and M7.

3.2 Ring alignment
------------------

Bit i of ``ring_in_data`` and ``ring_in_side`` on the west edge sits at the
same height and on the same layer as bit i of ``ring_out_data`` and
``ring_out_side`` on the east edge. Over the 272 bits of r21 the worst
difference in height is 0.000 um, and no bit changes layer. In a row of
tiles the ``ring_out`` pin of a tile therefore meets the ``ring_in`` pin of
its east neighbour at the common edge, and the two 0.240 um shapes form one
wire with no routing between the tiles. The top drives ``ring_in`` of the
westmost tile and takes ``ring_out`` of the eastmost. The measuring script
fails when any bit differs in height or layer.

4. Clocks
=========

4.1 Clock pins
--------------

``clk_cfg`` is ``clk_core`` divided by two at the top's divider, with its
rising edges aligned with alternate rising edges of ``clk_core``. The
periods are 1.0 and 2.0 ns in function and 10 and 20 ns in scan shift. The
top's trees must deliver the two edges at each tile's pins within the window
of the Armavir-VQE specification, section 6.1, which is repeated in the
following table.

==============================================  ==============  =============
Clock pin condition                             Minimum         Maximum
==============================================  ==============  =============
``clk_cfg`` edge against ``clk_core`` edge      -30 ps (leads)  +30 ps (lags)
Edge at ``clk_core`` and ``clk_cfg``            BUFx8 edge      BUFx2 edge
==============================================  ==============  =============

The edge at each clock pin is that of a leaf of the top's tree. Its range
runs from the slow edge of a BUFx2_ASAP7_75t_R, the driving cell of every
data port, to the sharp
edge of a BUFx8_ASAP7_75t_R, the strongest driver that the sign-off bars
allow on a port. A sharp edge reaches the registers earlier than a slow
one, so each clock can arrive with either edge. The constraints time both
ends of the window in both modes. Each clock pin takes the BUFx2 edge on
the late side of a path and the BUFx8 edge on the early side, and the
30 ps window is added to the uncertainty of the paths between the two
clocks in each direction, which gives 60 ps for setup and 40 ps for hold
on those paths. A lag of ``clk_cfg`` takes its size off the hold margin of
the paths from ``clk_core`` to ``clk_cfg`` (counter and status reads of the
register file), and a lead takes it off the paths back (CTRL into the
core). The port budgets count from the clock that each port receives, so
the window does not enter them.

The Liberty models assume an ideal edge at both clock pins (section 6.2),
which lies outside this range by the delay of a BUFx8 into the clock pin.

The clock pins load the top's leaves with 19.03 fF on ``clk_core`` and
0.72 fF on ``clk_cfg`` at SS, and 19.72 and 0.79 fF at FF (r21 models). The
same leaf cell therefore reaches the two pins with different delays, which
counts against the window.

4.2 Insertion delay
-------------------

The insertion delay from each clock pin to the registers and to the SRAM
clock pins is given in the following table, in ps (r21). The register file
rows are the ``u_csr`` registers of each clock. The delay of a pin is
midway between its early and its late arrival, which carry the 5% OCV
derates, the BUFx8 edge at the clock pin on the early side and the BUFx2
edge on the late side.

==========  =============  ======  =====  =====  =====  =====
Clock       Sinks          Corner  Count  Min    Mean   Max
==========  =============  ======  =====  =====  =====  =====
clk_core    Registers      SS      7,602  245.9  351.0  406.6
clk_core    Registers      FF      7,602  135.4  198.2  229.4
clk_core    Register file  SS      192    245.9  340.1  388.2
clk_core    Register file  FF      192    135.6  192.8  220.3
clk_core    SRAMs          SS      10     389.5  398.2  412.5
clk_core    SRAMs          FF      10     220.5  225.9  237.1
clk_cfg     Registers      SS      64     319.7  324.3  328.5
clk_cfg     Registers      FF      64     187.5  188.7  189.7
clk_cfg     Register file  SS      62     319.7  324.4  328.5
clk_cfg     Register file  FF      62     187.5  188.7  189.7
==========  =============  ======  =====  =====  =====  =====

The mean at the registers is the latency that the top's tree must allow for,
and every port budget counts from it (section 6.1). The ``clk_core`` tree
has 1,297 buffers, 201 clock gates, no dummy loads and 11 levels; its leaf
clusters are driven by BUFx8, and its free registers sit behind a chain of
six BUFx12 that the tree builder's latency balancing adds at their root.
The ``clk_cfg`` tree has 23 buffers, one clock gate and 13 levels, and
starts with a chain of eight BUFx4 cells that matches it to ``clk_core`` at
the register file. There the mean of ``clk_cfg`` lies 15.7 ps before that
of ``clk_core`` at SS and 4.2 ps before it at FF, against the block's own
limit of 30 ps (clock report on r21's final database and SPEF).

Sign-off of r21 drives the clock pins with the same two edges. Its mean
arrivals at the registers, from which the hand-off SDC counts the port
budgets, are 351.0 ps on ``clk_core`` and 324.3 ps on ``clk_cfg`` at SS.

4.3 Clock gating in idle
------------------------

Every register group of 16 to 64 flops that loads on a condition sits
behind one of the kit's ICGx1_ASAP7_75t_R gates, enabled exactly by its load
condition and by the reset where the group holds reset state. The ring's
register groups are gated by a change of their input. In idle, with both clocks
running and the streams and the ring quiet, every gated group is closed, and
only the tree up to the gates, the small ungated control groups and leakage
draw power. The idle figure of section 8 is measured in this state.
In test, ``scan_en`` opens every gate while the chains shift (section 7).
The gating is that of the Armavir-VQE specification, sections 2.10, 7
and 12.

5. Resets
=========

Each reset input passes a two-register synchronizer in its own domain, for
assertion and release alike, so a domain's clock must run while its reset is
applied. The timing of each reset is given in the following table.

==============  ========  ===============  ==================================
Reset           Domain    Minimum low      Domain in reset
==============  ========  ===============  ==================================
``rst_core_n``  clk_core  4 cycles (4 ns)  From the second rising edge after
                                           the input falls to the second
                                           rising edge after it rises
``rst_cfg_n``   clk_cfg   4 cycles (8 ns)  As for ``rst_core_n``, on
                                           ``clk_cfg``
==============  ========  ===============  ==================================

While a domain is in reset, none of its handshake outputs is high, so no
transfer is taken or offered. The first cycle in which each port takes a
transfer is given in the following table.

=================  ========  =================================================
Port               Domain    First transfer
=================  ========  =================================================
Index stream       clk_core  First cycle after reset ends, and the beat starts
                             a new row
Load stream        clk_core  First cycle after reset ends, and the beat starts
                             a new transfer
Result stream      clk_core  ``res_tvalid`` rises only for rows taken after
                             the reset
AXI4-Lite          clk_cfg   First cycle after reset ends, on AW, W and AR
Ring               none      No reset, every bit passes throughout, and the
                             contents are undefined after power-up until two
                             cycles of input have passed
=================  ========  =================================================

Either reset may be applied alone, so the top needs no order between them.
A core reset alone empties every FIFO and pipeline, drops rows and loads in
flight, and clears the counters and the row number. The register file keeps
its contents and answers accesses throughout, and the codebook and
activation buffers keep theirs, apart from words that an interrupted load
had written. A source that was cut off in the middle of a row or a load must
send it again from its first beat. A register reset alone returns CTRL to
0x0000000F and drops an AXI4-Lite transaction in progress with no response,
so the top's master must abandon that transaction. The streams continue,
and a row or load that starts during the register reset uses the reset
values of LANE_ENABLE and LOAD_SELECT. With ``test_mode`` high each
synchronized reset follows its reset input directly (section 7). The full
rules are those of the Armavir-VQE interface datasheet, section 9, and the
Armavir-VQE specification, section 6.2.

6. Port timing
==============

6.1 Budgets
-----------

The port budgets of the constraints are given in the following table. Each
is the external delay allowed at the pin, counted from the mean clock
arrival at the block's registers, with 0 as the minimum. Every data input is
driven by a BUFx2_ASAP7_75t_R and every output carries 5 fF.

============================  ========  ==================================
Ports                         Clock     Input and output delay (ps)
============================  ========  ==================================
``idx_*``                     clk_core  450
``ld_*``                      clk_core  400
``res_*``                     clk_core  400
``ring_*``                    clk_core  550
``cfg_*``                     clk_cfg   800
``scan_*``, ``test_mode``     clk_core  500, half the period
``rst_core_n``                clk_core  1,000 from the pin, no hold
``rst_cfg_n``                 clk_cfg   2,000 from the pin, no hold
============================  ========  ==================================

The hand-off SDC gives the mean arrival through the clock pin of a
reference register (``u_index.g_lane[0].g_entry[5].entry_q[7]`` for
``clk_core`` and ``u_csr.cfg_rdata[19]`` for ``clk_cfg`` in r21's SS
constraints).

In shift mode ``clk_core`` runs at 10 ns, the sign-off configuration holds
the functional ports to 400 ps, and the scan ports, ``test_mode`` and both
reset inputs take half the shift period, 5,000 ps, with 0 as the minimum
and hold checked, except from each reset input to its own synchronizer's
first stage, whose value test mode never uses. The resets count from their own clocks there, since in
test they pass the synchronizers' bypass straight to the registers (section
7). The shift-mode constraints keep the functional budgets above on the
functional ports, hold ``test_mode`` at 1 and leave ``scan_en`` free. They
count from the same reference registers as the functional constraints of
their corner, as sign-off's shift mode does.

6.2 Timing models
-----------------

The models ``vqe_SS.lib`` (0.63 V, 100 C) and ``vqe_FF.lib`` (0.77 V, 0 C)
describe the functional mode at the block's pins. Their arcs by port kind
are given in the following table (r21).

=======================================  =====================================
Ports                                    Arcs
=======================================  =====================================
``clk_core``, ``clk_cfg``                Minimum and maximum clock tree path
Data inputs, ``scan_in``                 Setup and hold to the rising edge of
                                         their clock, one value each
Data outputs                             Clock to output, a table over 0.36
                                         to 23.04 fF of load, or over 1.44 to
                                         92.16 fF on ``idx_tready``,
                                         ``ld_tready``, ``res_tlast`` and
                                         ``res_tdata[33:0]``
``scan_out``                             Clock to output, a table over 1.44
                                         to 92.16 fF of load
``rst_core_n``, ``rst_cfg_n``            Setup to the rising edge of their
                                         clock
``scan_en``, ``test_mode``               None, both are 0 in function
Unread inputs and constant outputs       None
=======================================  =====================================

The unread inputs are ``idx_tdata[63:52]``, ``cfg_wdata[31:6]`` and
``cfg_wstrb[3:1]``, and the constant outputs are ``res_tdata[47:34]``,
``cfg_bresp[0]`` and ``cfg_rresp[0]``. The models are written without the
ports' driving cells, so each setup and hold value holds for an ideal input
edge, and the output tables take the top's own load. The clock tree paths
likewise start from an ideal edge at the clock pins, which lies outside the
edge range of section 4.1 by the delay of a BUFx8 into the clock pin. The
models carry no power.
The SRAM paths behind them rest on the fakerams' typical-only Liberty views
with a 10% derate at both corners, so every arc through an SRAM is an
estimate.

7. Scan
=======

The block is full scan on eight chains, given in the following table (r21).
The chains of ``clk_core`` cover strips of the die from west to east, and
the ``clk_cfg`` registers of the register file form the eighth chain.
Inside its strip a chain runs through whole clock-gate groups, and after
the clock tree each run of one branch is ordered by clock leaf, so that 210
of the 7,504 links join two clock branches and 962 join two leaves (r18).
The scan pins are on M7 on the south edge, at the positions given.

=====  ======  ========  ==========  ===========  ============
Chain  Length  Clock     Polarity    ``scan_in``  ``scan_out``
                                     x (um)       x (um)
=====  ======  ========  ==========  ===========  ============
0      1,086   clk_core  direct      13.072       13.200
1      1,085   clk_core  inverting   39.184       39.312
2      1,086   clk_core  direct      65.424       65.552
3      1,086   clk_core  direct      91.536       91.664
4      1,086   clk_core  direct      117.776      117.904
5      1,085   clk_core  inverting   143.376      144.912
6      1,086   clk_core  direct      170.128      170.256
7      62      clk_cfg   direct      107.152      107.280
=====  ======  ========  ==========  ===========  ============

The chains hold 7,662 of the 7,666 registers. The four registers of the two
reset synchronizers are not on a chain. Every hop runs from QN to SI, so a
chain of odd length delivers its data inverted at ``scan_out``.

The test procedure is that of the Armavir-VQE interface datasheet, section
11. ``test_mode`` is held high through the test and selects the bypass of
both reset synchronizers, so that each synchronized reset follows its reset
input. ``scan_en`` selects the scan input of every scan register and is the
test enable of every clock gate, so the gates stand open while the chains
shift and follow their functional enables in the capture cycle. The top
sets both reset inputs for the capture cycle while the chains shift, and
changes them only while ``scan_en`` is high, never in the last shift cycle
before capture or the first after it. ``clk_core`` shifts at 100 MHz and ``clk_cfg`` at 50 MHz,
and the capture edge is one on which both clocks rise. In function
``test_mode`` and ``scan_en`` are held at 0.

``scan_en`` reaches 7,864 SE pins, those of the 7,662 scan registers and of
the 202 clock gates, through a tree of its own: the port buffer
(BUFx4), two BUFx12, eight BUFx8, 64 BUFx4 and 512 BUFx2 at the centres of
the groups that halving the pins' box gives, so an SE pin on that tree is
five buffers from the port. Below one of the BUFx2, two BUFx3_ASAP7_75t_L in
series put further SE pins six and seven buffers from the port. No buffer
drives more than 16 pins. The delay from the port to the farthest pin, the
SE pin of the register ``u_load.ev_load_done``, is 524.3 ps at SS as the
late arrival with the OCV derate, 5.2% of the 10 ns shift period, and the
farthest clock gate (``u_gather.g_lane[0].g_slot[1].u_gate.u_icg``) is
reached in 483.1 ps. These figures are measured on r21's final database
with extracted parasitics. The shift mode reads 4,191 ps of setup and
75.5 ps of hold slack on the scan enable paths there.

The shift mode of the sign-off and the hand-off shift constraints time
``scan_en`` and both reset inputs from their ports with the scan port budget
(half of the 10 ns shift period), so a change must reach the block's pin
no later than that budget before the edge that needs the new value. The functional mode holds ``scan_en`` at 0 and takes
the resets through their synchronizers.

The hand-off shift constraints (``vqe_shift_SS.sdc``, ``vqe_shift_FF.sdc``)
hold ``test_mode`` at 1 and leave ``scan_en`` free. OpenSTA passes no
rising edge through one of the kit's ICG cells whose SE pin is held at 1,
so a top must not hold ``scan_en`` at 1 by case analysis in its own shift
mode, or the registers behind the block's clock gates lose their clock
arrival there. ``make views`` reads each file alone with ``vqe.v`` and the
corner's SPEF and checks that every register clock pin has a clock arrival.

8. Power
========

Power is measured at SS in the functional mode, on r21's final netlist with
extracted parasitics and the activity of the testbench's runs. The cases
are given in the following table (r21). The standard-cell share is what the
Armavir-VQE specification, section 12, limits.

========  ==========  ==========  ==============  ======================
Case      Total (mW)  SRAM (mW)   Standard cells  Cells against full
                                  (mW)            load (limit)
========  ==========  ==========  ==============  ======================
Workload  83.77       62.56       21.21           100%
Idle      65.10       62.19       2.91            13.7% (15%)
Partial   67.32       62.24       5.07            23.9% (40%)
========  ==========  ==========  ==============  ======================

The SRAM power is the sum of two parts. The fakerams' typical-only Liberty
views give 28.56 mW in the workload, and the sign-off command adds the
specification's 3 mW for each of the eight fakeram7_128x64 and 5 mW for
each of the two fakeram_256x128 macros to their Liberty power, 34 mW in
all. The added part is 40.6% of the workload total and 52.2% of the idle
total, and the SRAMs together draw 74.7% of the workload total. Every
figure that includes SRAM power is therefore an estimate, and so is the
workload of 256 tiles, 21.4 W. Leakage is 1.83 mW and clock power 4.67 mW
in the workload (release 1.0: 1.86 and 5.45 mW). The activity comes from
simulation without cell delays, so glitch power is left out.

The static IR drop per rail is given in the following table (r21), against
a limit of 2% of 0.63 V (12.6 mV). It is computed with ideal supplies at
the nine M9 pin shapes of each net and the SRAM power above, so it is an
estimate.

====  =============  ==================================================
Rail  Drop           Worst point
====  =============  ==================================================
VDD   1.68% (10.6    ``u_codebook.g_bank[2].u_bank.u_ram`` at (64.545,
      mV)            69.888)
VSS   1.68% (10.6    ``u_codebook.g_bank[5].u_bank.u_ram`` at (118.731,
      mV)            47.376)
====  =============  ==================================================

9. Known limits and open checks
===============================

The limits and the checks not made are listed below with their reasons.

- The paths between the two clocks are timed under the window of section
  4.1 in r21's sign-off and pass at every corner in both modes. The worst
  margins of r21 are 10.20 ps of setup at SS, from ``ring_in_data[174]``
  to ``u_ring.g_first[10].u_gate.u_icg/ENA``, and 1.23 ps of hold at FF,
  on the scan link from ``u_ring.g_first[5].stage_q[1]`` to
  ``u_ring.g_first[6].stage_q[4]``, whose hold margin release 1.1 derived
  from measurement (6 ps in the flow). Hold at SS is 21.08 ps, from
  ``u_scale_acc.read_sum_q[22]`` to
  ``u_scale_acc.u_convert.coarse_value_q[27]``. The ``clk_core`` port skew
  is 23.2 ps at SS against 50.
- The models take an ideal edge at every input and clock pin, because the
  model writer would count a clock port's driving cell into every arc. The
  model sessions of r21, without the ports' driving cells, read +45.75 ps
  of setup at SS and -5.26 ps of hold at FF, where the constraint sessions
  read +10.20 and +1.23 ps. The model session reports no path, so the end
  point of its negative hold figure is not known. The models describe the
  functional mode only and carry no power, and the views hold no TT model.
- Power and IR drop are estimates, for the reasons of section 8. Idle power
  is 13.7% of full load against 15%.
- The abstract obstructs M1 to M8 over the block and leaves M9 to the
  supply pins (section 2.3). The views check times an abutted pair and
  compares the GDS with the LEF, but no abutted pair of tiles has been
  checked by DRC or LVS, and the connection of the M9 pins to the top's
  grid has not been analysed, because sign-off checks the block alone.
- The worst slew at SS is 0.3119 ns (limit 0.32 ns), over the margin of
  0.288 ns that release 1.0 kept, at the enable pin of the clock gate
  ``u_gather.g_lane[0].g_slot[1].u_gate.u_icg``.
- Scan is checked by a shift through every chain and one capture cycle on
  chosen registers (four clock-gate groups and eight free registers). No
  ATPG pattern set has been generated and no fault coverage measured.
