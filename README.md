# Armavir-VQE

Armavir-VQE is the vector-quantized weight decode and FP8 dot-product engine
of an LLM inference accelerator. Index beats name codewords of eight OCP E4M3
weights in a 1,024-entry codebook held in eight SRAM banks. Four product lanes
multiply them with E4M3 activations from a double-buffered activation store,
sum each 32-weight group exactly, scale it by its E8M0 scale, round it once to
FP32 and accumulate each row in FP32. The block also carries two pipeline
stages of the neighbouring engines' 272-bit activation ring. It is one flat
level, `vqe`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.

![Routed layout of r08](runs/r08_routed.png)

## Targets and results

The targets of the specification are listed against the measured figures
below. The figures come from run r13: `make signoff NUM_CORES=14` end to
end from a clean checkout of commit a4eafcf in an empty build folder
(record `runs/r13_clock_contract.rst`). Power and IR drop rest on the
typical-only SRAM models and the specification's SRAM power, so they are
estimates.

| Target | Limit | Measured (r13) | Status |
|---|---|---|---|
| Setup at SS, func mode | WNS >= 0 at 1.0 GHz, and no less than r10's +10.7 ps | +10.85 ps, TNS 0 | met |
| Hold at FF, func mode | >= 0 | +7.0 ps (SS +21.6 ps), TNS 0 | met |
| Shift mode, SS and FF | >= 0 | setup +545.7 / +743.9 ps, hold +21.6 / +7.0 ps | met |
| Clock window at the pins | clk_cfg within 30 ps of clk_core, BUFx8 to BUFx2 edges | in the constraints, every path met in both modes | met |
| Sustained throughput, random indices | >= 75% of peak | 81.5% (cycle model 81.4%) | met |
| Index latency, accept to operand register | <= 5 cycles | 5 cycles (latency check) | met |
| Ring latency | exactly 2 cycles | 2 cycles, every bit (bench, latency check) | met |
| Die area | <= 22,520 um2 (outline fixed at freeze) | 22,515.5 um2, die 183.276 by 122.850 um | met |
| Utilization | 54% at floorplan | 54% (r11 floorplan), 60.0% after routing | met |
| Instances | about 50,000 plus 10 macros | 39,180 synthesized; 50,373 standard cells, 3,176 taps and 10 macros placed | met |
| SLVT share | <= 28% of cells | 7.48% (3,770 cells) | met |
| Static IR drop | <= 2% per rail | 1.69% (10.6 mV) | met |
| Idle power | <= 15% of full load | 13.9% (3.15 of 22.65 mW cell power) | met |
| Partial-load power | <= 40% of full load | 24.2% (5.48 of 22.65 mW) | met |
| Clock pin slew at TT | <= 60 ps, and <= 54 ps as margin | 21.5 ps (r10 58.3 ps) | met |
| Worst slew | <= 0.32 ns, and <= 0.288 ns as margin | 0.278 / 0.230 / 0.229 ns at SS / TT / FF (r10 0.317 ns at FF) | met |
| Port skew, clk_core | <= 50 ps, and <= 40 ps as margin | 37.9 ps at SS (r10 43.7 ps) | met |
| DRC, LVS, routing | clean | 0 DRC markers, LVS passed, 0 router violations | met |

Workload power is 85.22 mW in r13, of which 62.57 mW is SRAM: the
macros' typical Liberty power plus 34 mW that the sign-off command adds at
the specification's 3 mW per fakeram7_128x64 and 5 mW per fakeram_256x128.

## Status

r13, `make signoff` from a clean checkout of a4eafcf, ended with SIGNOFF
FAIL vqe on one item: 28 checks passed, five not applicable (frozen,
antenna, rebuilt, levels, faults), and record failed on the total wire
length (373,516 um against 365,240 um recorded from r10, 2.3% against a
2% tolerance). Every design check passed, and so did the project's own
checks of the run (reset X, latency, scan shift of eight chains, clock
report +1.4 / -1.8 ps, power ratios, SLVT share). The current commit is
therefore not yet signed off by one full run, and release 1.0 is not cut:
`make signoff` followed by `make release` on one clean build is the next
run. Run r10 (c1fae5c) remains the last SIGNOFF PASS, on the flow before
the clock pin contract.

Closed: the specification, the reference model, the RTL and its testbench
(twelve runs), mutation and coverage checks, the reset X check, the scan
shift through all eight chains of the routed netlist, the index latency
check, timing in both modes at SS, TT and FF, equivalence, gate-level
simulation, IR drop, power and its ratios, the SLVT share, clock and signal
slew, and the clk_cfg to clk_core match (+18.9 ps at SS, +12.7 ps at FF in
r10, limit 30 ps).

Open:
- The record of r13's figures (`--record`), one full sign-off run of the
  current flow against it, the
  views check on r13's views, and `make release` with the release faults.
- The hold cells of r13 (8,535, 16.9% of the cells, 82% of them on scan
  links) are classified in the r13 record; reducing them is later work.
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
