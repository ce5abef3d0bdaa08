# Tuvalu-HMC: height-map correction engine

The height-map correction engine computes a focus and deflection correction
for every shot of an e-beam mask writer. It accumulates calibrated height
samples from two sensor streams on a 32 x 32 grid, relaxes a height map
toward them under a thin-plate bending penalty, keeps bicubic B-spline
patches of the rows ahead of the writing sweep, and answers each 48-bit shot
with a 64-bit correction exactly 28 cycles after accepting it. It is one flat
block, `hmc`, in IHP SG13G2 at 120 MHz, with about 32,000 cells and eight
SRAM macros.

![Routed layout of revision A](runs/005_routed_a.png)

## Targets and results

Both revisions are **signed off**. Revision A's whole sign-off (run 005,
commit 9359bfd) ends with `SIGNOFF PASS hmc: 29 passed`, and revision B's,
made from it by two metal-only ECOs (run 006, commit 9359bfd), with
`SIGNOFF PASS hmc_b: 30 passed`, frozen placement, clock tree and base
layers included. The project's own checks pass on both layouts. `make
signoff` from a clean clone of commit 804e561 with an empty build folder
rebuilt both revisions and ended with `SIGNOFF PASS hmc` and `SIGNOFF PASS
hmc_b`, every project check passing (run 007).

After the changes for hmc8, `make signoff` rebuilt both revisions and
gave `SIGNOFF PASS hmc: 30 passed` and `SIGNOFF PASS hmc_b: 31 passed` with
the recorded figures, every project check passing (run 011).

**Release 1.0** is commit cf04d9f, tagged `v1.0`: `signoff run --release`
gave `SIGNOFF PASS hmc` and `SIGNOFF PASS hmc_b` on commit 1158594 (run 008),
and cf04d9f records those runs.

The targets of the specification and the measured results are listed
below. Each figure names the run that made it (records in `runs/`).

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.333 ns, setup slack >= 0 | +0.783 ns | +0.436 ns | 005, 006 |
| Hold, func, fast corner | >= 0 | +0.062 ns | +0.063 ns | 005, 006 |
| Shift and capture, both clocks at 40 ns, scan_en free | met at both corners | setup +5.349 ns, hold +0.066 ns, removal +0.310 ns | same | 005, 006 |
| Port budgets | shot 3.8 ns, corr 4.2 ns, sens 16 ns | met | met | 005, 006 |
| Latency, shot rate | exactly 28 cycles, 6 cycles with six units | 28, 6.0 | 28, 6.0 | bench |
| Cells | about 32,000 | 34,152 at synthesis (NUM_MAC = 6), 609,810 um2 final | same cells | 005 |
| Outline | die fixed at 1,774.08 x 1,118.88 um | 1.985 mm2 | same | 005, 006 |
| Routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5 | same | 005, 006 |
| Static IR drop | 3% per rail | 0.21% at 31.3 mW | 0.21% at 31.3 mW | 005, 006 |
| Spare cells | 3% of the final cell area, within 100 um | 3.08%, 93.7 um | 30 cells used | 005, 006 |
| Metal-only ECOs | at most 30 gates each, base layers unchanged | n/a | 29 and 4 cells changed, XOR empty on 51 base layers | 006 |
| DRC, LVS | clean | 0 markers (862 rules), LVS clean | same | 005, 006 |
| Stricter antenna deck | no marker | 0 markers in 31 rules | 0 markers | 005, 006 |

Closed: the accumulator packet race (case S5, fixed in the RTL with a bench
case that failed before), the sensor reset at an edge (S4, covered by the
bench), the spare share on the final area, the FIFO-full path, scan_en and
the test-mode resets timed in shift mode (C1 to C4), and review finding R2
with revision B's bench case. Open and not run: metal fill and the density
rules (left to the chip), and a crossing search in shift mode. The
sign-off's `rtl` check rests on random cycles for 232 of 14,353 points
(multipliers); the equivalence checker proves both routed netlists in full.
The block is flat, so flat timing across a hierarchy does not apply.

The RTL is frozen; revision B's change is `eco/revb_rtl.patch`, applied to
a copy under the build folder by `make revb-sources`, and `rtl/` and `tb/`
stay revision A's.

The ECO stage now reports revision B's timing as sign-off extracts it
(`flow/timing_extracted.tcl`: the technology LEF's via resistance and the
corner's capacitance factor), +0.412 ns against sign-off's +0.436 ns, where
it reported +0.696 ns before (run 009). The flow's other stages still time
with the flow's own extraction, which reads wire-heavy paths optimistically,
and the hand-off views stay 91 ps under sign-off on revision B.

## Derivative hmc8 (in progress)

hmc8 is a new mask set with eight multiply-add units, a shot every 4 cycles
(30 Mshots/s) and revision B's function in the RTL, laid out in its own
outline (specification section 14). Its sources are revision A's RTL with
`eco/revb_*.patch` and `hmc8/*.patch`, written to `build/hmc8/src` by
`make hmc8-sources`; `make hmc8-TARGET` runs any target of the flow on it,
and `signoff/hmc8.toml` with the locked `signoff/hmc8.limits.toml` signs it
off. It is **not signed off**: it has been taken through placement, and its
closure and release 1.1 are the next work.

| Item | Target | hmc8 | Run |
|---|---|---|---|
| Testbench, coverage, mutants | pass, 100% | 11 of 11 runs, 100% lines and branches, mutants 29/30 and 19/20 | `make hmc8-bench` |
| Shot spacing, units, latency | 4, 8, 28 | 4.000, 8, 28 | `make hmc8-bench` |
| Cells at synthesis | estimate 38,000, ceiling 76,000 | 36,138 (plus 1,626 synthesis buffers) | 010 |
| Outline | 53% starting utilization, about 1.6 : 1 | die 1,824.48 x 1,149.12 um (2.097 mm2), 53.3% | 010 |
| Placed setup, slow corner | within 5% of the period (>= -0.42 ns) | +0.154 ns | 010 |
| Congestion at global route | no overflow | 0 overflow, Metal2 33% | 010 |
| Spares | 3% within 100 um | 3.18%, 95.2 um on the rows | 010 |
| Early sign-off | SIGNOFF PARTIAL, no failure | 4 passed, no failure | 010 |
| Trial whole sign-off of the first final layout (not recorded) | SIGNOFF PASS | 29 passed, `record` failed (no recorded figures); setup +0.718 ns, hold +0.038 ns, 37.1 mW, IR 0.22% | 010 |

Closed for hmc8: sources, bench and vectors at eight units, the plan and
its review (rows H1 to H9 of `doc/design_review.rst`), the outline, and the
floorplan, grid, scan, spares and placement. Open: the closure, a
recorded whole sign-off and the project's gate-level and layout checks on
hmc8's final layout (the final layout of run 010 is a trial, not signed
off). The spare reach is measured on the standard-cell rows (specification
section 8.4); points inside a macro lie up to 159 um from a
cluster, in hmc as in hmc8. At II = 4 the backpressure run fills the FIFOs
within 90 cycles, so the slow drift that it covers at six units is not
reached there.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface description, design review, integration notes |
| `eco/` | Revision B's RTL and testbench changes as patches |
| `hmc8/` | The derivative's RTL and testbench changes as patches |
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
simulation and equivalence. `make signoff` needs HOME set to a folder,
empty or not: with HOME unset the layout extractor of the sign-off's LVS
step stops at its start (seen once, exit -11).

| Command | What it does |
|---|---|
| `make ci` | The CI test command: testbench with coverage and mutants, generated files, model check, flow through placement with its checks and equivalence, early sign-off, floorplan check, for hmc and hmc8 |
| `make synth`, `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make bench` | The testbench runs under the sign-off command |
| `make hmc8-bench`, `make hmc8-place`, `make hmc8-early` | The derivative's testbench, layout through placement, and early sign-off |
| `make signoff` | Every stage of revision A to GDS, its whole sign-off and the project's own checks and views; then revision B by the ECO stage, its synthesis, whole sign-off, checks and views |
| `make eco`, `make revb-checks` | Revision B's layout from revision A's, and its checks (equivalence, XOR, ECO cell count, scan, reset, clocks) |
| `make antenna-strict`, `make revb-antenna-strict` | The kit's stricter antenna deck on each revision's GDS |
| `make views`, `make views-b` | Hand-off views of each revision: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC (doc/integration.rst) |
| `make model-check` | Convergence, worst coefficient and datapath bounds of the reference model |

`build/` should be a link to a folder outside the checkout.
