===========================
Armavir-VQE specification
===========================

1. Design
=========

Armavir-VQE (level ``vqe``) is the vector-quantized weight decode and FP8
dot-product engine of the LLM inference accelerator. Each index beat names one
codeword per lane in a codebook of 1,024 codewords, each holding eight OCP
E4M3 weights. Every enabled lane multiplies its codeword with eight E4M3
activations of the selected buffer and sums the products exactly over each
32-weight group. The group sum is scaled by its E8M0 scale, rounded once to
FP32 and added into the row accumulator of the lane. Finished rows leave on
the result stream. The block also carries two stages of the neighbor engines'
activation ring from west to east. What is seen at the ports and registers is
stated in the Armavir-VQE interface datasheet.

The block is hardened as one flat level on ASAP7 and closes at 1.0 GHz at the
SS corner (0.63 V, 100 C), with hold also met at FF. The sizing parameter
``LANES`` is 3 or 4, and the block is built with ``LANES`` = 4. The
requirements plan about 50,000 instances plus ten SRAM macros. The unit
estimates below sum to about 34,600 synthesized cells, and hold buffers on the
SRAM inputs, port buffers, the clock tree and repair bring the placed count to
about 41,000. After the first synthesis the planned size is replaced by the
measured count. No logic is added to reach a size.

The units are one module each, as listed in the following table. Cell counts
are estimates of synthesized cells with four lanes.

====================  =================  ==================================  =====
Unit                  Module             Storage                             Cells
====================  =================  ==================================  =====
Index unit            ``vqe_index``      Skid buffer, lane and scale FIFOs   2,200
Gather                ``vqe_gather``     Bank addresses, realignment slots   6,500
Codebook              ``vqe_codebook``   Eight ``vqe_sram_128x64``           200
Activation buffer     ``vqe_actbuf``     Two ``vqe_sram_256x128``, FIFOs     2,000
Load unit             ``vqe_load``       Skid buffer, write registers        1,000
Product lane (each)   ``vqe_lane``       Operands, tree, group accumulator   4,000
Scale and accumulate  ``vqe_scale_acc``  Holding registers, accumulators     3,500
Result unit           ``vqe_result``     Result FIFO, credits                800
Register file         ``vqe_csr``        Control register, counters          1,500
Ring                  ``vqe_ring``       Two stages of 272 registers         900
====================  =================  ==================================  =====

The wrappers ``vqe_clock_gate``, ``vqe_sync``, ``vqe_sram_128x64`` and
``vqe_sram_256x128`` hold the kit's clock gate, the reset synchronizer and the
two SRAM macros.

2. Function
===========

2.1 Index unit
--------------

Index beats enter a two-entry skid buffer. ``idx_tready`` comes from a
register, and every beat is registered in the skid buffer, so the port inputs
reach only flops. Acceptance is decided where the skid output writes the
FIFOs, one cycle after the handshake, from registers alone. A beat is written
when every lane of the row's mask has lane FIFO space, the tagged lane has
scale FIFO space, fewer than eight rows are outstanding, and no load taken
before the row blocks it (section 2.5).

The row mask is CTRL.LANE_ENABLE sampled at the port handshake of the row's
first beat. Every skid entry stores the value of its handshake cycle, so a
first beat that waits in the skid buffer keeps the mask of the cycle in which
it was taken. A row with an empty mask is taken and discarded.

Each lane has an eight-entry FIFO of codeword indices, each with group-end,
row-end and error flags, and a nine-entry scale FIFO. A scale is written when
its beat is accepted and leaves when the last codeword of its group issues.
When a lane accepts a beat of group g, it can hold the scales of groups up to
g+4, since a scale may come four groups early. Up to 14 of its codewords
can wait for issue at once, eight in the lane FIFO (the accepted one among
them) and six between pop and issue (section 2.2). With the accepted beat
first in its group, the oldest of them lies in group g-4. The FIFO therefore holds
at most nine scales (groups g-4 to g+4), and in a well-formed row it never
fills before the lane FIFO and the realignment window do. A lane that has no scale by the last beat
of a group is given a NaN scale (0xFF) in its place. The index unit marks
every malformed row of the interface datasheet, section 3.4, with the error
flag of its last entry.

2.2 Gather
----------

Each lane may run up to six codewords ahead of issue. Its fetched codewords
wait in six realignment slots, which are placed with the lane. In cycle 1
every lane whose window is open requests the bank given by bits 2:0 of its
head index. Each bank grants the oldest request, that is the lane with the
fewest codewords waiting ahead of issue, and then the lowest lane. The
granted lane pops its FIFO and the bank address register loads the row (index
bits 9:3). Two cycles later the 8-to-4 crossbar steers the read data of the
bank into the slot of the lane. Lanes thus slip against each other within the
six-codeword window, which absorbs bank conflicts.

Issue is the single stall point of the block. Codeword position k issues when
every lane of the row's mask holds codeword k and the activation slice is
present. When k ends a group, each lane's scale must also be present and the
previous group end must lie at least four cycles back. When k ends a row,
result credits for every lane of the mask must be held. The decision is made
from registers only (slot valid bits, scale presence, credits, slice valid and
the head of an eight-entry row mask FIFO). It settles early enough to drive
the clock gates of the lane operand registers. Registers after issue advance
on their valid bits and do not stall, which keeps every downstream condition
away from the product array.

2.3 Codebook banks
------------------

The codebook is interleaved over eight banks by the low index bits. Bank n
holds the codewords whose index bits 2:0 equal n, at row index[9:3]. Load beat
k carries codewords 2k and 2k+1 and writes them into banks 2(k mod 4) and
2(k mod 4)+1 at row k/4. The interlock keeps loads and gather reads apart,
and the inputs of each bank take the load when that bank is written and the
gather's read otherwise. Read data is valid in the cycle after
the read and is captured in the realignment slots.

2.4 Activation double buffer
----------------------------

Buffers ``act0`` and ``act1`` each hold one 4,096-element vector, with word w
holding elements 16w to 16w+15. Rows of one buffer proceed while the other is
loaded. A 16-entry request FIFO records the buffer and the first and last
flags of every written index beat. The prefetcher reads words in beat order
(beat j uses half j mod 2 of word j/2) and keeps a slice FIFO of at least four
slices ahead of issue. The head slice is held in two register copies, one for
lanes 0 and 1 in the west logic and one for lanes 2 and 3 in the east logic,
because each slice fans out to all 32 multipliers.

2.5 Load unit and interlock
---------------------------

Load beats enter a two-entry skid buffer, and ``ld_tready`` comes from a
register. CTRL.LOAD_SELECT is sampled at the port handshake of a transfer's
first beat and travels with the beat through the skid buffer. Beat k of a
transfer writes address k of its target. Beats past the end of the target are
taken and discarded, and the transfer counts one error.

Loads and rows meet on the codebook and on each activation buffer. They are
ordered by the cycles in which their first beats are taken at the ports, and
a row taken in the same cycle as a load goes first. Each side counts the
other side's first beats at its port handshake, in 2-bit counters that wrap:

- The load unit counts transfers taken, per resource, and transfers finished
  (last beat out of the skid buffer, written or discarded). Every index skid
  entry stores the taken counts of its handshake cycle, before that cycle's
  load.
- The index unit counts rows taken, per buffer, and rows that have left the
  skid buffer. Every load skid entry stores the rows-taken counts of its
  handshake cycle, including that cycle's row.

A stored count that differs from the live finished or left count marks an
earlier item that is still pending. At most three transfers and two rows can
be pending, so two bits suffice. The conditions are given in the following
table, and the outcomes at the ports are those of the interface datasheet,
section 5.3.

==================  =================================  ==============================
Resource            A load starts when                 A row's first beat waits while
==================  =================================  ==============================
Codebook            Every row taken before or with     A codebook transfer taken
                    it has left the index skid         before it has not finished
                    buffer, no row is open (from its
                    first beat to its last beat
                    taken), every lane FIFO is empty
                    and the gather has no read in
                    flight
``act0``, ``act1``  Every row of that buffer taken     A transfer to the row's buffer
                    before or with it has left the     taken before it has not
                    index skid buffer, and no row of   finished
                    that buffer has slices left to
                    read from the SRAM
==================  =================================  ==============================

A row taken after a load never blocks it, since the row's first beat waits
in the skid buffer for that load. A row's first beat that waits for lane
space or for the row limit blocks every load taken after it on its
resources. Rows and loads of unrelated resources pass each other. A waiting
load blocks only the start of rows taken after it, and the row in progress
completes, so neither side can starve the other.

2.6 Product lanes
-----------------

On issue each lane loads 64 weight bits, 64 activation bits, the group and row
flags and the scale into its operand registers. Weight i of the codeword
multiplies activation element i. Eight ``vqe_fp8_mul`` multipliers form the
exact products, which are aligned into the fixed-point format of section 4 and
summed with the group accumulator in a carry-save tree. Products, tree and
accumulate take one stage each, and ``group_valid`` pulses three cycles after
the last issue of a group. A NaN operand anywhere in a group sets the group's
NaN flag.

The significand product is four bits by four bits. A radix-4 (modified Booth)
recoded multiplier is one option for it, as described in the thesis
"Βελτιστοποίηση μονάδας υπολογισμού Butterfly για τον αλγόριθμο FFT"
(Optimization of a butterfly computation unit for the FFT algorithm), section
2.2 (Booth, Modified Booth and NR4SD encodings) and section 3.1 (Modified
Booth multiplication unit). The choice of multiplier does not change
the function, since every product is exact.

2.7 Scale and accumulate
------------------------

The group outputs of all lanes of a row arrive in the same cycle, and issue
keeps these batches at least four cycles apart. They wait in four holding
registers and pass one a cycle through a single conversion for all lanes
(``vqe_fx_to_fp32``), which applies the scale and rounds once to FP32, and a
single two-stage FP32 adder (``vqe_fp32_add``). The sum is written back to the
lane's row accumulator before that lane's next group arrives, which keeps
every row in group order. A row whose last group carries the error flag gives
the canonical NaN for every lane of its mask. After the last group of a row, one
result per lane of the mask is written in ascending lane order.

2.8 Result unit
---------------

The result unit holds an eight-entry result FIFO with credits. When a row's
last codeword issues, one entry is reserved for each lane of the mask, and
issue of a row end waits until the free entries less those reserved are at
least ``LANES`` (a register). Back-pressure on ``res_tready`` therefore stops
rows from finishing but does not stall a lane inside a row or lose a result.
``res_tvalid`` comes from a register. The row number counts from 0 after a
core reset.

2.9 Register file
-----------------

``vqe_csr`` is the AXI4-Lite slave on ``clk_cfg``, with every ready and valid
output from a register. CTRL is a ``clk_cfg`` register reset by the register
reset only. Its outputs to the core select the reset values while the
synchronized register reset is high, so the core sees them from the cycle in
which the domain enters reset, one ``clk_cfg`` edge before the register takes
them. The counters are ``clk_core`` registers cleared by the core reset
only, and the ``clk_cfg`` side reads them directly, since the clocks are
synchronous. BUSY is the OR of the index skid buffer, the open row, the rows
between start and last issue in the gather, the result credits in use, and
the load skid buffer, open transfer and pending load write. The register map and access rules are given in the interface
datasheet, section 6.

2.10 Ring
---------

``vqe_ring`` holds two stages of 272 registers (256 data and 16 sideband
bits), and every bit passes on every cycle. Each stage is split into groups of
16 to 64 bits, each behind a clock gate whose enable is high when the group's
input differs from its stored value. The function is that of plain registers,
and a quiet ring stops its clocks. The ring has no reset and keeps passing
while either domain is in reset, to avoid breaking the neighbors' broadcast
when this engine is reset. Latency is exactly two cycles.

3. Pipeline
===========

The pipeline of one index without bank conflicts is given in the following
table. Cycle 0 is the cycle in which the beat is taken at the port.

=======  =============  ======================================================
Cycle    Unit           Work
=======  =============  ======================================================
0        Index unit     Port handshake, beat into the skid buffer
1        Index unit     Beat from the skid buffer into every lane FIFO of
                        the mask, scale into the scale FIFO of its lane
2        Gather         Head requests its bank, bank grants the oldest
                        request, lane FIFO pops, bank address register loads
3        Codebook       Bank address reaches the SRAM pins, SRAM samples at
                        the end of the cycle
4        Gather         SRAM read data through the crossbar into the
                        realignment slot
5        Gather         Issue, operand registers of every lane of the mask
                        load with the activation slice
6 to 9   Product lane   Products, alignment and carry-save tree, group
                        accumulate
10 on    Scale and      Holding registers, conversion with scale, FP32
         accumulate     addition, result write
=======  =============  ======================================================

An index reaches its lane's operand register five cycles after its beat is
taken, exactly the limit of five cycles set by the Armavir-VQE requirements,
Known risks. Pipelining cannot absorb the crossbar wire, and cycle 3 carries
the tightest budget of the core (section 10).

4. Numerics
===========

The rounding rules of the group value and of row accumulation are those of the
interface datasheet, section 8, and are not repeated here. Inside a lane every
product and every group sum is a 42-bit two's-complement integer whose LSB
weighs 2^-18.

An E4M3 magnitude is m x 2^(e-10), where m is the four-bit significand (at
most 15) and e is the exponent field, taken as 1 for a subnormal. The
smallest nonzero magnitude is 2^-9, and every product is therefore a multiple
of 2^-18, which fixes the LSB. The largest magnitude is 448 = 14 x 2^5, and a
product is at most 448^2 = 14 x 14 x 2^10, below the bound
15 x 15 x 2^10 < 2^18. In units
of 2^-18 a product magnitude is therefore below 2^36 and takes 36 bits. A sum
of 32 products adds 5 bits, and the sign one more.

The widths, given as magnitude bits plus sign, are summarized in the
following table.

==============  ===============  =======  ======
Quantity        Magnitude below  LSB      Bits
==============  ===============  =======  ======
E4M3 operand    2^9              2^-9     18 + 1
Product         2^18             2^-18    36 + 1
Group sum       2^23             2^-18    41 + 1
==============  ===============  =======  ======

The group sum is exact, so the only roundings are the single conversion to
FP32 after the scale 2^(scale-127) is applied and the FP32 additions of the
row.

5. Memories
===========

The ten macros are listed in the following table. Each sits behind a wrapper.

==========  =================  ==============  ===============================
Instance    Macro              Size (um)       Use
==========  =================  ==============  ===============================
``cb0``     fakeram7_128x64    16.72 x 21.60   Codebook bank 0, index[2:0] = 0
``cb1``     fakeram7_128x64    16.72 x 21.60   Codebook bank 1, index[2:0] = 1
``cb2``     fakeram7_128x64    16.72 x 21.60   Codebook bank 2, index[2:0] = 2
``cb3``     fakeram7_128x64    16.72 x 21.60   Codebook bank 3, index[2:0] = 3
``cb4``     fakeram7_128x64    16.72 x 21.60   Codebook bank 4, index[2:0] = 4
``cb5``     fakeram7_128x64    16.72 x 21.60   Codebook bank 5, index[2:0] = 5
``cb6``     fakeram7_128x64    16.72 x 21.60   Codebook bank 6, index[2:0] = 6
``cb7``     fakeram7_128x64    16.72 x 21.60   Codebook bank 7, index[2:0] = 7
``act0``    fakeram_256x128    16.72 x 84.00   Activation buffer 0
``act1``    fakeram_256x128    16.72 x 84.00   Activation buffer 1
==========  =================  ==============  ===============================

The macros take 5,698 um2 in all. The kit's behavioural models do not serve,
since fakeram7_128x64 has none and the fakeram_256x128 model ORs each write
into the old word and drives X when idle. The project uses its own models of
both macros, in which a write replaces the word and a read during a write to
the same address returns the old word. Read data is captured in registers in
the cycle after the read, rather than relying on the macro output to hold its
value. The contents are undefined after power-up and are kept through either
reset.

The macros' Liberty views are typical-only. Sign-off applies a 10% derate to
them, and every figure that rests on them (the cycle 3 budget, macro power)
is an estimate.

6. Clocks and resets
====================

6.1 Clocks
----------

The two clocks are listed in the following table.

==========  ==================  ==========  =======  =========================
Clock       Source              Functional  Shift    Registers
==========  ==================  ==========  =======  =========================
clk_core    port ``clk_core``   1.0 ns      10 ns    all but the register file
clk_cfg     port ``clk_cfg``    2.0 ns      20 ns    register file, AXI4-Lite
==========  ==================  ==========  =======  =========================

``clk_cfg`` is ``clk_core`` divided by two outside the block, with rising
edges aligned with alternate edges of ``clk_core``. The constraints define it
on its own port, and the AXI4-Lite budgets refer to the clock that the port
receives. The two clocks are synchronous, and paths between them are timed as
single-cycle paths of ``clk_core``. The clock tree matches the insertion delay
of ``clk_cfg`` at the register file to that of ``clk_core`` within 30 ps, so
hold on these paths needs no long buffer chains. Uncertainty is 30 ps for
setup and 10 ps for hold in both modes, with 5% OCV derates on cells and nets.

Both clocks are ideal at the block's pins, so the top's trees decide how
their edges meet there. ``clk_cfg`` passes the top's divider and a tree of
its own, and the top balances that tree against the ``clk_core`` tree with
the divider counted in its latency. What remains at a tile's two pins is the
skew between the two trees, which chip integration must hold inside the
window in the following table.

==============================================  ==============  =============
Clock pin condition                             Minimum         Maximum
==============================================  ==============  =============
``clk_cfg`` edge against ``clk_core`` edge      -30 ps (leads)  +30 ps (lags)
Edge at ``clk_core`` and ``clk_cfg``            BUFx8 edge      BUFx2 edge
==============================================  ==============  =============

The window is derived as follows. A lag of ``clk_cfg`` takes its size off
the hold margin of every path from ``clk_core`` to ``clk_cfg`` (the counter
and status reads of the register file) and a lead takes it off the paths
back (CTRL into the core), while setup on the same paths loses it in the
other direction. The paths between the clocks are few and their setup
margin is close to a whole ``clk_core`` cycle, so only hold costs area, in
buffers on those paths. A window of 30 ps gives the top the same skew
budget between its two trees as the block allows itself between its own
at the register file, and a narrower one would bind the top's tree builder
more tightly than the block's.

The edge at each clock pin is that of a leaf of the top's tree. Its range
runs from the slow edge of a BUFx2_ASAP7_75t_R (42 ps into the ``clk_core``
pin at FF in r10), the driving cell of every data port, to the sharp edge
of a BUFx8_ASAP7_75t_R, the strongest driver that the sign-off bars allow
on a port. A sharp edge reaches the block's registers earlier than a slow
one (15 ps on ``clk_core`` at FF between a BUFx2 edge and an ideal one in
r10), so each clock can arrive with either edge. The timing models assume
an ideal edge, which lies outside this range by the delay of a BUFx8 into
the clock pin.

The constraints time both ends of the window in both modes. The window is
added to the setup and the hold uncertainty of the paths between the two
clocks in each direction, and each clock pin takes the BUFx2 edge on the
late side of a path and the BUFx8 edge on the early side. The port budgets
count from the clock that each port receives, so the window does not enter
them.

6.2 Resets
----------

Each reset input passes a two-register synchronizer (``vqe_sync``) in its own
domain. Both registers are plain registers, and assertion and release alike
pass through them. The domain enters reset at the second rising edge of its
clock after the input falls and leaves it at the second rising edge after the
input rises. A reset input must be held low for at least four cycles of its
domain's clock. The synchronized reset is applied synchronously to every
register that holds control state, and wide data registers have none.

Every handshake output (``idx_tready``, ``ld_tready`` and ``res_tvalid`` in
``clk_core``, the AXI4-Lite ready and valid outputs in ``clk_cfg``) is its
register ANDed with the inverted synchronized reset. These are ordinary timed
paths of the domain's clock and need no exception. No port therefore takes or
offers a transfer while the logic behind it is in reset, and a transfer
offered in the first cycle after reset ends is taken normally.

Every clock gate whose group holds reset state also has the synchronized reset
in its enable. A closed gate would otherwise keep stale state through a reset.
With ``test_mode`` high each synchronized reset follows its reset input
directly, past the two registers (section 7).

A core reset alone empties every FIFO and pipeline and clears the counters,
while the register file keeps its contents. A register reset alone returns
CTRL to its reset value while the streams continue. The full outcomes of each
reset alone are stated in the interface datasheet, section 9.

7. Modes and scan
=================

The two modes are ``func`` and ``shift``. In ``func`` both ``test_mode`` and
``scan_en`` are 0. In ``shift`` ``test_mode`` is 1 and the clocks run at the
shift periods of section 6.1 (100 MHz for ``clk_core``). ``scan_en`` is 1
while the chains shift and 0 for the capture cycle between shift in and
shift out, so the shift mode times it from its port rather than holding it.
The capture cycle's other paths are the functional ones, which the shift
mode also times at the shift periods.

The design is full scan. Every register except the four synchronizer
registers is a scan register on one of eight chains, from ``scan_in[n]`` to
``scan_out[n]``. The ``clk_cfg`` registers form a chain of their own, and no
chain mixes the two clocks. The chains are stitched after placement.

The test controls act as given in the following table.

=============  ==========================  ==================================
Signal         High                        Low
=============  ==========================  ==================================
``test_mode``  Each synchronized reset     Each synchronized reset is the
               follows its reset input     output of its two registers
               directly
``scan_en``    Scan registers take SI,     Scan registers take D, clock
               every clock gate is open    gates follow their enables
=============  ==========================  ==================================

The tester sets both reset inputs for the capture cycle while the chains
shift, so the reset logic and the logic whose only load is a clock gate's
enable are both observed by scan. ``scan_en`` changes only between shift
and capture. A reset input changes only while ``scan_en`` is high, and not
in the last shift cycle before capture or the first after it. The shift
mode times both as inputs of their clocks with half the ``clk_core`` shift
period as their budget, hold included.

Clock gates are instantiated by hand through ``vqe_clock_gate``, which holds
the kit's ICGx1_ASAP7_75t_R, for every register group of 16 to 64 flops that
loads on a condition (valid, lane enable or write strobe). A group larger than
64 flops takes several gates, and control registers in groups under 16 run on
the free clock. The enable is exactly the load condition, ORed with the reset
where the group holds reset state, and the function is the same with or
without the gate. A group that would load on every cycle but is read only
after a condition is gated by that condition: the bank row registers load
only in cycles with a bank request, since a bank reads its row only in the
cycle after one. The row table of the activation buffers, the row mask queue
and the slot flags of the gather unit are gated in the same way, since
without their gates the idle power measured 15.7% of full load against the
15% of section 12.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of 1.5 to 1 at 54% utilization, counting cells,
taps and macros over the core area, as sign-off does. About 6,500 um2 of
cells (estimate) and 5,698 um2 of macros need 22,589 um2 at 54%, which at 1.5
to 1 is 184 by 123 um. The first cut is 185 by 123 um, at 53.6%.

This outline was the first cut. ``flow/outline.tcl`` computes the outline
from the measured area after the scan flop swap. At RTL freeze (commit
b059181) it gives a die of 183.4 by 123.1 um with a 1.08 um margin around the
core, at 54% utilization and 1.5 to 1. That outline joins the specification's
limits at RTL freeze, since the row pitch of the die depends on it. The lanes
are placed by connectivity rather than held in the columns below, because a
fence around them stopped global placement (run r01).

8.2 Regions
-----------

The macro band runs from y = 14 um to y = 104 um. Its regions, from west to
east for the 185 um width, are given in the following table.

==============  ============  ==================================================
Region          x (um)        Content
==============  ============  ==================================================
West column     2 to 19       ``act0``, mirrored, pins facing east
West logic      21 to 55      Lanes 0 and 1 with their realignment slots, west
                              slice copy
Left stack      57 to 74      ``cb0`` to ``cb3``, mirrored, pins facing east
Gather channel  76 to 109     Bank address registers, arbiter, crossbar, SRAM
                              input hold buffers
Right stack     111 to 128    ``cb4`` to ``cb7``, pins facing west
East logic      130 to 164    Lanes 2 and 3 with their realignment slots, east
                              slice copy
East column     166 to 183    ``act1``, pins facing west
==============  ============  ==================================================

Each macro pin face keeps a 2 um halo. The realignment slots sit with their
lanes, so the gather channel holds only the bank address registers, the
arbiter, the crossbar and the hold buffers that the SRAM inputs need (the
fakeram Liberty asks for 50 ps of hold). The north band, about 19 um tall,
holds the index unit above the gather channel, the load unit and the ring. The
south band, about 14 um tall, holds scale and accumulate, the result unit and
the register file.

8.3 Pins and ring
-----------------

The pins are placed on the edges given in the following table.

============================================  ======  ==========================
Pins                                          Edge    Position
============================================  ======  ==========================
Index and load streams                        north   above the gather channel
Results, AXI4-Lite, clocks, resets and scan   south   along the south band
Ring input                                    west    north band, M4 and M6
Ring output                                   east    north band, M4 and M6
============================================  ======  ==========================

Ring pins line up with the neighbors at the same heights on both edges. Ring
stage 1 sits in the north-west corner and stage 2 in the north-east corner,
and the ring wires run along the north band on M4 and M6. The fakeram LEFs
block M1 to M4 over the macros and the crossbar already loads M6 over the
stacks, and the ring therefore stays out of the macro band. The routing demand
of the north band is judged on the global-route congestion map.

9. Power grid
=============

Signal routing uses M1 to M7, and M8 and M9 belong to the grid. The grid
consists of M1 and M2 rails, M5 and M6 straps over the whole core and the
macros, and M7, M8 and M9 straps. The supply pins of the block are on M9.

Static IR drop stays within 2% of 0.63 V, that is 12.6 mV, on each rail. The
analysis counts 3 mW for each codebook bank and 5 mW for each activation
buffer, 34 mW for the ten macros. The block is hardened flat, and no part of
the limit goes to a lower level.

SLVT cells stay at or below 28% of cells, to fit the die's leakage budget.
RVT and LVT are the default, and SLVT is used only where slack requires it.

10. Budgets
===========

The main budgets are derived in the following table. Port delays are counted
from the mean clock arrival at the registers, and 30 ps of setup uncertainty
comes off every path.

==========================  ===========================================  ========
Path                        Derivation                                   Budget
==========================  ===========================================  ========
Bank read, cycle 3          218 ps SRAM clock-to-output plus 10% derate  < 600 ps
                            (240 ps), 80 ps crossbar, 60 ps wire and 30
                            ps uncertainty make 410 ps before setup
Arbitration, cycle 1        Lane FIFO head through request and grant     < 700 ps
                            into the bank address register
Index input                 1000 - 450 - 30 = 520 ps from pin into the   520 ps
                            skid buffer, setup included
Load input                  1000 - 400 - 30 = 570 ps, as for the index   570 ps
Stream outputs              Ready and valid from registers, with 520 ps  520 ps,
                            (index) or 570 ps (load, result) for         570 ps
                            clock-to-output and the output buffer
Ring input                  1000 - 550 - 30 - setup, from west pin       ~380 ps
                            through the change compare to stage 1 and
                            its gate enable
Ring output                 1000 - 550 - 30 = 420 ps, held to the input  ~380 ps
                            figure, from the clock of stage 2 to the
                            east pin
Ring stage to stage         One full cycle along the north band          1 ns
AXI4-Lite                   2000 - 800 - 30 = 1170 ps on each side       1170 ps
Issue to clock-gate enable  Registered issue conditions to the operand   < 400 ps
                            gate enables in both lane regions, LVT
==========================  ===========================================  ========

The issue decision and the activation slice drive clock-gate enables and
fan out to all 32 multipliers, and both must settle early in the cycle. This
is why issue is computed from registers only and the slice is held in two
copies.

11. Throughput
==============

Peak throughput is one codeword position a cycle, which is 8 x ``LANES`` = 32
weights a cycle. Sustained throughput on uniformly random indices, with full
rows and an idle result port, must be at least 75% of peak.

A model of the arbiter on uniformly random indices, with three cycles from
grant to issue, gives 81.6% of peak with the six-codeword window, against
76.4% with four and 61.2% with three. These are the model figures of the
Armavir-VQE architecture plan, Units and pipeline. They are replaced by the
figure of the project's reference model before the RTL is written, and the
workload run measures the figure on the RTL as ISSUE_COUNT over elapsed
cycles.

12. Power targets
=================

The targets are standard-cell power at SS against full load, which is the
sustained workload with the ring busy. They are given in the following table.

=============  ====================================================  ========
Case           Condition                                             Target
=============  ====================================================  ========
Idle           Clocks running, all streams and the ring quiet        <= 15%
Partial load   One lane enabled, index beats one cycle in four,      <= 40%
               ring quiet
=============  ====================================================  ========

In idle every gated group is closed, since no valid, strobe or ring change
enables it. What remains is the clock tree up to the gates, the small
ungated control groups and leakage. In partial load one lane of four works on
one cycle in four. The lane datapath then runs at about a sixteenth of full
load and the index, gather and activation units at about a quarter, on top of
the idle floor. Both ratios are thus bounded by the share of ungated clock
and leakage. Leakage at SS is about 1 nW for an RVT NAND2 and 46 nW for an
SLVT one, which makes the SLVT share the main lever on the idle floor.

13. Verification and sign-off
=============================

13.1 Testbench
--------------

The bit-exact Python reference model in ``model/`` comes before the RTL and
writes the test inputs and expected results into ``tests/cases/``. The
self-checking SystemVerilog testbench in ``tb/`` is written from this
specification and the interface datasheet, independently of the RTL. Its
runs are listed in the following table.

============  ===============================================================
Run           Content
============  ===============================================================
workload      Random indices with the ring busy, ``FIGURE sustained_pct``,
              activity for full-load power
idle          Clocks running, streams and ring quiet
partial       One lane enabled, one index beat in four, ring quiet
numerics      Rounding, overflow, flush, signed zero and NaN cases, extreme
              scales
conflicts     Bank conflicts, row and load first beats in one cycle, loads
              offered while indices wait or a row pauses
loads         Every target, reloads with new values, short and overlong
              transfers, LOAD_SELECT written during a transfer, rows and
              loads ordered by their first beats' handshakes while either
              waits in the block
csr           Register map, strobes, SLVERR, AW and W order, read and write
              to one register in one cycle, BUSY at every spacing from a
              row's first beat to its last result, BUSY_CYCLES
reset_core    Core reset alone in traffic and with streams quiet, counters,
              first-cycle access, a cut packet sent again
reset_cfg     Register reset alone in traffic, a dropped transaction,
              first-cycle access, a row and a load in each of the first
              cycles of a register reset
malformed     Every malformed row and overlong transfer, rows with an empty
              mask
lanes         Masks of one to four lanes, scales four groups early, mask
              changes, a lane disabled across a reset, a mask written while
              a first beat waits, throughput of one and three lanes with
              early scales
============  ===============================================================

13.2 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in
``signoff/vqe.toml``, which includes the specification's limits in
``signoff/vqe.limits.toml``. CI runs
``signoff run signoff/vqe.toml --only lock,design,bench``, the early check on
the placed database, the flow through global placement and the floorplan
check. The design is signed off when one full run gives SIGNOFF PASS and the
project's own scripts pass. These scripts cover the targets that the command
does not measure, as listed in the following table.

===========================  ==================================================
Script                       Passes when
===========================  ==================================================
Scan simulation              A pattern shifts through every one of eight
                             chains, and in one capture cycle the registers
                             behind a closed gate hold and free ones load D
Four-state reset simulation  No control output is unknown after reset (Icarus)
Power ratios                 Idle and partial-load ratios meet section 12
SLVT share                   SLVT cells are at or below 28% of cells
Floorplan check              Utilization, halos, pin sides, macro orientation,
                             chains and routing layers match section 8, and
                             every SE pin is on the ``scan_en`` tree
Skew and insertion delay     ``clk_cfg`` insertion delay at the register file
                             is within 30 ps of that of ``clk_core``
===========================  ==================================================

14. Changes from the plan
=========================

The interface datasheet differs from the Armavir-VQE architecture plan in the
points below, and this specification follows the datasheet.

- Reset assertion passes the two plain synchronizer registers like the
  release, with a minimum reset width of four cycles, instead of
  asynchronous-assert synchronizer cells and ``set_max_delay`` forcing of the
  handshake outputs. An asynchronous assertion changes handshake outputs and
  register state at an arbitrary point of the cycle while the stream
  neighbors and the other domain keep running, whereas a synchronous one
  leaves only ordinary timed paths.
- Every ring bit passes on every cycle, behind clock gates enabled by a change
  of the input, instead of data stages loaded only when sideband bit 0 is set.
  The requirements give the sideband no meaning, so stages gated by bit 0
  would drop ring data whenever the neighbors do not use it as a valid bit.
- The codebook load starts when no row is open and no index of an earlier row
  waits for the codebook. A first beat in the index skid buffer counts only
  if it was taken before the load or in the same cycle. Counting every first
  beat there deadlocks a waiting load with the next row's first beat, and
  counting only queued indices lets a load start inside a row whose source
  has paused.
- An activation load waits only for rows of its buffer that have slices left
  to read, rather than for every queued or running row of that buffer. Slices
  already read are held in registers, and the SRAM may be rewritten under
  them.
- The load target and the row mask are sampled at the port handshake of the
  first beat, where the plan left the cycle open. Sampled when the beat leaves
  the skid buffer, a CTRL write that lands while the beat waits there would
  change a transfer or a row that has already been taken.
- The first beat on either stream after a core reset starts a new packet,
  which the plan did not state. The streams carry no start marker, so the
  block cannot tell the rest of a packet cut by the reset from a new one, and
  the source must send it again.
