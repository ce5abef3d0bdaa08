# Tuvalu-HMC: height-map correction engine

The height-map correction engine computes a focus and deflection correction
for every shot of an e-beam mask writer. It accumulates calibrated height
samples from two sensor streams on a 32 x 32 grid, relaxes a height map
toward them under a thin-plate bending penalty, keeps bicubic B-spline
patches of the rows ahead of the writing sweep, and answers each 48-bit shot
with a 64-bit correction exactly 28 cycles after accepting it. It is one flat
block, `hmc`, in IHP SG13G2 at 120 MHz, with about 32,000 cells and eight
SRAM macros.

![Routed layout](runs/003_routed.png)

## Targets and results

Revision A is **signed off**: the whole sign-off of the routed layout (run
004, commit 1da83b2) ends with `SIGNOFF PASS hmc: 30 passed`, and the
project's own checks pass on the same layout. Revision B, the metal-only
stepping, is not built yet.

The targets of the specification and the measured results are listed
below. Each figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.333 ns, setup slack >= 0 | +0.787 ns | 004 |
| Hold, func, fast and slow corners | >= 0 | +0.064 ns fast, +0.254 ns slow | 004 |
| Shift mode, both clocks at 40 ns | met at both corners | met (every slack item passes) | 004 |
| Uncertainty, OCV | 0.25 / 0.05 ns, 5% | in the constraints, checked by sign-off | 004 |
| Port budgets | shot 3.8 ns, corr 4.2 ns, sens 16 ns | met; port register skew 0.051 ns (limit 0.5) | 003, 004 |
| Latency | exactly 28 cycles | 28 on every response | bench, 004 |
| Shot rate | 6 cycles with six units | 6.0 cycles sustained | bench, 004 |
| Cells | about 32,000 | 32,119 logic cells, 1,519 synthesis buffers (NUM_MAC = 6) | 001 |
| Starting utilization | 53% | 53.2% | 002 c |
| Outline | about 1.6 : 1 | core 1,753.92 x 1,096.20 um, die 1.985 mm2 | 002 c |
| Routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, no signal above | 004 |
| Static IR drop | 3% per rail | 0.20% at 31.7 mW | 003, 004 |
| Clock | skew bound, macros about 0.5 ns early | clk skew 0.098 ns, macro lead 0.537 ns (slow) | 004 |
| Spare cells | 3% of cell area, within 100 um | 2.96%, 92.9 um | 002 c |
| DRC, LVS | clean | 0 markers (862 rules), LVS clean | 004 |

Not run: metal density fill and the density rules, the kit's stricter
antenna deck, and a crossing search in shift mode. The block is flat, so the
flat timing across a hierarchy does not apply.

The RTL is frozen at commit 28367c9 and the outline is fixed (core
1,753.92 x 1,096.20 um, die 1,774.08 x 1,118.88 um). An RTL change now needs
a reason from a report, a review finding or a failing test.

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
| `make signoff` | Every stage to GDS, the whole sign-off, then the project's own checks (routed equivalence, scan shift, reset check, floorplan, clocks, model) |
| `make views` | Hand-off views of the final layout: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC (doc/integration.rst) |
| `make model-check` | Convergence, worst coefficient and datapath bounds of the reference model |

`build/` should be a link to a folder outside the checkout.
