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
hmc8lp runs it in hmc8's outline at 75.9% of hmc8's power, with 51 more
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
(hmc8 at 27.65 mW on the workload against 36.45 mW, goal at most 33.4 mW).
The layouts signed off now are those of **run 025** (commit a1a6d1a), which
carry three repairs in every configuration: after every window event the
refresher takes the fills before any rewrite, so that shot_ready waits as
long for a row with REWRITE set as with it clear (`rtl/hmc_window.sv`, run
025); shot_ready stays low at the end of a clear until row 0 is filled;
and the shift mode times the hold of the sensor crossings with sens_clk a
quarter period ahead of clk, as the tester must run them (`constraints/`,
`doc/integration.rst` section 5; both run 022). hmc, hmc8, hmc8f, hmc8c and
hmc8lp were laid out again from synthesis and revision B made again by the
ECO stage from revision A's new layout, whose grant logic is now a tree of
28 spares (run 025), and one `make signoff SIGNOFF_FLAGS=--record
NUM_CORES=14` ended each whole sign-off with `SIGNOFF PASS hmc: 29 passed`,
`SIGNOFF PASS hmc_b: 30 passed`, `SIGNOFF PASS hmc8: 29 passed`,
`SIGNOFF PASS hmc8f: 29 passed`, `SIGNOFF PASS hmc8c: 29 passed` and
`SIGNOFF PASS hmc8lp: 29 passed`, then the project's own checks, views and
`check-release-layouts`, which now holds these six layouts
(`runs/025_layouts.txt`). The sign-offs of run 025 left out the kit's
extra DRC rules, as a release run does at this size (590 rules, no
marker); the DRC alone with them (862 rules) then found no marker on any
of the six layouts. Release 1.4 (commit c80bf8d,
run 021) is the last release; its layouts predate the three repairs.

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
below. Each figure names its run (records in `runs/`). Run 025 laid out
and signed off all six configurations at commit a1a6d1a, with the layouts
built at commits 3c4a991 (revision A and the hmc8 family) and 3f94fee
(revision B's ECO); the outlines, floorplans, pins and grids are those of
the earlier runs named in the table. CI (`.ci/run`) from a clean clone of
e3030d7 with an empty HOME, at its default 8 threads, passed 26 of 26
steps in 565 s (9 minutes).

| Target | Specification | hmc (A) | hmc_b (B) | hmc8 | hmc8f | hmc8c | hmc8lp | Run |
|---|---|---|---|---|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.333 ns (hmc8f 7.407 ns), setup slack >= 0 | +0.681 ns | +0.583 ns | +0.510 ns | +0.152 ns at 7.407 ns | +0.770 ns | +0.804 ns | 025 |
| Hold, fast corner, both modes | >= 0 | +0.053 ns | +0.053 ns | +0.061 ns | +0.064 ns | +0.069 ns | +0.068 ns | 025 |
| Shift and capture at 40 ns, sens_clk 10 ns ahead of clk, scan_en free, the crossings' hold included | met at both corners | setup +5.440 ns, hold +0.063 ns; crossings' hold +10.53 ns or more | setup +5.440 ns, hold +0.063 ns; crossings +10.53 ns | setup +5.636 ns, hold +0.061 ns; crossings +10.54 ns | setup +4.473 ns, hold +0.064 ns; crossings +10.56 ns | setup +5.415 ns, hold +0.069 ns; crossings +10.55 ns | setup +5.448 ns, hold +0.068 ns; crossings +10.79 ns | 025 |
| Port budgets | shot 3.8 ns, corr 4.2 ns, sens 16 ns | met | met | met | met | met | met | 025 |
| Latency, shot spacing, units | 28 cycles; 6 cycles at six units, 4 at eight | 28, 6, 6 | 28, 6, 6 | 28, 4, 8 | 28, 4, 8 (29.63 ns a shot) | 28, 4, 8 | 28, 4, 8 | 025 |
| Cells at synthesis | about 32,000 (hmc8: estimate 38,000) | 34,203 | 34,229 | 37,908 with buffers (36,157 logic) | 38,194 with buffers | 37,908 with buffers | 33,186 with buffers (32,154 logic) | 025 |
| Cell area, final |  | 613,496 um2 | 613,496 um2 | 664,230 um2 | 672,054 um2 | 669,026 um2 | 636,504 um2 | 025 |
| Outline | hmc fixed; hmc8 goal 2,095,500 to 2,097,600 um2; hmc8c at most 1,886,800 um2 | 1,774.08 x 1,118.88 um | same | 1,824.48 x 1,149.12 um, 2,096,546 um2 | hmc8's | 1,739.04 x 1,084.86 um, 1,886,615 um2 (90.0% of hmc8's) | hmc8's | 005, 012, 017c |
| Starting utilization (cells after scan over core less macros and halos) | 53% for hmc and hmc8; hmc8c from its die | 53.5% | same | 53.3% | 53.7% | 58.9% (hmc8c's soft keep-outs: see below) | 50.6% | 025 |
| Routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5 | same | same | same | same | same | 025 |
| Static IR drop | 3% per rail | 0.22% at 33.1 mW | 0.22% at 33.1 mW | 0.21% at 36.4 mW | 0.25% at 41.8 mW | 0.23% at 37.3 mW | 0.17% at 27.7 mW | 025 |
| Spare cells | 3% of the final cell area, within 100 um on the rows | 3.06%, 93.1 um | 31 spares used | 3.09%, 95.7 um | 3.08%, 96.4 um | 3.07%, 94.7 um | 3.06%, 92.5 um | 025 |
| Metal-only ECOs | at most 30 gates each, base layers unchanged | n/a | 30 and 4 cells changed (28 and 3 spares), XOR empty on 51 base layers | n/a | n/a | n/a | n/a | 025 |
| DRC, LVS, antennas | clean (density is the chip's check) | 0 markers, LVS clean | same | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 025 (590 rules in the sign-off; 862 with the kit's extra rules in a DRC-only run) |
| Stricter antenna deck | no marker | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 0 markers in 31 rules | 025 |
| Power on the workload (func, typical corner, whole run) | hmc8lp at most 33.4 mW | 33.1 mW | 33.1 mW | 36.45 mW (clock 6.16, registers 15.69, logic 4.13, macros 10.47) | 41.8 mW | 37.30 mW | 27.65 mW (clock 4.84, registers 8.64, logic 3.70, macros 10.47) | 025 |
| Views against sign-off, slow setup | on the safe side | +0.681 against +0.681 ns | +0.587 against +0.583 ns, 4 ps above | +0.443 against +0.510 ns | +0.099 against +0.152 ns | +0.770 against +0.770 ns | +0.789 against +0.804 ns | `doc/integration.rst` 7.5 |

Closed for all six (run 025): the sign-offs and the project's own checks
on each final layout (routed-netlist equivalence, scan shift of all eight
chains, reset from X, clock skew, insertion and macro lead, spares, views,
reset arrival, the shift-mode crossings, the refresher property), and the
stage reports, ECO stage, clock check and views' SPEF timed as sign-off
extracts (run 009, run 012). Closed for all six in run 025: after every
window event the refresher takes the fills before any rewrite, so that a
shot waits as long for its row with REWRITE set as with it clear (the
locked bench's window run holds the case); run 024 measured that wait at 147 cycles
with REWRITE set or clear, and derived the bounds of datasheet 5.4 for the
fill of the rows after a window event (644, 759 and 829 cycles in revision
A, revision B and hmc8). Closed for all six in run 022: a shot that
waits through a clear is taken only once row 0 is filled and hits (the
locked bench's clear run; revision A's old RTL failed it), and the shift
mode times the crossings' hold with sens_clk a quarter period ahead of clk,
the relation that the tester must keep (integration notes section 5): the
sens_clk to clk crossings, which missed hold by up to 0.763 ns when both
clocks shared an edge, now hold by 29 ns or more, and no hold cut applies
in shift mode. The route step and revision B's ECO reroute any net that
the DEF gives in pieces to the sign-off's extraction (one net each on hmc,
hmc8 and hmc8lp in run 022, on hmc and hmc8c in run 025). The drawn mutant of rtl/hmc_refresher.sv:135
that survives the locked bench is caught by `make window-props`
(`tb/README.rst` section 5). Closed for hmc8: the hold class of the SRAM
write data (run 012: 0.15 ns of hold uncertainty at the SRAM clock pins in
the flow's own repair), the slow fill of the sensor FIFOs (an added bench
run with clk at 5 ns, `tb/README.rst` section 8), and the crossing search,
which the sign-off runs in both modes. Closed for hmc8f: the budgets at
7.407 ns with a macro clock lead of 0.75 ns and synthesis at the new
period (specification section 15). The reset assertion delay to the
handshake outputs, which the sign-off does not time, is reported for
every configuration by `make signoff` (`doc/integration.rst` section 3).

Closed for hmc8c: the compact outline of specification section 16 in a die
of 1,886,615 um2 (90.0% of hmc8's), sized by its die with 40 um halos on
the SRAM pin edges and 10 um on the others, its review (design review
section 7), and its sign-off with the project's own checks (runs 017d,
022 and 025). The first floorplan
closed at placement and global route, and the outline is fixed. Stated
for hmc8c: the flow's macro step keeps cells 40 um off every macro at
global placement, so the side halos of 10 um serve the legalizer and the
repair and clock buffers, and global placement fills 67.3% of the rows
that it may use (run 025; run 017b tried 10 um and left a global-route
overflow);
the SRAM clock lead is 0.380 ns at the slow corner, inside the clock
check's 0.30 to 0.70 ns but below the 0.5 ns of section 8.1, because the
macro branch moves in steps of one delay buffer. Stated for every
configuration: the views' timing models read hold up to 33, 21 and 11 ps
optimistic at the slow, typical and fast corners, because the views'
extraction reads 7 to 8 fF more than the sign-off's on stacked shot-input
wires and the model writer takes no margin from the constraints, so the
chip keeps that margin at every port (run 019, `doc/integration.rst` 7.5).
In run 025 the views read revision B's slow setup 4 ps above the
sign-off's, on the long wires of its ECO's grant path, and their own check
reads hold up to 7 ps above the sign-off's on hmc and hmc_b and 15 ps above
it on hmc8 at the slow corner (`doc/integration.rst` 7.5).

Closed for hmc8lp: the power goal, 27.65 mW on hmc8's workload run
against at most 33.4 mW (hmc8 36.45 mW, run 025), by 51 clock gates
through `hmc_clock_gate` on registers that hold (specification section 17,
its review in design review section 9), in hmc8's outline, pins,
floorplan and grid, with the bench unchanged (`make hmc8lp-tb-check`), its
sign-off and the project's own checks (runs 020, 022 and 025), the
routed-netlist proof against hmc8lp's RTL and a proof of the output
register's invariants (`make output-proof`) among them. Stated for
hmc8lp: the flow's timer charges flip-flops about 60% of the sign-off's
internal power, so the early estimate is compared group by group
(`tools/README.rst` section 10); no proof of hmc8lp's RTL against hmc8's
came to an end, and the equality at the ports rests on the gates'
enables, the output-register proof and the bench; test_mode holds the
gates open in capture as well as shift; the setup slack of +0.804 ns is
left, since downsizing was not tried.

Not run, for all six: metal fill and the kit's density rules. The kit's
extra DRC rules are left out of every sign-off (`[decks] extra_rules =
false` in `signoff/hmc_impl.toml`, as a release run leaves them out at
this size) and were run on run 025's layouts by the DRC group alone
(run 025). Every
configuration is handed off unfilled, and the chip fills every layer over
the block and checks density over the whole die (`doc/integration.rst`
section 10). TopMetal2 belongs to the chip, and with it empty the kit's
density deck fails rule TM2.c on any block, so density can't pass at block
level. The fill and density figures of run 016 stay as a withdrawn record.
The spare reach is measured on the standard-cell rows (specification
section 8.4): an ECO changes only cells, and no cell can
stand inside a macro, so points inside a macro lie up to 159 um from a
cluster. The sign-off's `rtl` check rests on random cycles for the
multiplier points (232 of 14,353 on hmc in run 025); the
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
the safe side, `tools/README.rst` section 7). The fill bounds of datasheet
section 5.4 rest on an argument from the RTL's structure, that each cycle
lost at a refused start or a taken height bank delays the fill by at most
one cycle, and not on a proof (run 024).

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
| `make ci` | The CI test command, in eight lanes side by side (`scripts/ci_lanes.py`): hmc's testbench with coverage and mutants, the testbenches of hmc8, hmc8f (at 7.407 ns), revision B and hmc8lp, generated files, model check, flow through placement with its checks and equivalence for hmc, hmc8 and hmc8lp, early sign-off of hmc, hmc8, hmc8f, hmc8c and hmc8lp, floorplan checks, the refresher property on hmc and hmc8, hmc8lp's tb check and output-register proof. From a clean clone of e3030d7 at 8 threads it passed 26 of 26 steps in 565 s |
| `make synth`, `make place` | Synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make bench` | The testbench runs under the sign-off command |
| `make hmc8-bench`, `make hmc8-final`, `make hmc8-early` | The derivative's testbench, layout to GDS, and early sign-off |
| `make signoff` | Every stage of revision A to GDS, its whole sign-off and the project's own checks and views; then revision B by the ECO stage, its synthesis, whole sign-off, checks and views; then hmc8, hmc8f, hmc8c and hmc8lp likewise; then `check-release-layouts` |
| `make signoff SIGNOFF_FLAGS=--release` | The same, with each sign-off a release run that allows no open item |
| `make check-release-layouts` | hmc, hmc_b, hmc8, hmc8f, hmc8c and hmc8lp against the DEF and GDS digests of the layouts that run 025 signed off (`runs/025_layouts.txt`) |
| `make reset-arrival`, `make revb-reset-arrival`, `make hmc8f-macro-pins` | Reset assertion delay to every output at the slow and fast corners, on revision A's or revision B's final layout; setup slack of every SRAM pin class (`FROM=` names another build's layout) |
| `make hmc8f-TARGET`, `make signoff-hmc8f`, `make hmc8f-retime FROM=build/hmc8` | Any target on the speed grade, its sign-off with its checks and views, and another level's layout timed at its constraints |
| `make hmc8c-TARGET`, `make signoff-hmc8c` | Any target on the compact outline (plan `flow/plan_hmc8c.tcl`), and its sign-off with its checks, views, reset arrival and SRAM pin report |
| `make hmc8lp-TARGET`, `make signoff-hmc8lp`, `make hmc8lp-tb-check` | Any target on the low-power grade, its sign-off with its checks, views, reset arrival and SRAM pin report, and the check that its testbench is hmc8's |
| `make power-estimate STAGE=place`, `make power-breakdown POWER_RUN=build/signoff/NAME` | Power of a placed, globally routed or final layout with the workload's activity from the RTL; the sign-off's power by group, unit, macro access, register and clock branch |
| `make output-proof` | Proof of the evaluator's output-register invariants by k-induction (`tests/formal/`) |
| `make crossing-hold`, `make crossing-hold BEFORE=COMMIT` | Shift-mode hold and setup of each crossing group at both corners on the final layout; with BEFORE, under that commit's constraints less the crossings' hold cuts |
| `make window-props` | The refresher's property (no fill patch on a filled row) under the fill bench's traffic, on the level's RTL |
| `make fill-times`, `make revb-fill-times`, `make hmc8-fill-times`, `make hmc8lp-fill-times` | Longest row fills of the patch window without traffic, after a base move, and under packets and shots at every II or timed to the fill starts, with REWRITE clear and set (a measurement, run 024, from which the fill bounds of datasheet 5.4 are derived) |
| `make path-groups-final`, `make check-commands` | Worst setup and hold by start and end unit of the final layout; the commands the build calls |
| `make eco`, `make revb-checks` | Revision B's layout from revision A's, and its checks (equivalence, XOR, ECO cell count, scan, reset, clocks) |
| `make antenna-strict`, `make revb-antenna-strict` | The kit's stricter antenna deck on each revision's GDS |
| `make views`, `make views-b`, `make hmc8-views` | Hand-off views of each configuration: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC (doc/integration.rst) |
| `make model-check` | Convergence, worst coefficient and datapath bounds of the reference model |

`build/` should be a link to a folder outside the checkout.
