# Armavir-VQE

Armavir-VQE is the vector-quantized weight decode and FP8 dot-product engine
of an LLM inference accelerator. Index beats name codewords of eight OCP E4M3
weights in a 1,024-entry codebook held in eight SRAM banks. Four product lanes
multiply them with E4M3 activations from a double-buffered activation store,
sum each 32-weight group exactly, scale it by its E8M0 scale, round it once to
FP32 and accumulate each row in FP32. The block also carries two pipeline
stages of the neighbouring engines' 272-bit activation ring. It is one flat
level, `vqe`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.

![Placed layout](runs/r02_placement.png)

## Targets and results

The targets of the specification are listed against the measured figures
below. Each figure names the run and commit that produced it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS, func mode | 1.0 GHz, WNS >= 0 | +18.6 ps after placement, ideal clocks | r02, b059181 |
| Hold at FF | >= 0 | not routed yet | |
| Sustained throughput, random indices | >= 75% of peak | 81.5% (model: 81.4%) | bench workload run, b059181 |
| Index latency, accept to operand register | <= 5 cycles | 5 cycles | latency check, af44d44 |
| Ring latency | exactly 2 cycles | 2 cycles, every bit | bench workload run and latency check |
| Utilization at floorplan | 54% | 54% (die 183.4 by 123.1 um) | r02, b059181 |
| Aspect ratio | 1.5:1 | 1.5 | r02, b059181 |
| Instances | about 50,000 plus 10 macros | 42,799 placed (39,264 synthesized) | r02, b059181 |
| SLVT share | <= 28% of cells | 8.1% after placement | r01 |
| Idle power | <= 15% of full load | not measured yet | |
| Partial-load power | <= 40% of full load | not measured yet | |
| Static IR drop | <= 2% per rail | not measured yet | |

## Status

Closed: the specification, the reference model, the full RTL, the
self-checking testbench (twelve runs, all passing), the mutation and coverage
checks, the reset X check, the scan shift simulation of the placed netlist,
and placement at 1.0 GHz on the designed floorplan with non-negative setup
slack at SS.

Open: the clock tree, routing, GDS and the full sign-off run, the power
ratios, IR drop and the hand-off views. The design is not signed off.
`signoff/pending` lists what the sign-off command has found open.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the function checks of the sign-off command
(lock, design, bench, mutants, coverage), the four-state reset simulation,
and the flow through placement with its constraint checks, the early sign-off
run and the floorplan check. It takes about 25 minutes on eight threads.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make signoff` (the whole flow and the full sign-off run),
`make scan-check`, `make check-floorplan`, `make early`.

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
