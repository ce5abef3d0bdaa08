# Tuvalu-HMC: height-map correction engine

The height-map correction engine computes a focus and deflection correction
for every shot of an e-beam mask writer. It accumulates calibrated height
samples from two sensor streams on a 32 x 32 grid, relaxes a height map
toward them under a thin-plate bending penalty, keeps bicubic B-spline
patches of the rows ahead of the writing sweep, and answers each 48-bit shot
with a 64-bit correction exactly 28 cycles after accepting it. It is one flat
block, `hmc`, in IHP SG13G2 at 120 MHz, with about 32,000 cells and eight
SRAM macros.

![Placed layout](runs/002_placed.png)

The design is **not signed off**. It has been placed, and the open items
are listed in `signoff/pending` and below.

## Targets and results

The targets of the specification and the measured results are listed
below. Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 8.333 ns, WNS >= 0 | +0.18 ns placed, ideal clocks, before repair | runs/002 c |
| Sensor clock | 40 ns | met at placement | runs/002 c |
| Hold, both corners | >= 0 | -0.50 ns into the patch macros before the clock tree | runs/002 c |
| Cells | about 32,000 | 32,119 logic cells and 1,519 synthesis buffers (NUM_MAC = 6) | runs/001 |
| Shot rate | 6 cycles with six units | 6.1 cycles (bench workload) | bench |
| Latency | exactly 28 cycles | 28 on every response (bench) | bench |
| Starting utilization | 53% | 53.2% | runs/002 c |
| Outline | about 1.6 : 1 | 1,753.92 x 1,096.20 um core (1.60 : 1) | runs/002 c |
| Routing layers | Metal1 to Metal5 | Metal2 to Metal5 set for signals | runs/002 c |
| Static IR drop | 3% per rail | not measured yet | |
| Spare cells | 3% of cell area, within 100 um | 2.96%, 94.6 um | runs/002 c |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface description, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, vector generator, schedule generator |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Vectors (`tests/cases/`) and macro simulation models (`tests/models/`) |
| `constraints/` | Timing constraints by mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, scan, spares and placement scripts of the flow |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the sign-off), the
OpenROAD flow scripts with the IHP SG13G2 kit, Verilator and Python 3 with
NumPy. The tools that `tools/README.rst` names run synthesis, layout,
simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | The CI test command: testbench with coverage and mutants, generated files, model check, flow through placement with its checks and equivalence, early sign-off, floorplan check |
| `make synth`, `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make bench` | The testbench runs under the sign-off command |
| `make model-check` | Convergence, worst coefficient and datapath bounds of the reference model |

`build/` should be a link to a folder outside the checkout.
