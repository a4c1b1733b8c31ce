# Armavir-VQE

Armavir-VQE is the vector-quantized weight decode and FP8 dot-product engine
of an LLM inference accelerator. Index beats name codewords of eight OCP E4M3
weights in a 1,024-entry codebook held in eight SRAM banks. Four product lanes
multiply them with E4M3 activations from a double-buffered activation store,
sum each 32-weight group exactly, scale it by its E8M0 scale, round it once to
FP32 and accumulate each row in FP32. The block also carries two pipeline
stages of the neighbouring engines' 272-bit activation ring. It is one flat
level, `vqe`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.

![Routed layout](runs/r08_routed.png)

## Targets and results

The targets of the specification are listed against the measured figures
below. The figures come from run r10: `make signoff` end to end from a clean
checkout of commit c1fae5c in an empty build folder (record
`runs/r10_clean_signoff.rst`). Its databases equal those of run r08
(`runs/r08_clock_leaves.rst`) byte for byte, so the pictures and worst
paths of r08 show this layout. Run r07 (`runs/r07_clean_pass.rst`) is the
same from commit 1468014, the flow before the clock-leaf and slew-repair
changes; where it differs, its figure is given in brackets.
Power and IR drop rest on the typical-only SRAM models and the
specification's SRAM power, so they are estimates.

| Target | Limit | Measured (r10) | Status |
|---|---|---|---|
| Setup at SS, func mode | WNS >= 0 at 1.0 GHz | +10.7 ps, TNS 0, after 18 VT swaps in the ECO (r07 +2.7 ps) | met |
| Hold at FF, func mode | >= 0 | +8.8 ps (SS +29.8 ps), TNS 0 (r07 +9.0 ps) | met |
| Shift mode, SS and FF | >= 0 | setup +559.6 / +751.9 ps, hold +29.8 / +8.8 ps | met |
| Sustained throughput, random indices | >= 75% of peak | 81.5% (cycle model 81.4%) | met |
| Index latency, accept to operand register | <= 5 cycles | 5 cycles (latency check) | met |
| Ring latency | exactly 2 cycles | 2 cycles, every bit (bench, latency check) | met |
| Utilization at floorplan | 54% | 54%, 59.8% after routing | met |
| Aspect ratio | 1.5:1 | die 183.3 by 122.9 um | met |
| Instances | about 50,000 plus 10 macros | 39,180 synthesized; 48,953 standard cells (r07 49,106), 3,176 taps and 10 macros placed | met |
| SLVT share | <= 28% of cells | 6.97% (3,413 cells) (r07 7.09%) | met |
| Static IR drop | <= 2% per rail | 1.69% (10.64 mV) | met |
| Idle power | <= 15% of full load | 13.9% (3.07 of 22.04 mW cell power) (r07 13.3%) | met |
| Partial-load power | <= 40% of full load | 24.3% (5.35 of 22.04 mW) (r07 23.8%) | met |
| Clock pin slew at TT | <= 60 ps | 58.3 ps, 0 of 7,516 pins over (r07 211 ps at 107 pins) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 0.315 / 0.307 / 0.317 ns at SS / TT / FF against 0.32 (r07 0.419 ns at 30 pins) | met |
| DRC, LVS, routing | clean | 0 DRC markers, LVS passed, 0 router violations | met |

## Status

Signed off: `make signoff` from a clean checkout of c1fae5c (run r10)
reached GDS and ended with SIGNOFF PASS vqe: 29 checks passed, record
among them against the figures in `runs/signoff.csv`, and five not
applicable (frozen, antenna, rebuilt, levels, faults). The figures of the
table above are r10's.

Since c1fae5c the flow has changed, so r10 no longer stands for the
current commit: the clock pin contract (a 30 ps window between `clk_cfg`
and `clk_core` at the pins and BUFx2 to BUFx8 clock edges, in the
constraints and derived in the specification's clocking section), the
outline fixed at RTL freeze (locked goal: die area at most 22,520 um2;
r10's die is 22,515.5 um2), clock tree edits for the three thin margins
below, a fanout bound of 32 in the flow, a 10 ps setup aim for the ECO, an
abstract without the M9 obstruction, the views check, and eight release
faults for the project's own checks. Runs r11 and r12 tried the tree edits;
r13, `make signoff` from a clean checkout of a4eafcf, reached detailed
routing but not sign-off within the session (record
`runs/r13_clock_contract.rst`). The current flow is therefore not signed
off, release 1.0 is not cut, and `make signoff` followed by `make release`
on one clean build is the next run.

Closed: the specification, the reference model, the RTL and its testbench
(twelve runs), mutation and coverage checks, the reset X check, the scan
shift through all eight chains of the routed netlist, the index latency
check, timing in both modes at SS, TT and FF, equivalence, gate-level
simulation, IR drop, power and its ratios, the SLVT share, clock and signal
slew, and the clk_cfg to clk_core match (+18.9 ps at SS, +12.7 ps at FF in
r10, limit 30 ps).

Open:
- The clean rebuild of the current flow (r13) with sign-off, `--record`,
  the views check on its views, and `make release` with the release faults.
- Thin margins at three limits (r10): clock slew at TT 58.3 ps against
  60, on a register hung directly on a second-level node of the register
  tree (one BUFx8 for ten loads over 70 um); worst slew 0.317 ns against
  0.32 at FF; clk_core port skew 43.7 ps against 50. The fixes are in the
  flow; on the placement estimate after the tree, r12 read 37.6 ps worst
  clock pin slew at SS and port registers -24.3 to +28.4 ps from the mean.
- The hold cells of r10 (7,531, 15.4% of the cells, 88% of them on scan
  links) are classified in the r13 record; reducing them is later work.
- The window's paths between the clocks and the timing models' sessions
  against the constraint sessions are to be read from the next full run.
- The timing models' own sessions (r10), written without the ports' driving
  cells, read -0.21 ps setup at SS and -6.02 ps hold at FF; the constraint
  sessions read what sign-off reads. The FF path is the clk_core counter
  read into clk_cfg's read register: without the port's driving cell
  clk_core launches 15 ps earlier. It is inside the block and not an arc
  of the model, but a top that drives clk_core with a sharper edge than
  the specification's driving cell shifts it the same way.
- Idle power is 13.9% of full load against 15%; the leaf split's 75 clock
  buffers on the free tree ahead of the clock gates add 0.2 mW in idle.
- Mutant 97 survives; it is an equivalent mutant (reason in the r05 record).

RTL freeze was declared at commit b059181 (39,254 cells). Two RTL changes
followed, each with a reason from a report or a failing check: the idle
clock gates of e47f13e (idle power 15.7% of full load in r04's power report,
limit 15%) and db04986 (each gated half of the row table with its own
registers; the latency check's lint stopped on the shared array). The RTL
of db04986 is the frozen RTL: 39,180 synthesized cells, 7,285 um2 of
standard cells in r07 and 7,278 um2 in r10, 5,698 um2 of macros, die 183.3
by 122.9 um (core 181.1 by 120.7 um) at 54% utilization and 1.5:1. An RTL change after freeze needs
a reason from a report, a review or a failing test, and coverage runs in CI.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the function checks of the sign-off command
(lock, design, bench, mutants, coverage), the four-state reset simulation,
and the flow through placement with its constraint checks, the early sign-off
run and the floorplan check. `.ci/run` runs the function checks and the flow
side by side (`make -j2`, half of the machine's threads each). Through
`.ci/run` with an empty HOME it passed on a clean checkout of f63fa68 in
17 min 22 s (fifteen threads, two jobs of seven).

Release targets: `make release` runs the sign-off command with
`--release` on the build (every check plus the eight faults of
`signoff/vqe.toml`, each planted in a copy of the project: caught 8 of 8
when judged on a copy of r10's build), and `make views-check` reads the
hand-off views as chip integration would (two abutted tiles timed from the
LEF and each Liberty model, GDS against LEF, and a shifted ring pin that
must fail; it passed on r10's views). `doc/integration.rst` holds the
integration notes, with r10's figures for now.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make views` (hand-off views in build/views: GDS, LEF,
netlist, and per corner the SPEF, the SDC and the Liberty model, each
corner in sessions with only its Liberty loaded), and `make signoff`,
which builds the whole flow from a clean checkout and runs the sign-off
command and the project's own checks (scan shift, reset X, latency, clock
report, power ratios, SLVT share). It took 3 h 24 min on twelve threads
in r10, 1 h 50 min of them in detailed routing, with nothing else running. `make eco` runs the
VT-swap ECO on the routed database, and `make images` draws the routed
layout and the global-route congestion map.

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
