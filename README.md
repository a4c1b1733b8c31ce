# Armavir-VQE

Armavir-VQE is the vector-quantized weight decode and FP8 dot-product engine
of an LLM inference accelerator. Index beats name codewords of eight OCP E4M3
weights in a 1,024-entry codebook held in eight SRAM banks. Four product lanes
multiply them with E4M3 activations from a double-buffered activation store,
sum each 32-weight group exactly, scale it by its E8M0 scale, round it once to
FP32 and accumulate each row in FP32. The block also carries two pipeline
stages of the neighbouring engines' 272-bit activation ring. It is one flat
level, `vqe`, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.

![Routed layout](runs/r04_routed.png)

## Targets and results

The targets of the specification are listed against the measured figures
below. Unless stated otherwise the figures come from run r04: the RTL of
commit b059181 with the flow of commit 2fce3ab, routed and judged by
`signoff run signoff/vqe.toml -D variant=base`. Power and IR drop rest on the
typical-only SRAM models and the specification's SRAM power, so they are
estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, func mode | WNS >= 0 at 1.0 GHz | +0.3 ps | met |
| Hold at FF, func mode | >= 0 | +10.5 ps (SS +28.1 ps) | met |
| Shift mode, SS and FF | >= 0 | setup +604.7 ps, hold +10.5 ps | met |
| Sustained throughput, random indices | >= 75% of peak | 81.5% (cycle model 81.4%) | met |
| Index latency, accept to operand register | <= 5 cycles | 5 cycles (latency check) | met |
| Ring latency | exactly 2 cycles | 2 cycles, every bit (bench, latency check) | met |
| Utilization at floorplan | 54% | 54%, 60% after routing | met |
| Aspect ratio | 1.5:1 | die 183.4 by 123.1 um | met |
| Instances | about 50,000 plus 10 macros | 39,254 synthesized; 54,929 standard cells, 3,180 taps and 10 macros routed, 13,782 of them hold buffers | planned size corrected to the measured count |
| SLVT share | <= 28% of cells | 6.14% | met |
| Static IR drop | <= 2% per rail | VDD 2.23%, VSS 2.26% | open |
| Idle power | <= 15% of full load | 23.1% (4.19 of 18.11 mW) | open |
| Partial-load power | <= 40% of full load | 33.0% (5.98 of 18.11 mW) | met |
| Clock pin slew at TT | <= 60 ps | 119 ps at 10 pins | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 2.25 ns at the test_mode clock gate pins | open |
| DRC, LVS, routing, antennas | clean | clean | met |

## Status

The design is not signed off. The last full run (r04, recorded in
`runs/signoff.csv`) ended with SIGNOFF OPEN: 25 checks passed and every
failure stands in `signoff/pending`, together with the idle power ratio of
the project's own check. Closed are the specification,
the reference model, the full RTL and its testbench (twelve runs), the
mutation and coverage checks, the reset X check, the scan shift through all
eight chains of the routed netlist, the index latency check, timing in both
modes at SS and FF, DRC, LVS and routing. Open are the static IR drop at the
codebook banks, the idle power ratio, clock pin slew on one leaf of the tree
and the unbuffered test_mode net (its flow fix, commit fa92bc7, has not been
through a full run). The hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC) are built by `make views`.

RTL freeze is declared at commit b059181: 39,254 synthesized cells, 7,471 um2
of standard cells and 5,698 um2 of macros, die 183.4 by 123.1 um at 54%
utilization and 1.5:1. An RTL change after freeze needs a reason from a
report, a review or a failing test, and coverage runs in CI.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs the
reference model's self-test, the function checks of the sign-off command
(lock, design, bench, mutants, coverage), the four-state reset simulation,
and the flow through placement with its constraint checks, the early sign-off
run and the floorplan check. It takes about 25 minutes on eight threads.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make views` (hand-off views in build/views), and `make signoff`,
which builds the whole flow from a clean checkout and runs the sign-off
command and the project's own checks (scan shift, reset X, latency, clock
report, power ratios, SLVT share). It takes about two hours on eight
threads.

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
