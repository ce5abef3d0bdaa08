# Tuvalu-HMC: height-map correction engine

The height-map correction engine computes a focus and deflection correction
for every shot of an e-beam mask writer. It accumulates calibrated height
samples from two sensor streams on a 32 x 32 grid, relaxes a height map
toward them under a thin-plate bending penalty, keeps bicubic B-spline
patches of the rows ahead of the writing sweep, and answers each 48-bit shot
with a 64-bit correction exactly 28 cycles after accepting it. It is one flat
block, `hmc`, in IHP SG13G2 at 120 MHz, with about 32,000 cells and eight
SRAM macros. Its speed grade hmc8f runs the eight-unit derivative at
135 MHz (7.407 ns) in the same outline, its compact outline hmc8c runs
it at 120 MHz in a die of 90% of hmc8's area, and its low-power grade
hmc8lp runs it in hmc8's outline at 74.6% of hmc8's power, with 51 more
clock gates on registers that hold.

![Routed layout of hmc8](runs/hmc8_small.png)

The picture is the routed layout of the derivative hmc8 (run 012), drawn by
`flow/image.tcl` at 6 um a pixel.

## Targets and results

Six configurations are **signed off**: revision A (`hmc`), revision B
(`hmc_b`, two metal-only ECOs on revision A's layout), the derivative hmc8
(eight units, a shot every four cycles, its own outline), its speed grade
hmc8f (hmc8 at 7.407 ns), its compact outline hmc8c (hmc8 at 120 MHz in
a die of 1,886,615 um2, 90.0% of hmc8's) and its low-power grade hmc8lp
(hmc8 at 27.70 mW on the workload against 37.15 mW, goal at most 33.4 mW;
`SIGNOFF PASS hmc8lp: 29 passed` with `--record`, run 020). **Release 1.4** is commit
c80bf8d. From a clean clone of it with an empty build folder, one
`make signoff SIGNOFF_FLAGS=--release NUM_CORES=14` built all six
configurations in 169 minutes, and each sign-off, run as a release run,
ended with `SIGNOFF PASS hmc: 30 passed`, `SIGNOFF PASS hmc_b: 31 passed`,
`SIGNOFF PASS hmc8: 30 passed`, `SIGNOFF PASS hmc8f: 30 passed`,
`SIGNOFF PASS hmc8c: 30 passed` and `SIGNOFF PASS hmc8lp: 30 passed`, with
the recorded figures (run 021). hmc, hmc_b, hmc8, hmc8f and hmc8c keep the
layouts of release 1.3: `make check-release-layouts` found their DEF and
GDS equal to those of that release, dates aside, and now holds all six
layouts of release 1.4 (`runs/release_1.4_layouts.txt`). hmc8lp's layout
is that of run 020.

The releases are listed in the following table. A clone carries no tags,
so each release is named by its commit. Runs 008 and 013 name the same
commits by the tags `v1.0` and `v1.1`.

| Release | Commit | Configurations | Run record |
|---|---|---|---|
| 1.0 | cf04d9f | hmc, hmc_b | `runs/008_release.rst` |
| 1.1 | 6b8ca8f | hmc, hmc_b, hmc8 | `runs/013_release.rst` |
| 1.2 | 17ddb28 | hmc, hmc_b, hmc8, hmc8f | `runs/015_release.rst` |
| 1.3 | 1ef94f0 | hmc, hmc_b, hmc8, hmc8f, hmc8c | `runs/018_release.rst` |
| 1.4 | c80bf8d | hmc, hmc_b, hmc8, hmc8f, hmc8c, hmc8lp | `runs/021_release.rst` |

The targets of the specification and the measured results are listed
below. Each figure names its run (records in `runs/`). Run 015 was made at
commit 17ddb28, run 014 at 85c9458, run 012 at 6fa6c6d and run 017c/d at
e346785. hmc8f's layout is the same in runs 014 and 015, and hmc8c's in
runs 017c and 018. Run 018, release 1.3 at commit 1ef94f0, gave the same
figures for all five configurations. Run 020 (hmc8lp) was made at
commit 1528a69 and signed off at 4fd1e8c. Run 021, release 1.4 at commit
c80bf8d, gave the same figures for all six configurations. CI (`.ci/run`) from a clean
clone of affc5cc, alone at its default 8 threads, passed 24 of 24 steps in
974 s, hmc8lp's bench 892 s and its flow through placement with the
placed-netlist proof 117 s among them.

| Target | Specification | hmc (A) | hmc_b (B) | hmc8 | hmc8f | hmc8c | hmc8lp | Run |
|---|---|---|---|---|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.333 ns (hmc8f 7.407 ns), setup slack >= 0 | +0.783 ns | +0.436 ns | +0.812 ns | +0.161 ns at 7.407 ns | +0.683 ns | +0.836 ns | 015, 017d, 020 |
| Hold, fast corner, both modes | >= 0 | +0.062 ns | +0.063 ns | +0.057 ns | +0.050 ns (shift; func +0.057 ns) | +0.069 ns | +0.062 ns | 015, 017d, 020 |
| Shift and capture at 40 ns, scan_en free | met at both corners | setup +5.349 ns, hold +0.066 ns | same | setup +5.668 ns, hold +0.057 ns | setup +4.413 ns, hold +0.050 ns | setup +5.638 ns, hold +0.069 ns | setup +5.745 ns, hold +0.062 ns | 015, 017d, 020 |
| Port budgets | shot 3.8 ns, corr 4.2 ns, sens 16 ns | met | met | met | met | met | met | 015, 017d, 020 |
| Latency, shot spacing, units | 28 cycles; 6 cycles at six units, 4 at eight | 28, 6, 6 | 28, 6, 6 | 28, 4, 8 | 28, 4, 8 (29.63 ns a shot) | 28, 4, 8 | 28, 4, 8 | 015, 017d, 020 |
| Cells at synthesis | about 32,000 (hmc8: estimate 38,000) | 34,152 | 34,129 | 37,764 with buffers (36,136 logic) | 38,095 with buffers | 37,764 with buffers | 33,158 with buffers (32,081 logic) | 015, 017d, 020 |
| Cell area, final |  | 609,810 um2 | 609,810 um2 | 667,795 um2 | 668,824 um2 | 667,737 um2 | 635,272 um2 | 015, 017d, 020 |
| Outline | hmc fixed; hmc8 goal 2,095,500 to 2,097,600 um2; hmc8c at most 1,886,800 um2 | 1,774.08 x 1,118.88 um | same | 1,824.48 x 1,149.12 um, 2,096,546 um2 | hmc8's | 1,739.04 x 1,084.86 um, 1,886,615 um2 (90.0% of hmc8's) | hmc8's | 015, 017d, 020 |
| Starting utilization (cells after scan over core less macros and halos) | 53% for hmc and hmc8; hmc8c from its die | 53.5% | same | 53.3% | hmc8's | 58.9% (67.3% beyond the flow's soft keep-outs; hmc8 57.4%) | hmc8's floorplan | 017c, 020 |
| Routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5 | same | same | same | same | same | 015, 017d, 020 |
| Static IR drop | 3% per rail | 0.21% at 31.3 mW | 0.21% at 31.3 mW | 0.22% at 37.1 mW | 0.25% at 41.3 mW | 0.24% at 38.3 mW | 0.17% at 27.7 mW | 015, 017d, 020 |
| Spare cells | 3% of the final cell area, within 100 um on the rows | 3.08%, 93.7 um | 30 cells used | 3.08%, 95.2 um | 3.09%, 95.8 um | 3.07%, 93.8 um | 3.06%, 96.7 um | 005, 012, 014, 017d, 020 |
| Metal-only ECOs | at most 30 gates each, base layers unchanged | n/a | 29 and 4 cells, XOR empty on 51 base layers | n/a | n/a | n/a | n/a | 006 |
| DRC, LVS, antennas | clean (density is the chip's check) | 0 markers, LVS clean | same | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 015 (590 rules); 011, 012, 014, 017d, 020 (862 rules) |
| Stricter antenna deck | no marker | 0 markers in 31 rules | 0 markers | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 005, 006, 012, 014, 017d, 020 |
| Power on the workload (func, typical corner, whole run) | hmc8lp at most 33.4 mW | 31.3 mW | 31.3 mW | 37.15 mW (clock 6.83, registers 15.72, logic 4.13, macros 10.47) | 41.3 mW | 38.33 mW | 27.70 mW (clock 4.98, registers 8.62, logic 3.62, macros 10.47) | 015, 017d, 018, 020 |
| Views against sign-off, slow setup | on the safe side | +0.770 against +0.783 ns | +0.412 against +0.436 ns | +0.798 against +0.812 ns | +0.090 against +0.161 ns | +0.649 against +0.683 ns | +0.800 against +0.836 ns | `doc/integration.rst` 7.5 |

Closed for all five: the sign-offs and the project's own checks on each
final layout (routed-netlist equivalence, scan shift of all eight chains,
reset from X, clock skew, insertion and macro lead, spares, views), and the
stage reports, ECO stage, clock check and views' SPEF timed as sign-off
extracts (run 009, run 012). Closed for hmc8: the hold class of the SRAM
write data (run 012: 0.15 ns of hold uncertainty at the SRAM clock pins in
the flow's own repair; the shot inputs now hold the margin, +0.057 ns as
in revision A), the slow fill of the sensor FIFOs (an added bench run with
clk at 5 ns, `tb/README.rst` section 8), and the crossing search, which the
sign-off runs in both modes (1,480 crossings in shift mode, all listed).
Closed for hmc8f: the budgets at 7.407 ns with a macro clock lead of
0.75 ns and synthesis at the new period (specification section 15), with
no RTL change (run 014), and release 1.2 (run 015). The reset assertion
delay to the handshake outputs, which the sign-off does not time, is
reported for every configuration by `make signoff`. At the slow corner
shot_ready falls up to 6.67 ns after rst_n on revision A (run 015) and
6.68 ns on revision B (`make revb-reset-arrival` on its release 1.2
layout), as `doc/integration.rst` section 3 lists by port.

Closed for hmc8c: release 1.3 (run 018), the compact outline of specification section 16 in a die
of 1,886,615 um2 (90.0% of hmc8's), sized by its die with 40 um halos on
the SRAM pin edges and 10 um on the others, its review (design review
section 7), and SIGNOFF PASS hmc8c with --record (run 017d) with the
project's own checks passing on its final layout. The first floorplan
closed at placement and global route, and the outline is fixed. Stated
for hmc8c: the flow's macro step keeps cells 40 um off every macro at
global placement, so the side halos of 10 um serve the legalizer and the
repair and clock buffers, and global placement fills 67.3% of the rows
that it may use (run 017b tried 10 um and left a global-route overflow);
the SRAM clock lead is 0.380 ns at the slow corner, inside the clock
check's 0.30 to 0.70 ns but below the 0.5 ns of section 8.1, because the
macro branch moves in steps of one delay buffer. Stated for every
configuration: the views' timing models read hold up to 33, 21 and 11 ps
optimistic at the slow, typical and fast corners, because the views'
extraction reads 7 to 8 fF more than the sign-off's on stacked shot-input
wires and the model writer takes no margin from the constraints, so the
chip keeps that margin at every port (run 019, `doc/integration.rst` 7.5).

Closed for hmc8lp: the power goal, 27.70 mW on hmc8's workload run
against at most 33.4 mW (hmc8 37.15 mW), by 51 clock gates through
`hmc_clock_gate` on registers that hold (specification section 17, its
review in design review section 9), in hmc8's outline, pins, floorplan and
grid, with the bench unchanged (`make hmc8lp-tb-check`) and 16 of 16 bench
items, SIGNOFF PASS hmc8lp with --record (run 020) and the project's own
checks on its final layout, the routed-netlist proof against hmc8lp's RTL
and a proof of the output register's invariants (`make output-proof`)
among them. The power was judged early with `make power-estimate` on the
placement and the global route and measured with the sign-off's power
check. Stated for hmc8lp: the flow's timer charges flip-flops about 60% of
the sign-off's internal power, so the early estimate is compared group by
group (`tools/README.rst` section 10); no proof of hmc8lp's RTL against
hmc8's came to an end, and the equality at the ports rests on the gates'
enables, the output-register proof and the bench; test_mode holds the
gates open in capture as well as shift; the setup slack of +0.836 ns is
left, since downsizing was not tried. Closed for hmc8lp: release 1.4 (run 021).

Not run, for all five: metal fill and the kit's density rules. Every
configuration is handed off unfilled, and the chip fills every layer over
the block and checks density over the whole die (`doc/integration.rst`
section 10). TopMetal2 belongs to the chip, and with it empty the kit's
density deck fails rule TM2.c on any block, so density can't pass at block
level. The fill and density figures of run 016 stay as a withdrawn record.
The spare reach is measured on the standard-cell rows (specification
section 8.4): an ECO changes only cells, and no cell can
stand inside a macro, so points inside a macro lie up to 159 um from a
cluster. The sign-off's `rtl` check rests on random cycles for the
multiplier points (232 of 14,353 on hmc, 322 of 15,433 on hmc8); the
equivalence checker proves each routed netlist in full. The locked bench
reaches the slow fill of hmc8's FIFOs only with clk at 5 ns, outside the
datasheet's 120 MHz, because its packets come at every II; a packet-gap
plusarg would reach it at the specified clocks. The locked bench's race
run places the sensor transfers against clk by waiting for sens_clk
edges, so with a clk period whose ratio to the 40 ns of sens_clk has a
denominator below five it cannot reach all five fifths of the clk cycle
that it checks. At 8.333 ns (ratio 4.8) and 7.407 ns (ratio 5.4) it
reaches all five, and with clk at 7.5 ns (ratio 5 1/3) it reaches three
and fails on hmc8's sources. A sens_clk phase step of its own for each
trial would remove this (`tb/README.rst` section 9). The flow's timer
reads output paths 40 to 55 ps low at the typical and fast corners (on
the safe side, `tools/README.rst` section 7).

The RTL is frozen. Revision B's change is `eco/revb_rtl.patch`, and hmc8's
is that patch with `hmc8/rtl.patch`. Both are applied to copies under the
build folder (`make revb-sources`, `make hmc8-sources`), and `rtl/` and
`tb/` stay revision A's. `make hmc8-TARGET` runs any target on hmc8.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface description, design review, integration notes |
| `eco/` | Revision B's RTL and testbench changes as patches |
| `hmc8/` | The derivative's RTL and testbench changes as patches |
| `hmc8lp/` | The low-power grade's RTL change over hmc8's sources, as a patch |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, vector generator, schedule generator |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Vectors (`tests/cases/`), macro simulation models (`tests/models/`), scan, X and formal checks |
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
| `make ci` | The CI test command, in eight lanes side by side (`scripts/ci_lanes.py`): hmc's testbench with coverage and mutants, the testbenches of hmc8, hmc8f (at 7.407 ns), revision B and hmc8lp, generated files, model check, flow through placement with its checks and equivalence for hmc, hmc8 and hmc8lp, early sign-off of hmc, hmc8, hmc8f, hmc8c and hmc8lp, floorplan checks, hmc8lp's tb check and output-register proof. From a clean clone of affc5cc at 8 threads it passed 24 of 24 steps in 974 s |
| `make synth`, `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make bench` | The testbench runs under the sign-off command |
| `make hmc8-bench`, `make hmc8-final`, `make hmc8-early` | The derivative's testbench, layout to GDS, and early sign-off |
| `make signoff` | Every stage of revision A to GDS, its whole sign-off and the project's own checks and views; then revision B by the ECO stage, its synthesis, whole sign-off, checks and views; then hmc8, hmc8f, hmc8c and hmc8lp likewise; then `check-release-layouts` |
| `make signoff SIGNOFF_FLAGS=--release` | The same, with each sign-off a release run that allows no open item |
| `make check-release-layouts` | hmc, hmc_b, hmc8, hmc8f, hmc8c and hmc8lp against the DEF and GDS digests of release 1.4 (`runs/release_1.4_layouts.txt`) |
| `make reset-arrival`, `make revb-reset-arrival`, `make hmc8f-macro-pins` | Reset assertion delay to every output at the slow and fast corners, on revision A's or revision B's final layout; setup slack of every SRAM pin class (`FROM=` names another build's layout) |
| `make hmc8f-TARGET`, `make signoff-hmc8f`, `make hmc8f-retime FROM=build/hmc8` | Any target on the speed grade, its sign-off with its checks and views, and another level's layout timed at its constraints |
| `make hmc8c-TARGET`, `make signoff-hmc8c` | Any target on the compact outline (plan `flow/plan_hmc8c.tcl`), and its sign-off with its checks, views, reset arrival and SRAM pin report |
| `make hmc8lp-TARGET`, `make signoff-hmc8lp`, `make hmc8lp-tb-check` | Any target on the low-power grade, its sign-off with its checks, views, reset arrival and SRAM pin report, and the check that its testbench is hmc8's |
| `make power-estimate STAGE=place`, `make power-breakdown POWER_RUN=build/signoff/NAME` | Power of a placed, globally routed or final layout with the workload's activity from the RTL; the sign-off's power by group, unit, macro access, register and clock branch |
| `make output-proof` | Proof of the evaluator's output-register invariants by k-induction (`tests/formal/`) |
| `make path-groups-final`, `make check-commands` | Worst setup and hold by start and end unit of the final layout; the commands the build calls |
| `make eco`, `make revb-checks` | Revision B's layout from revision A's, and its checks (equivalence, XOR, ECO cell count, scan, reset, clocks) |
| `make antenna-strict`, `make revb-antenna-strict` | The kit's stricter antenna deck on each revision's GDS |
| `make views`, `make views-b`, `make hmc8-views` | Hand-off views of each configuration: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC (doc/integration.rst) |
| `make model-check` | Convergence, worst coefficient and datapath bounds of the reference model |

`build/` should be a link to a folder outside the checkout.
