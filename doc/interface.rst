===============================
Armavir-VQE interface datasheet
===============================

1. Overview
===========

Armavir-VQE (level ``vqe``) decodes vector-quantized weights and forms FP8 dot
products. Index beats name codewords in a 1,024-entry codebook, each codeword
holding eight OCP E4M3 weights. Every enabled lane multiplies its codewords
with the activation vector of the selected buffer, sums the products exactly
over each 32-weight group, scales each group sum by its E8M0 scale, rounds it
once to FP32 and accumulates the row in FP32. Finished rows leave on the result
stream, one beat per enabled lane.

This document gives what is seen at the ports and registers. Every number that
a testbench needs is stated once, here. The block is built with ``LANES`` = 4.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Every stream and register port is
synchronous to the clock given. Delays are counted from the mean clock arrival
at the block's registers.

========================  =====  ====  ========  =====  ====================
Port                      Width  Dir   Clock     Edge   Input / output (ps)
========================  =====  ====  ========  =====  ====================
``clk_core``              1      in    (clock)   south  1.0 ns period
``clk_cfg``               1      in    (clock)   south  2.0 ns period
``rst_core_n``            1      in    async     south  active low
``rst_cfg_n``             1      in    async     south  active low
``idx_tvalid``            1      in    clk_core  north  450
``idx_tready``            1      out   clk_core  north  450
``idx_tdata``             64     in    clk_core  north  450
``idx_tlast``             1      in    clk_core  north  450
``ld_tvalid``             1      in    clk_core  north  400
``ld_tready``             1      out   clk_core  north  400
``ld_tdata``              128    in    clk_core  north  400
``ld_tlast``              1      in    clk_core  north  400
``res_tvalid``            1      out   clk_core  south  400
``res_tready``            1      in    clk_core  south  400
``res_tdata``             64     out   clk_core  south  400
``res_tlast``             1      out   clk_core  south  400
``cfg_aw*``, ``cfg_w*``   n/a    in    clk_cfg   south  800
``cfg_b*``, ``cfg_ar*``   n/a    both  clk_cfg   south  800
``cfg_r*``                n/a    out   clk_cfg   south  800
``ring_in_data``          256    in    clk_core  west   550
``ring_in_side``          16     in    clk_core  west   550
``ring_out_data``         256    out   clk_core  east   550
``ring_out_side``         16     out   clk_core  east   550
``scan_en``               1      in    clk_core  south  test (section 11)
``test_mode``             1      in    static    south  1 in test
``scan_in``               8      in    clk_core  south  shift mode only
``scan_out``              8      out   clk_core  south  shift mode only
========================  =====  ====  ========  =====  ====================

The AXI4-Lite port has ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[7:0]``,
``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``,
``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``,
``cfg_arready``, ``cfg_araddr[7:0]``, ``cfg_rvalid``, ``cfg_rready``,
``cfg_rdata[31:0]`` and ``cfg_rresp[1:0]``. It has no protection signals.

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is don't care.

2.2 Clocks
----------

``clk_cfg`` is ``clk_core`` divided by two outside the block. Its rising edges
coincide with alternate rising edges of ``clk_core``. The two clocks are
synchronous, and there is no asynchronous clock.

3. Index stream
===============

3.1 Beat format
---------------

The index stream is an AXI4-Stream slave. Each beat carries one codeword index
for each lane and at most one group scale, as follows.

===========  ===============  ================================================
Bits         Field            Meaning
===========  ===============  ================================================
10L+9:10L    ``index[L]``     Codeword index for lane L (L = 0 to 3)
47:40        ``scale``        E8M0 group scale, 2^(scale-127); 0xFF is NaN
49:48        ``scale_lane``   Lane that the scale belongs to
50           ``scale_valid``  The beat carries a scale
51           ``act_sel``      Activation buffer of the row (first beat only)
63:52        reserved         Ignored
===========  ===============  ================================================

With ``LANES`` = 3, ``index[3]`` is ignored and lane 3 lies outside every mask
(section 6.1).

3.2 Rows
--------

A row is the sequence of beats up to and including the beat with
``idx_tlast``. A well-formed row has 4 to 512 beats, a multiple of four. Beats
are numbered j = 0, 1, ... within the row, and group g holds beats 4g to 4g+3.

The row's lane mask is the value of CTRL.LANE_ENABLE when the row's first beat
is taken, and the row's buffer is ``act_sel`` of its first beat. A write of
LANE_ENABLE applies to every row whose first beat is taken after ``cfg_bvalid``
of the write has risen. A row taken earlier uses the old value, even while its
first beat waits inside the block. The ``index`` field of a lane outside the
mask is ignored.

Beat j multiplies, for every lane L of the mask, codeword ``index[L]`` with
activations 8j to 8j+7 of the row's buffer. Weight i of the codeword (bits
8i+7:8i) multiplies activation 8j+i.

3.3 Scales
----------

Each lane of the mask needs one scale for every group of the row, in group
order. A lane's scales are counted from the row's first beat, and the n-th
scale that a row carries for lane L is the scale of that lane's group n. A
scale may arrive in any beat from group n-4 to group n, that is up to four
groups early and no later than the group's last beat. A beat carries at most
one scale.

3.4 Malformed rows
------------------

A row is malformed when any of the following happens. The outcome of each case
is given in the second column. A malformed row gives the canonical NaN
(0x7FC00000) as the result of every lane of its mask, and it increments
ERROR_COUNT exactly once.

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
Length not a multiple of four                   The last group is short.
More than 512 beats                             Beat 511 ends the row. Further
                                                beats up to and including the
                                                one with ``idx_tlast`` are taken
                                                and discarded. The row stays
                                                open, for BUSY and for the
                                                codebook condition of section
                                                5.3, until that beat is taken.
A scale more than four groups early             The scale is discarded.
A scale for a lane outside the mask             The scale is discarded.
No scale for lane L by the last beat of group   Lane L's group g gets a NaN
g                                               scale. A scale of lane L that
                                                arrives later counts for the
                                                lane's next group.
More scales for lane L than the row has         The surplus scales are
groups                                          discarded.
==============================================  ===============================

A row that starts while LANE_ENABLE is zero is taken and discarded. It gives
no result, does not count as a row and does not increment ERROR_COUNT. It
sets BUSY while it is open.

3.5 Flow control
----------------

``idx_tready`` is driven from a register. Beats enter a two-entry skid buffer,
so ``idx_tready`` can fall one cycle after a beat that cannot move on. A beat
that is held waits in the skid buffer and is never dropped. The block holds
beats back (and ``idx_tready`` eventually falls) in the following cases:
a lane FIFO or scale FIFO is full, eight rows are in progress, or a load
taken before the next row's first beat, to the codebook or to that row's
buffer, has not finished (section 5.3).

4. Result stream
================

The result stream is an AXI4-Stream master. Each finished row gives one beat
for each lane of its mask, in ascending lane order, and ``res_tlast`` marks the
beat of the highest lane. Rows leave in the order in which their first beats
were taken.

===========  ================  ===============================================
Bits         Field             Meaning
===========  ================  ===============================================
31:0         ``value``         FP32 row sum
33:32        ``lane``          Lane number
47:34        reserved          Zero
63:48        ``row``           Row number, 0 after a core reset, one per row,
                               wrapping at 2^16
===========  ================  ===============================================

``res_tvalid`` and ``res_tdata`` stay stable while ``res_tready`` is low. The
block holds up to eight results, and back-pressure stops new rows from
finishing but never loses a result.

5. Load stream
==============

5.1 Transfers
-------------

The load stream is a 128-bit AXI4-Stream slave. A transfer is the sequence of
beats up to and including the beat with ``ld_tlast``. Its target is
CTRL.LOAD_SELECT as sampled in the cycle in which the transfer's first beat is
taken at the port (the ``ld_tvalid`` and ``ld_tready`` handshake). A write of
LOAD_SELECT applies to every transfer whose first beat is taken after
``cfg_bvalid`` of the write has risen. A transfer taken earlier uses the old
value.

========  ===========  =======================================================
Target    LOAD_SELECT  Beat k writes
========  ===========  =======================================================
Codebook  00           codewords 2k (bits 63:0) and 2k+1 (bits 127:64),
                       k = 0 to 511
act0      01           activations 16k to 16k+15, element e in bits 8e+7:8e,
                       k = 0 to 255
act1      10 or 11     as act0
========  ===========  =======================================================

Each transfer writes from the start of its target. A shorter transfer leaves
the rest of the target unchanged. Beats past the end of the target (beat 512 of
a codebook transfer, beat 256 of an activation transfer, and any later beat)
are taken and discarded, and the transfer increments ERROR_COUNT once, with
its last beat. Every finished transfer increments LOAD_COUNT.

5.2 Memories
------------

The codebook holds 1,024 codewords of eight E4M3 weights, interleaved over
eight banks by index bits 2:0. Each activation buffer holds one vector of
4,096 E4M3 elements. The contents of every memory are undefined after power-up
and are kept through either reset.

5.3 Loads against rows
----------------------

Loads and rows meet on the codebook and on each activation buffer. They are
ordered by the ``clk_core`` cycles in which their first beats are taken at the
ports. A row taken before a load, or in the same cycle, reads the old contents
of the load's target, and a row taken after it reads the new ones, wherever
either first beat waits inside the block. The following rules hold.

- A codebook transfer starts only when no row is open and no index of an
  earlier row waits to be read from the codebook. A row is open from its first
  beat until its last beat has been taken. While a codebook transfer is open,
  index beats wait.
- An activation transfer to buffer b starts only when no row that uses buffer b
  has activations left to read. While it is open, a row that selects buffer b
  waits. Rows of the other buffer proceed, which is how the two buffers are
  used as a double buffer.
- A load whose first beat waits blocks the start of new rows on its resource
  (every row for the codebook, rows of buffer b for buffer b). The row in
  progress completes, so neither side can starve the other.
- When a row's first beat and a load's first beat for the same resource reach
  the block in the same cycle, the row goes first and reads the old contents.
  The load starts when that row has drained.

A row therefore always sees either all of a transfer or none of it. A load
to the codebook that waits behind a row does not let a row taken after it
start in the meantime. A row whose first beat waits for lane space or for the
row limit still goes ahead of every load taken after it.

6. Register file
================

6.1 Registers
-------------

The register file is an AXI4-Lite slave on ``clk_cfg``. Registers are 32 bits
at the byte addresses below. Counters wrap at 2^32.

=======  ==============  ======  ==========  =================================
Address  Name            Access  Reset       Content
=======  ==============  ======  ==========  =================================
0x00     CTRL            RW      0x0000000F  [3:0] LANE_ENABLE, [5:4]
                                             LOAD_SELECT
0x04     STATUS          RO      0           [0] BUSY, [1] CB_LOAD_OPEN,
                                             [2] ACT0_LOAD_OPEN,
                                             [3] ACT1_LOAD_OPEN
0x08     BEAT_COUNT      RO      0           Index beats taken
0x0C     ISSUE_COUNT     RO      0           Codeword positions issued
0x10     ROW_COUNT       RO      0           Rows finished
0x14     ERROR_COUNT     RO      0           Malformed rows and overlong load
                                             transfers
0x18     LOAD_COUNT      RO      0           Load transfers finished
0x1C     BUSY_CYCLES     RO      0           ``clk_core`` cycles with BUSY set
0x20     ID              RO      0x56514501  Block identifier
=======  ==============  ======  ==========  =================================

Unused CTRL bits read as zero. With ``LANES`` = 3, CTRL resets to
0x00000007, LANE_ENABLE[3] reads 0 and has no effect, ``index[3]`` is
ignored, and lane 3 lies outside every mask.

BUSY is set while a row is open or in flight, a result waits or a load is
open. Counted at the ports, a row keeps BUSY set from the cycle in which its
first beat is taken until the cycle in which its last result is taken, and a
transfer from the cycle in which its first beat is taken until its last beat
has been written to memory, two cycles after that beat is taken when the
transfer does not wait, or one cycle after it when that beat is discarded
(section 5.1). A read of STATUS returns BUSY and the load-open bits as they
stood in the ``clk_core`` cycle before the read was taken. A load-open bit is
set from the cycle after a transfer starts, after any wait of section 5.3,
through the cycle in which its last beat goes to the memory write or is
discarded. It falls one cycle before the transfer's BUSY does, or with it when
the last beat is discarded, and a one-beat transfer does not set it.

A codeword position is issued when every lane of the row's mask moves one
codeword into its multipliers, so ISSUE_COUNT divided by the elapsed
``clk_core`` cycles is the fraction of peak throughput.

6.2 Access rules
----------------

- Write strobes select bytes. AW and W may arrive in either order or in the
  same cycle, and the response follows once both are taken. One write is in
  progress at a time.
- A read or write of an address not in the table, or not a multiple of four,
  gets SLVERR (``resp`` = 2'b10) and a read returns 0. Such a write changes
  nothing. A write to a read-only register is ignored with OKAY.
- A write counts as accepted in the cycle in which the later of its AW and W
  transfers is taken.
- A read and a write to the same register accepted in the same cycle give the
  read the value before the write.
- A read taken after ``cfg_bvalid`` of a write has risen returns the written
  value. A read taken earlier may return either value.
- Reads and writes are otherwise independent, and their relative order is
  free.

7. Activation ring
==================

The 256-bit ring and its 16 sideband bits pass from ``ring_in_*`` to
``ring_out_*`` with a latency of exactly two ``clk_core`` cycles. Every bit
passes on every cycle, and no bit has a meaning inside the block. The ring has
no reset and keeps passing while either domain is in reset. Its contents after
power-up are undefined until two cycles of input have passed.

8. Numerics
===========

8.1 Products and group sums
---------------------------

Weights and activations are OCP E4M3: bias 7, exponent field 0 subnormal
(value m/8 x 2^-6), S.1111.111 NaN, no infinity, largest value 448. Products
are exact, and the sum over a group of up to 32 products is exact.

8.2 Scaling and rounding
------------------------

The group value is the exact group sum times 2^(scale-127), rounded once to
FP32. Rounding is to nearest with ties to even, computed as if the exponent
range were unbounded. A rounded magnitude of 2^128 or more becomes infinity of
that sign. A nonzero rounded magnitude below 2^-126 becomes zero of the same
sign. An exact zero sum gives +0. A group that holds a NaN weight or activation,
or has the scale 0xFF, gives NaN.

8.3 Row accumulation
--------------------

The row sum of a lane starts at +0, and each group value is added in group
order by binary32 addition with the same rounding. A nonzero sum below 2^-126
in magnitude becomes zero of its sign. An exact cancellation of nonzero values
gives +0, (-0) + (-0) gives -0, and infinity minus infinity gives NaN. Every
NaN leaves as the canonical NaN 0x7FC00000.

9. Resets
=========

9.1 Reset timing
----------------

Each reset input passes a two-register synchronizer in its own domain, for
assertion and release alike. The domain enters reset at the second rising edge
of its clock after the input falls, and leaves it at the second rising edge
after the input rises. A reset must be held low for at least four cycles of its
domain's clock. While a domain is in reset, none of its handshake outputs
(``idx_tready``, ``ld_tready`` and ``res_tvalid`` for ``clk_core``, and the
AXI4-Lite ready and valid outputs for ``clk_cfg``) is high, so no transfer is
taken or offered. A transfer offered in the first cycle after reset ends is
taken normally.

9.2 Core reset alone
--------------------

A reset of ``clk_core`` empties every FIFO and pipeline, drops rows and loads
in flight, and clears the counters and the row number. The register file keeps
its contents and answers accesses throughout. A read of STATUS or of a counter
taken two or more ``clk_core`` cycles after the core domain enters reset, and
before it leaves reset, returns 0. The codebook and activation
buffers keep their contents, apart from words that an interrupted load had
written.

The first index beat after a core reset starts a new row, and the first load
beat starts a new transfer. A source that was cut off in the middle of a
packet must therefore abandon it and send it again from its first beat, since
the rest of the packet would otherwise be taken as a new one.

9.3 Register reset alone
------------------------

A reset of ``clk_cfg`` returns CTRL to its reset value and drops an AXI4-Lite
transaction in progress, with no response. The streams continue. A row that
starts while the register file is in reset uses the reset value of
LANE_ENABLE, and a load that starts then uses the reset value of LOAD_SELECT.

10. Latency and throughput
==========================

Without bank conflicts, an index reaches its lane's multiplier operand
register five ``clk_core`` cycles after the cycle in which its beat is taken,
which is the limit. Peak throughput is one codeword position a cycle,
that is 8 x ``LANES`` = 32 weights a cycle. Sustained throughput on uniformly
random indices, with full rows and an idle result port, is at least 75% of
peak, and on indices without bank conflicts it is one position a cycle. Both
hold for every mask and every scale placement that section 3.3 allows.

11. Test and scan
=================

The block is full scan. Every register except the four reset synchronizer
registers is a scan register on one of eight chains, from ``scan_in[n]`` to
``scan_out[n]``, and the register file's ``clk_cfg`` registers form a chain
of their own. The chains are stitched after placement.

``test_mode`` is held high through the whole test. It selects the bypass of
both reset synchronizers, so that each synchronized reset follows its reset
input directly. ``scan_en`` selects the scan input of every scan register
and is the test enable of every clock gate. While it is high every gate is
open, and while it is low each gate follows its functional enable.

A test pattern is shifted in, captured in one cycle and shifted out, with
the pin values given in the following table.

==========  =============  ===========  ==============================  =====================================
Phase       ``test_mode``  ``scan_en``  ``rst_core_n``, ``rst_cfg_n``   Clocks
==========  =============  ===========  ==============================  =====================================
Shift in    1              1            pattern value, set before the   ``clk_core`` 100 MHz, ``clk_cfg`` 50 MHz
                                        last shift cycle
Capture     1              0            pattern value                   one rising edge of each clock
Shift out   1              1            pattern value in the first      ``clk_core`` 100 MHz, ``clk_cfg`` 50 MHz
                                        shift cycle, then free
==========  =============  ===========  ==============================  =====================================

In capture the registers load their functional next state, the clock gates
pass only the edges that their enables allow, and a reset input held low
acts on its domain's registers as a synchronous reset does in function.
``scan_en`` changes only between shift and capture. A reset input changes
only while ``scan_en`` is high, and never in the last shift cycle before
capture or the first one after it, so it is stable for a full cycle on
either side of the capture edge. While ``scan_en`` is high its value is not
captured, since every register takes its scan input and every clock gate
is open. Each of these inputs belongs to its own clock in
test (``rst_cfg_n`` to ``clk_cfg``, the others to ``clk_core``), with an
input delay of 0 to 5,000 ps, half the ``clk_core`` shift period, counted
from the mean clock arrival like every port budget.

The capture edge must be one on which ``clk_cfg`` rises with ``clk_core``,
so that both domains capture once. The project's scan simulation shifts a
pattern through every chain and then checks one capture cycle, in which
registers behind a closed clock gate keep their contents and free registers
load their D inputs.
