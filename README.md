# Armavir-VQE

Armavir-VQE is the vector-quantized weight decode and FP8 dot-product engine
of an LLM inference accelerator. Index beats name codewords of eight OCP E4M3
weights in a 1,024-entry codebook held in eight SRAM banks. Four product lanes
multiply them with E4M3 activations from a double-buffered activation store,
sum each 32-weight group exactly, scale it by its E8M0 scale, round it once to
FP32 and accumulate each row in FP32. The block also carries two pipeline
stages of the neighbouring engines' 272-bit activation ring. It is one flat
level, `vqe`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.

![Routed layout of r21, the release 1.2 build](runs/r21_routed.png)

## Release 1.2

Release 1.2 mends the RTL where it broke the interface datasheet, in one
new layout of the mended RTL. Its build is run r21, `make signoff
NUM_CORES=12` from a clean clone of bfd93e3 into an empty build folder.
Section "Status of release 1.2" below gives its verdict, its figures and
what stays open. Records: `runs/r20_release.rst` (the RTL changes, their
tests and the first layout, r20) and `runs/r21_release.rst` (the clock
balance fix and r21).

### RTL changes after freeze

The changes are listed below with the datasheet rule that each one
mends and the test that shows it.

| Change | Rule (interface datasheet) | Test |
|---|---|---|
| Rows and loads ordered by the handshakes of their first beats, wherever either waits in the block | 5.3 | `loads`: a load behind another load; a row waiting for the row limit with a load 0, 1 or 2 cycles after it, each resource |
| LANE_ENABLE sampled at the row's first-beat handshake and carried through the skid buffer; BEAT_COUNT counts port handshakes | 3.2 | `lanes`: CTRL written to a new mask and to zero while a first beat waits |
| CTRL's reset values seen by the core from the cycle the register domain enters reset | 9.1, 9.3 | `reset_cfg`: a row and a load in each of the first four cycles of a register reset |
| BUSY covers the skid buffers, the open row, the realignment slots, the results and each transfer up to its last write | 6.1 | `csr`: STATUS at every spacing from a row's first beat to its last result, alone and behind a transfer; BUSY_CYCLES |
| Scale FIFO of nine entries per lane (six) | 10 | `lanes`: masks 0x8 and 0xE with scales four groups early, uniform and conflict-free indices |
| Clock-gate test enables from `scan_en`; synchronized resets follow their inputs in test mode | 11 | scan check: one capture cycle between shift in and shift out |

Each of these tests failed on the RTL of release 1.1 (db04986) and passes
on the mended RTL: the bench phases under `signoff run --only design,bench`
from a scratch copy of the tree with the 1.1 RTL (first failing lines in
the r20 record, section 2), and the scan capture check on a placed netlist
of the 1.1 RTL (`FAIL scan_capture: 128 errors`, registers behind closed
clock gates changed; record `runs/r19_scan_capture.rst`). Every earlier
test, seed and check is kept. On the mended RTL, coverage is 99.86% of
lines and 99.28% of branches, and the mutants 30 of 30 and 19 of 20 in
control logic (bars 26 and 14). The control survivor is mutant 93, the
reset of the gather's read pipeline held off: it shows only after a core
reset shorter than three cycles, which the interface datasheet (section
9.1) does not allow, so no legal test catches it (r20 record, section 2).

With the clock gates on `scan_en` and the resets following their inputs
in test mode, the scan enable tree reaches the SE pins of the clock gates
as well, and the shift mode times both reset inputs from their ports as
scan inputs of their clocks, hold included except to each synchronizer's
own first stage. The test procedure (interface datasheet, section 11)
changes a reset input only in shift cycles away from capture.

The scale FIFO size is derived in the specification, section 2.1: nine
entries cover four early scales, the group of the accepted beat and the
four groups that the 14 codewords a lane can hold between acceptance and
issue span. Rows and loads are ordered by 2-bit counters of first-beat
handshakes on each side (specification, section 2.5).

### Status of release 1.2

The first layout of the mended RTL, run r20 (`make signoff` from a clean
clone of 7f7a150), failed the `clk_core` port skew at SS: 60.0 ps against
50 ps, on the 64 head registers of load skid entry 0, whose clock gate hung
one buffer deeper than the rest of its branch. The flow's port-register
balance only delayed early groups. bfd93e3 adds a pass that lifts a late
group's clock pin one stage up the tree (`flow/clock_balance.tcl`; r21
record, section 1).

Run r21 (`make signoff NUM_CORES=12` from a clean clone of bfd93e3 into an
empty build folder, 00:23 to 03:49 for the flow and the sign-off command)
passed every design check. The verdict failed only on the pending row of
the port skew, under which nothing failed any more, and 44912ee removes
that row:

    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/SS/clk_core: nothing fails under the
            pending row vqe:clocks:port_skew/func/SS/clk_core: remove the row
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL vqe (not signed off): 28 passed; failed: clocks; not
    applicable: frozen, antenna, rebuilt, levels, faults

`signoff run signoff/vqe.toml -D variant=base -j 8 --record` on r21's
build from a clone of 44912ee then wrote `runs/signoff.csv` (6ffb00a) and
ended `SIGNOFF PASS vqe: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`. `make release
NUM_CORES=10` followed on the same build from a clone of 6ffb00a (04:29
to 05:35; no flow stage ran again) and ended `SIGNOFF PASS vqe: 30
passed; not applicable: frozen, antenna, rebuilt, levels`, with the eight
release faults caught (8 of 8) and the record passed (23 of 23). Release
1.2 is signed off on r21's build.

Figures of r21 from the sign-off report (SS, TT and FF with extracted
parasitics and 5% OCV) are given in the following table.

| Item | Target | r21 | Status |
|---|---|---|---|
| Setup, func, SS | >= 0, and not below +10.7 ps | +10.2 ps (TT +140.1, FF +212.3), ring input to a ring clock gate | met; margin missed by 0.5 ps |
| Hold, SS / TT / FF, both modes | >= 0 | +21.1 / +10.4 / +1.2 ps | met |
| Shift setup, SS | >= 0 | +4,065 ps (reset input to a counter) | met |
| Port skew, clk_core, SS / TT / FF | <= 50 ps, and <= 40 ps as margin | 23.2 / 16.9 / 13.6 ps | met |
| Clock pin slew, TT | <= 60 ps, and <= 54 ps as margin | 22.9 ps | met |
| Worst slew, SS / TT / FF | <= 0.32 ns, and <= 0.288 ns as margin | 0.3119 / 0.2471 / 0.2350 ns | limit met, SS margin missed (pending) |
| Sustained throughput, random indices | >= 75% | 81.5% (bench) | met |
| Index latency | <= 5 cycles | 5 cycles (latency check) | met |
| Ring latency | exactly 2 cycles | 2 cycles (bench, latency check) | met |
| Die area | locked outline | 22,515.5 um2 | met |
| IR drop | <= 2% | 1.68% (10.6 mV) | met |
| Power, workload | estimate | 83.77 mW (SRAM 62.56, leakage 1.83, clock 4.67) | measured |
| DRC, LVS, routing | clean | 0 markers (258 rules), LVS passed, 0 violations, 0 opens of 46,124 signal nets | met |
| Coverage, mutants | 90%; 85% and 70% | 99.86% / 99.28%; 100% and 95% | met |
| Cells | about 50,000 | 39,902 synthesized; 44,816 placed (sign-off count); 37,696 in the size check (buffers and ties aside) | met |

The project's own checks ran on r21's build inside `make signoff`, after
the sign-off command, and every one passed: reset X (78 samples), latency
(index 5 cycles, ring 2), the scan shift of all eight chains with the
capture cycle on the routed netlist, the scan enable report (524.3 ps to
the farthest SE pin at SS, limit 1,000 ps), the hold cells (153 on scan
links, 2,610 in all, no mixed chain; targets 1,000, 3,000 and 0), the
clock report (`clk_cfg` - `clk_core` at the register file -15.7 ps at SS
and -4.2 ps at FF, limit 30 ps), the power ratios (idle 13.7%, partial
23.9% of the workload's 21.212 mW of cell power), the SLVT share (8.58%,
limit 28%) and the views check (views at SS, FF and in the GDS, and the
shifted ring pin fails). The hold-margin measurement, which has no bar,
read drops of up to 28.3 ps on register pins and 21.9 ps on scan links
from the global-route estimate to the routed design. `make signoff` ended
at 04:31 (4 h 8 min) with exit status 2, from the sign-off command's
verdict alone.

Open in release 1.2:
- Setup at SS is +10.2 ps, 0.5 ps under release 1.0's margin of +10.7
  ps, on `ring_in_data[174]` to the enable of `u_ring.g_first[10]`'s
  clock gate, the path class that bounded r17, r18 and r20 as well.
- The worst slew at SS is 0.3119 ns on a gather slot clock-gate enable,
  within the limit of 0.32 ns and above release 1.0's margin of 0.288 ns
  (`signoff/pending`, no repair tried).
- Six delay buffers in series at the root of the free registers, as in
  release 1.1 (`signoff/pending`).
- Hold at FF is +1.2 ps. The hold-margin measurement read drops of up to
  28.3 ps on register pins and 21.9 ps on scan links from the global-route
  estimate to the routed design (r21), above the flow's margins of 13 and
  6 ps. The ECO on the routed database closes what the margins
  leave, so sign-off hold passes, but the margins themselves are too small
  for this layout.
- Control mutant 93 (the reset of the gather's read pipeline held off)
  survives. Only a core reset shorter than three cycles shows it, which
  the interface datasheet (section 9.1) does not allow (r20 record,
  section 2).

`flow/eco/net_names.tcl` is kept from an earlier layout and no make
target or CI step runs it. It renamed eight `clk_cfg` delay nets on r04's
routed database (flow of 2fce3ab), and the flow has named them apart since
fa92bc7.

![Routed layout of r21, the release 1.2 build](runs/r21_routed.png)

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. It recovers the area and
power that release 1.0 spent repairing its own scan and clock structure,
in the flow alone: the RTL, the testbench and its cases are those of 1.0.
Its build is run r18: `make signoff NUM_CORES=14` from a clean checkout of
0ac6c4d into an empty build folder, which passed every design check and
every own check and failed only the record, which still held release
1.0's figures. `signoff run --record` on its build wrote
`runs/signoff.csv` (commit 480be2e), and the sign-off command then ran
again on the same build from a checkout of 480be2e and ended `SIGNOFF PASS
vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`;
`make release NUM_CORES=14` followed on the same build from the same
checkout and ended `SIGNOFF PASS vqe: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`, with the eight release faults caught (8 of 8). The commits after
480be2e change documents only. Record:
`runs/r18_release.rst`, which also gives the trial runs r16a and r16b and
the clean build r17 that failed and led to the last three fixes.

### Targets against results

Each figure is measured on the routed database of the release build, r15
for 1.0 and r18 for 1.1.

| Item | r15 (1.0) | Target | r18 (1.1) | Status |
|---|---|---|---|---|
| Hold cells on scan links (`scripts/hold_cells.tcl`) | 6,988 | at most 1,000 | 134 | met |
| Hold cells, all classes | 8,535 | at most 3,000 | 2,053 (4.7% of cells, 202.2 um2) | met |
| Mixed scan-shift chains | 810 | 0 | 0 | met |
| Delay buffers in series at the root of a register branch | 6 | none | 6 (clk_core's free registers) | missed, three attempts (r18 record, section 6) |
| Clock power, workload | 5.45 mW | below r15 | 4.64 mW | met |
| `scan_en` to its farthest SE pin, SS, with OCV | 2,964 ps, untimed | at most 1,000 ps, timed by a signed-off mode | 481.3 ps; shift mode setup +4,362 ps, hold +109 ps | met |
| Standard-cell power, workload / idle | 22.65 / 3.154 mW | neither above r15 | 21.06 / 2.731 mW | met |
| SIGNOFF PASS for `vqe` | pass | pass | pass, 29 checks (r18's build, after the record) | met |
| Coverage, mutants | 99.86% / 99.62%; 100% and 100% (95% on a slower machine) | 90%; 85% and 70% of mutants | 99.86% / 99.62%; 100% and 95% (control mutant 97, equivalent, survived in every r18 run on this machine) | met |
| Setup, func, SS | +10.85 ps | not below +10.7 ps | +10.75 ps (TT +138.8, FF +194.3) | met |
| Hold, SS / TT / FF, both modes | +21.6 / +12.6 / +7.0 ps | at least 0 | +4.9 / +6.7 / +2.6 ps | met |
| Clock pin slew, TT | 21.5 ps | at most 54 ps | 23.4 ps | met |
| Worst slew, SS / TT / FF | 0.278 / 0.230 / 0.229 ns | at most 0.288 ns | 0.2896 / 0.231 / 0.219 ns | missed at SS by 1.6 ps (limit 0.32 met) |
| Port skew, clk_core, SS | 37.9 ps | at most 40 ps | 27.3 ps | met |
| Idle / partial load of full load | 13.9% / 24.2% | at most 15% / 40% | 13.0% / 23.5% | met |
| Outline | 22,515.5 um2 | locked outline | 22,515.5 um2 | met |
| IR drop | 1.69% / 1.68% | at most 2% | 1.68% (10.6 mV) | met |
| SLVT share | 7.48% | at most 28% | 7.85% | met |
| DRC, LVS | clean | clean | 0 markers, LVS passed, 0 router violations | met |
| Scan chains | 8 shift | 8 shift, none ending on a synchronizer's first stage, at most 1,100 registers | 8 shift (own scan shift check); longest 1,065; crossings check passed | met |

### What changed from 1.0

- Scan chains by clock branch (`flow/scan/stitch.tcl`): each chain runs
  through whole clock-gate groups, and the free registers in tiles of
  20 um, in strips from west to east; after the tree each run of one
  branch is reordered by clock leaf (`flow/scan/reorder.tcl`). A link
  joins two branches only where a chain leaves a group: in r18, 210 of the
  7,504 links join two branches and 962 join two clock leaves.
- Scan links repaired at their SI pins (`flow/scan/hold.tcl`): every SI
  pin below its margin gets delay cells that drive it alone; functional
  repair runs with the SI hold checks lifted, and a scan link is taken
  off any functional hold buffer ahead of it. A remaining crossing between
  two branches is fixed by a delay cell, not a lockup latch, since a latch
  would add a clock sink to the launching branch and the crossings need
  tens of picoseconds at most. The repair after global routing is the
  project's own (`flow/route_repair.tcl`).
- Hold margins derived from the measured movement of end-point hold slack
  from the global-route estimate to the routed design (r16a): 13 ps for
  the functional paths (20 in 1.0) and 6 ps for the scan links
  (`scripts/hold_margin.py`, `make hold-margins`; r18 record, section 3).
- The scan enable has a balanced tree of its own (`flow/scan/enable_tree.tcl`):
  a port buffer and 586 buffers in four levels, fanout at most 15, every
  SE pin five buffers from the port. The shift mode no longer holds `scan_en` constant and
  times it from its port against the scan port budget.
- The clock tree drops the tree builder's dummy loads and drives its leaf
  clusters with BUFx8; a tree node right behind a clock gate is no longer
  split (r17's port skew).
- The ECO times with the functional constraints read after extraction, as
  sign-off does, and mends a hold miss left after routing by an RVT twin
  of the launching register.
- The hand-off shift SDC no longer holds `test_mode` at 1, with which
  OpenSTA leaves every register behind a clock gate without a clock
  arrival; a session of `make views` reads it alone with the final netlist
  and SPEF and fails if any register clock pin has no arrival.
- New own checks: `make hold-cells` (held to the 1.1 targets),
  `make hold-margins`, `make scan-enable-report` (1,000 ps), the clock
  report's tree structure.

### Open after 1.1

Listed in `signoff/pending` as well:
- Six BUFx12 delay buffers in series at the root of clk_core's free
  registers (target none). Three attempts missed: the tree builder's
  latency balancing off, `-balance_levels` (obsolete in this OpenROAD),
  and root buffers for groups of free registers; the builder's balancing
  is the only one this OpenROAD has (r18 record, section 6).
- Worst slew at SS 0.2896 ns against release 1.0's margin of 0.288 ns (the
  limit of 0.32 ns is met), on one lane data pin driven by an INVx1; no
  repair was tried in this release.

Also open: the hold margins rest on one trial run's slack movement plus an
unmeasured allowance of 3 ps, and hold is thinner than in 1.0 (+2.6 ps at
FF against +7.0). The other open items of release 1.0 below still hold,
except the hold cells, which this release reduced.

## Release 1.0

Release 1.0 is commit 596950c, tagged `v1.0`. Its build is run r15:
`make signoff NUM_CORES=14` from a clean checkout of commit 85a66d9 into
an empty build folder, which ended `SIGNOFF PASS vqe: 29 passed`, followed
by `make release NUM_CORES=14` on the same build from a clean checkout of
596950c, which ended `SIGNOFF PASS vqe: 30 passed; not applicable: frozen,
antenna, rebuilt, levels` with the release bars, the eight release faults
caught (8 of 8) and the control mutants at 20 of 20. The commits between
85a66d9 and 596950c add the scan shift constraints to the hand-off views
(which `make release` wrote again from the same database), the overlapped
register accesses of the csr run, and documents; no flow stage before the
views has other inputs. The commits after 596950c change documents only.
Record: `runs/r15_release.rst`. Runs r13 and r14, earlier clean builds of
the same flow inputs, gave the same sign-off figures.

### Targets against results

The targets of the specification are listed against r15's figures below.
Power and IR drop rest on the typical-only SRAM models and the
specification's SRAM power, so they are estimates.

| Target | Limit | Measured (r15) | Status |
|---|---|---|---|
| Setup at SS, func mode | WNS >= 0 at 1.0 GHz, and no less than r10's +10.7 ps | +10.85 ps, TNS 0 (TT +154.3, FF +211.1 ps) | met |
| Hold at FF, func mode | >= 0 | +7.0 ps (SS +21.6, TT +12.6 ps), TNS 0 | met |
| Shift mode, SS and FF | >= 0 | setup +545.7 / +743.9 ps, hold +21.6 / +7.0 ps | met |
| Clock window at the pins | clk_cfg within 30 ps of clk_core, BUFx8 to BUFx2 edges, both modes | in the constraints; every path met at SS, TT and FF in both modes | met |
| Sustained throughput, random indices | >= 75% of peak | 81.5% (bench; cycle model 81.4%) | met |
| Index latency, accept to operand register | <= 5 cycles | 5 cycles (latency check) | met |
| Ring latency | exactly 2 cycles | 2 cycles, every bit (bench, latency check) | met |
| Die area | <= 22,520 um2 (outline fixed at freeze) | 22,515.5 um2, die 183.276 by 122.850 um | met |
| Utilization | 54% at floorplan | 60.4% after routing | met |
| Instances | about 50,000 plus 10 macros | 39,180 synthesized; 50,373 standard cells, 3,176 taps and 10 macros placed | met |
| SLVT share | <= 28% of cells | 7.48% (3,770 cells) | met |
| Static IR drop | <= 2% per rail | 1.69% VDD, 1.68% VSS (10.6 mV) | met |
| Idle power | <= 15% of full load | 13.9% (3.154 of 22.653 mW cell power) | met |
| Partial-load power | <= 40% of full load | 24.2% (5.484 of 22.653 mW) | met |
| Clock pin slew at TT | <= 60 ps, and <= 54 ps as margin | 21.5 ps (r10 58.3 ps) | met |
| Worst slew | <= 0.32 ns, and <= 0.288 ns as margin | 0.278 / 0.230 / 0.229 ns at SS / TT / FF (r10 0.317 ns at FF) | met |
| Port skew, clk_core | <= 50 ps, and <= 40 ps as margin | 37.9 ps at SS (r10 43.7 ps) | met |
| DRC, LVS, routing | clean | 0 DRC markers (258 rules), LVS passed, 0 router violations, 0 opens of 51,100 nets | met |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.86% lines, 99.62% branches; 100% and 100% (release run; 95% in r15's sign-off, before the overlapped accesses; 95% on a slower machine, see below) | met |

The control mutants' 100% holds for the release run's machine only. A
clean `make signoff` of b5da987 on a slower machine (3 h 26 min on fourteen
threads, exit 0, `SIGNOFF PASS vqe: 28 passed` with the lock not applicable
outside the project's tree, every own check passing) repeated each of the
figures above but this one: the control mutants read 19 of 20 (95%),
because mutant 97 was not proved equivalent there (`0 others proved
equivalent`) and stayed a survivor. The bar of 70% is met either way.

Workload power is 85.22 mW in r15, of which 62.57 mW is SRAM: the
macros' typical Liberty power (28.57 mW) plus 34 mW that the sign-off
command adds at the specification's 3 mW per fakeram7_128x64 and 5 mW per
fakeram_256x128. Leakage is 1.86 mW and clock power 5.45 mW.

### Deliverables

`make signoff` (or the single targets below) puts the hand-off views in
`build/views`, from the routed database of `make gds`:

| File | Content | Target |
|---|---|---|
| `vqe.gds` | Routed layout, streamed by the flow's finish stage | `make gds`, copied by `make views` |
| `vqe.lef` | Abstract: pins and obstructions on M1 to M7, M8 obstructed, M9 supply pins | `make views` |
| `vqe.v` | Final netlist | `make gds`, copied by `make views` |
| `vqe_SS.lib`, `vqe_FF.lib` | Liberty timing models, functional mode, each written in a session with only its corner loaded | `make views` |
| `vqe_SS.spef`, `vqe_FF.spef` | Parasitics per corner | `make views` |
| `vqe_SS.sdc`, `vqe_FF.sdc` | Functional constraints per corner | `make views` |
| `vqe_shift_SS.sdc`, `vqe_shift_FF.sdc` | Scan shift constraints per corner | `make views` |

The flow's own results stay in `build/flow/results/asap7/vqe/base`
(`6_final.odb`, `6_final.gds`, `6_final.v`, `6_final.spef`), the sign-off
report in `build/signoff/base/report.json`, the release run's in
`build/signoff/release_base`, and the views check's reports in
`build/views_check`. `doc/integration.rst` is the integration datasheet,
with r21's figures: outline and supply pins, pins and the ring's
alignment, the clock window and insertion delays, resets, port budgets
and models, scan, power and IR drop, and the known limits.

### Closed and open

Closed in release 1.0: the specification, the reference model, the RTL and
its testbench, mutation and coverage checks, the reset X check, the scan
shift through all eight chains of the routed netlist, the index latency
check, timing in both modes at SS, TT and FF under the clock window,
equivalence, gate-level simulation, DRC, LVS, IR drop, power and its
ratios, the SLVT share, clock and signal slew with margin, port skew with
margin, the clk_cfg to clk_core match (+1.4 ps at SS, -1.8 ps at FF, limit
30 ps), the hand-off views and the views check, the eight release faults, and
the current draw's mutant 110 (the clk_cfg reset synchronizer output stuck
at 1, which after synthesis holds only the AXI4-Lite ready registers at 1),
caught since the csr run offers overlapped register accesses (r15 record,
section 7).

Open:
- The hold cells (8,535, 16.9% of the cells, 82% of them on scan links)
  are classified in the r15 record; reducing them is later work.
- No abutted pair of tiles has been checked by DRC or LVS; the views check
  times the pair and compares the GDS with the LEF.
- Power and IR drop are estimates on the typical-only SRAM views.
- Mutant 97 of an earlier draw survives; it is an equivalent mutant
  (reason in the r05 record). Whether the mutation check proves it
  equivalent depends on the machine: on a slower one it was not proved and
  counted as a survivor (control mutants 19 of 20).

RTL freeze was declared at commit b059181 (39,254 cells). Two RTL changes
followed, each with a reason from a report or a failing check: the idle
clock gates of e47f13e (idle power 15.7% of full load in r04's power report,
limit 15%) and db04986 (each gated half of the row table with its own
registers; the latency check's lint stopped on the shared array). The RTL
of db04986 is the frozen RTL. An RTL change after freeze needs a reason
from a report, a review or a failing test, and coverage runs in CI.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the function checks of the sign-off command
(lock, design, bench, mutants, coverage), the four-state reset simulation,
and the flow through placement with its constraint checks, the early sign-off
run and the floorplan check. `.ci/run` runs the function checks and the flow
side by side (`make -j2`, half of the machine's threads each). Through
`.ci/run` with an empty HOME it passed on a clean checkout of 6ffb00a in
28 min 40 s, at low priority beside the release run of r21; on a clean
checkout of 480be2e, with fifteen threads beside the r18 runs, it had
passed in 16 min 36 s. The commits after 6ffb00a change documents only.

Release targets: `make release` runs the sign-off command with
`--release` on the build of `make signoff` (every check plus the eight
faults of `signoff/vqe.toml`, each planted in a copy of the project), and
`make views-check` reads the hand-off views as chip integration would (two
abutted tiles timed from the LEF and each Liberty model, GDS against LEF,
and a shifted ring pin that must fail).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make views` (the hand-off views listed under Deliverables),
and `make signoff`, which builds the whole flow from a clean checkout and
runs the sign-off command and the project's own checks (scan shift, reset
X, latency, scan enable report, hold cells, hold margins, clock report,
power ratios, SLVT share, views check). In r21 it took 4 h 8 min on
twelve threads, 1 h 42 min of them in detailed routing (r18: 1 h 44 min
on fourteen threads with the RTL of release 1.1; r15: 1 h 41 min).
`make eco` runs the VT-swap ECO on the routed database (setup swaps, and
an RVT twin for the launching register of a hold miss), and
`make images` draws the routed layout and the global-route congestion map.

Required tools, all found on the PATH: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface datasheet, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and the SRAM behavioural models |
| `model/` | Bit-exact reference model, case generator, throughput model |
| `tests/` | Generated test cases and the inputs of the project's own checks |
| `flow/` | ORFS configuration, SDC and the floorplan, grid, scan and clock scripts |
| `scripts/` | The project's own checks and CI flow script |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Run table and run records |
