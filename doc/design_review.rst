==========================
Armavir-VQE design review
==========================

The Armavir-VQE architecture plan was reviewed against the Armavir-VQE
requirements before design work began. Concrete cases were worked through the
plan cycle by cycle, and its area, pin and timing budgets were recomputed. A
second review of the revised plan found six further cases, which led to the
points of the Armavir-VQE specification, Changes from the plan. Each row
gives the failing case, its severity, the fix or the reason for none, and the
testbench run or placement run that covers it. The testbench runs are those
of the Armavir-VQE specification, section 13.1, and the placement runs are
recorded under ``runs/``.

1. Review of the plan
=====================

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 26 12 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Early scales fill a four-entry scale FIFO
     - One lane is enabled and beats 0 to 5 of a row carry its scales for
       groups 0 to 5, each within four groups of its own. Scales 0 to 3 fill
       the FIFO and scale 4 enters when group 0 issues. Scale 5 needs the
       entry that group 1 frees, but beat 7, which ends group 1, is queued
       behind beat 5. ``idx_tready`` stays low for good.
     - High
     - Nine entries a lane, for groups g-4 to g+4 around an accepted group
       g: four early scales and the groups of up to 14 codewords waiting for
       issue (Armavir-VQE specification, section 2.1).
     - lanes
     - Fixed in the specification; test written
   * - Load and row interlocks race in one cycle
     - No transfer is open and the pipeline is empty. A codebook or ``act1``
       load's first beat and a row's first beat for that resource arrive in
       one cycle. Each side checks only what the other has already taken, so
       both start and the row reads a mix of old and new data. An index in a
       lane FIFO was also not counted as waiting for the codebook.
     - High
     - Rows and loads are ordered by the port handshakes of their first
       beats, with counters of the other side's first beats in both units.
       A row taken in the same cycle goes first and reads the old data, and
       a waiting load blocks only rows on its resource taken after it. The
       codebook condition counts the lane FIFOs and the gather (Armavir-VQE
       specification, section 2.5).
     - conflicts, loads
     - Fixed in the specification; test written
   * - Acceptance checks on the path from ``tdata`` to ``tready``
     - With 450 ps of input delay, 450 ps of output delay and 30 ps of
       uncertainty, a ``tready`` that depends on ``act_sel`` or on the tagged
       lane's scale FIFO has 70 ps for the input buffer, the logic and the
       output buffer. The shortest such path takes 85 to 102 ps at SS with
       derate.
     - High
     - A two-entry skid buffer on both stream slaves, ``tready`` from a
       register, and every acceptance check where the skid output writes the
       FIFOs. The AXI4-Lite ready and valid outputs also come from registers.
     - workload, conflicts, and port timing at SS
     - Fixed in the plan and the specification; test written
   * - Ports handshake into reset through scan-register synchronizers
     - The kit's scan registers have no clear. With the synchronized reset
       applied only at clock edges, ``idx_tready``, ``ld_tready`` and
       ``res_tvalid`` stay high for up to three edges after ``rst_core_n``
       falls, so beats are taken and lost during reset, and the outputs are
       unknown at power-up.
     - Medium
     - Every handshake output is gated by its domain's synchronized reset,
       the domain's entry into reset is stated at the second edge after the
       input falls, and the reset input must be held for four cycles. This
       replaces the asynchronous-assert synchronizer cells of the first fix,
       for the reason given in the row on asynchronous reset assertion.
     - reset_core, reset_cfg, four-state reset simulation
     - Fixed in the plan and the specification; test written
   * - Reset does not reach a group behind a closed clock gate
     - A counter whose gate opens only on its count strobe holds 57. Reset
       pulses while the streams are quiet, the gate stays closed and the
       counter still reads 57. The accumulator of a disabled lane likewise
       carries stale or unknown state into its next enabled row.
     - Medium
     - Every clock gate whose group holds reset state also has the
       synchronized reset in its enable.
     - reset_core, reset_cfg, lanes, four-state reset simulation
     - Fixed in the plan and the specification; test written
   * - The kit's activation SRAM model ORs writes
     - The fakeram_256x128 model writes ``wd_in | mem[addr]`` and drives X
       when idle. Loading 0x38 (1.0) and then reloading 0x40 (2.0) leaves
       0x78 (256.0), so a correct design fails a buffer reload.
     - Medium
     - The project writes its own models of both macros, with plain writes
       and the old word returned on a read during a write, and read data is
       captured in registers.
     - loads
     - Fixed in the plan and the specification; test written
   * - Ring budgets and ring placement
     - A 550 ps input delay plus a 450 ps internal path fills the whole
       period and leaves nothing for uncertainty and setup, and the output
       side had the same fault. Ring pins beside the activation buffers had
       no placeable site within 15 um, and M4 is blocked over every fakeram.
     - Medium
     - About 380 ps on each side, including setup, uncertainty and
       clock-to-output. Ring pins, both stages and the ring wires stay in the
       north band on M4 and M6.
     - Placement runs (ring timing at SS and FF, north band congestion),
       floorplan check script
     - Covered by the placement run record
   * - Outline short of 54% and a dense gather channel
     - 6,500 um2 of cells and 5,698 um2 of macros at 54% need 22,589 um2,
       while a 180 by 120 um outline gives about 57% with taps. The gather
       channel had no halo at either pin face and held the realignment
       buffers and SRAM hold buffers, at 58 to 79% density against 34% in the
       lane regions.
     - Medium
     - The outline is derived from the measured area at the first synthesis
       (first cut 185 by 123 um), every pin face keeps a 2 um halo, and the
       realignment slots move to the lane regions.
     - Floorplan check script, placement density map
     - Covered by the placement run record
   * - Cell estimate short of 50,000
     - The unit estimates sum to about 34,600 synthesized cells at four lanes,
       and hold buffers, port buffers, the clock tree and repair bring the
       placed count to about 41,000. Choosing ``LANES`` nearest to 50,000
       always gives four lanes and leaves the planned size unmet.
     - Medium
     - ``LANES`` is 4, and after the first synthesis the planned size is
       corrected to the measured count. No logic is added to reach a size.
     - First synthesis and placement run
     - Covered by the placement run record

2. Second review
================

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 26 12 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Codebook load and next row deadlock through the index skid
     - Row A's last beat is taken and row B's first beat waits at the index
       skid output while A drains. A codebook load's first beat arrives. The
       load may start only with the skid empty, and the waiting load holds
       back the start of every row, so B stays in the skid and neither side
       moves.
     - High
     - The codebook start condition counts the open row, the lane FIFOs and
       the gather, and a first beat in the index skid buffer only if it was
       taken before the load or in the same cycle (Armavir-VQE
       specification, section 2.5).
     - conflicts
     - Fixed in the specification; test written
   * - Codebook load starts inside a row when the index stream pauses
     - The first eight beats of a row are taken and the source pauses. The
       lane FIFOs and the gather drain and the skid is empty, so a waiting
       codebook load starts, and the rest of the row reads the new codewords.
     - High
     - A row is open from its first beat to its last beat taken, and a
       codebook load starts only when no row is open.
     - conflicts
     - Fixed in the plan and the specification; test written
   * - Asynchronous reset assertion beside running neighbors
     - ``rst_core_n`` falls at an arbitrary point of a cycle. The
       asynchronous-assert synchronizer drops ``idx_tready``, ``ld_tready``
       and ``res_tvalid`` at once, while the stream neighbors and the
       ``clk_cfg`` domain keep running. A neighbor that samples the change
       near its clock edge can count a beat that the block did not take. The
       ``set_max_delay`` bound limits the delay but not its time in the
       cycle.
     - Medium
     - Assertion passes the two plain synchronizer registers like the
       release, with a minimum reset width of four cycles. The handshake
       outputs are gated by the synchronized reset on ordinary timed paths.
     - reset_core, reset_cfg, four-state reset simulation
     - Fixed in the plan and the specification; test written
   * - Ring drops data unless sideband bit 0 is a valid bit
     - A neighbor sends ring data with ``ring_in_side[0]`` low, which the
       requirements allow since they give the sideband no meaning. The data
       stages load only when bit 0 is high, so ``ring_out_data`` repeats an
       old word instead of the input of two cycles earlier.
     - High
     - Every ring bit passes on every cycle. Clock gates on groups of 16 to
       64 bits open when the group's input differs from its stored value.
     - workload, idle
     - Fixed in the plan and the specification; test written
   * - Load target changes after the first beat is accepted
     - A transfer's first beat is taken with LOAD_SELECT at ``act0`` and
       waits in the load skid buffer while a row of ``act0`` still reads.
       Software then writes LOAD_SELECT for its next transfer to ``act1``.
       Sampled when the beat leaves the skid buffer, the target becomes
       ``act1``, and the transfer overwrites the buffer that other rows are
       reading.
     - Medium
     - The target is sampled at the port handshake of the first beat and
       carried with the beat through the skid buffer.
     - loads
     - Fixed in the plan and the specification; test written
   * - Rest of a packet cut by a core reset taken as a new packet
     - A core reset arrives in the middle of a 64-beat row, and the source,
       which is not reset, sends the remaining beats after release. The block
       takes the first of them as a new row, with its buffer taken from a
       middle beat, a wrong length and misplaced scales.
     - Medium
     - No hardware fix, because the streams carry no start marker and the
       block cannot tell the rest of a packet from a new one. The interface
       datasheet states that the first beat after a core reset starts a new
       packet, so the source must send a cut packet again from its first
       beat.
     - reset_core
     - Fixed in the plan and the specification; test written

3. Changes after placement
==========================

The first placement changed the index port. Its review row is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 32 8 26 12 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Index port input runs into the acceptance logic
     - With the skid buffer passing a beat straight through when empty,
       ``idx_tdata[51]`` (``act_sel``) arrives 450 ps into the cycle and runs
       13 levels through first-beat acceptance, the load interlock and the
       row counters into the gather's mask queue. Placed at SS the path
       misses by 84 ps.
     - High
     - Both stream slaves register every beat in the skid buffer, so
       acceptance starts from registers. The index latency rises from four
       to five cycles, which is the limit. The load port changes as well, so
       that same-cycle first beats still resolve with the row first.
     - Run r02, loads, the index latency check
     - Fixed in the RTL and the specification; placed WNS +18.6 ps
