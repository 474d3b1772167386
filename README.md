# rigadoon-ipm

`ipm` is the inverse-perspective bird's-eye-view generator of a low-cost ADAS
camera ASIC. It stores forward-camera luma with three coarser levels in eight
512x64 SRAMs, maps every cell of a top-down grid into the camera image through
a homography programmed over AXI4-Lite, and resamples the image there with a
trilinear filter. It is one flat hard macro on IHP SG13G2 at 115 MHz, with an
L-shaped outline that leaves the northeast corner to the signal processor's
line buffers.

**Status: release 1.6 signed off.** On `dev-1.6d`, the layout of
bc80443, `signoff run signoff/ipm.toml --release` gave SIGNOFF PASS (31
passed), the whole run with `--record` gave SIGNOFF PASS (30 passed,
`record` not applicable while recording), and every own script of `make
signoff` passed, `make antenna-strict` among them. Release 1.6 lays
release 1.5's RTL out again with a diode or driver kept beside every SRAM
pin, so that no gate inside an SRAM, and none that an SRAM output drives, is
left unprotected from antenna charge while the lower metals are etched;
release 1.5's layout had four such gates over the kit's ratio, which neither
`signoff` nor the kit's antenna deck reported. It is a drop-in for releases
1.0 to 1.5: the RTL is release 1.5's, and the LEF and the spare list are
byte for byte release 1.3's, with the same outline, pins, pin order and port
budgets. `runs/release-1.6.rst` records the fault, the check and the layout
runs.

![Routed and filled layout of release 1.6: SRAM strips in blue, cells and fill in green, pins in red](runs/ipm_final.png)

## Targets and measured results

Every figure below is of release 1.6's layout, `dev-1.6d` at bc80443: the
whole sign-off run `signoff run signoff/ipm.toml --record` (whose figures
are `runs/signoff.csv`), the `--release` run and the own scripts of `make
signoff`, all on the same build. Where release 1.5 (`dev-1.5f`) differs, the
row gives its figure in brackets. The figures of releases 1.0 to 1.4 are in
the sections and run records below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 115 MHz (8.6956 ns) | setup +0.039 ns (TNS 0) in `func` and +2.570 ns in `shift` at the slow corner (+0.048 ns); hold +0.036 ns at worst, at the fast corner (+0.037 ns, at the typical corner); every mode and corner met | `signoff` |
| Slew | at most 0.87 ns (both modes' constraints) and the library's limits | no pin over at any corner | `signoff` |
| `clk` to `axil_clk` window | `axil_clk` from 0.3 ns before to 0.3 ns after `clk` at every corner | met in both modes at every corner; at the fast corner 0.178 ns to spare early and 0.098 ns late (0.170 and 0.113 ns) | `signoff`, `make clock-budget` |
| Port registers | within 0.5 ns of the mean clock arrival | 0.380 ns at worst (0.337 ns) | `signoff` |
| Clock-pin slew, typical corner | at most 150 ps | 100.1 ps (121.4 ps) | `signoff` |
| Sustained 96x160 frame (`bench_frame_cycles`) | at most 33,000 cycles | 30,157 cycles over -3, 0 and +3 degrees | `signoff` bench, `test=workload` |
| 384x640 grid | at most 520,000 cycles | 260,023 cycles | `make grid-cycles` |
| Idle standard-cell power | at most 15% of full load (release target 7%, which `make power-ratio` holds) | 5.87% (1.32 of 22.55 mW, typical corner, extracted parasitics) (5.90%) | `make power-ratio` |
| 25% bursts | at most 40% of full load (release target 35%, which `make power-ratio` holds) | 33.09% (7.46 mW) (33.12%) | `make power-ratio` |
| Spare cells with their clock subtree | at most 0.05 mW at every load (release target) | 0.007 mW at the typical corner in every run, 0.0085 mW at the fast corner | `make power-report` |
| Flops behind clock gates | at least 90% | 99.5% (5,919 of 5,947; the 116 spare flops, all behind the spare gate, left out) | `make gated-flops` |
| Multiplier and filter operands in empty stages | hold still | no change in the workload, idle, burst and directed runs | `make operand-check` |
| Power on the workload | at most 34.0 mW at the typical corner (release target) | 33.02 mW in sign-off (32.95 mW); 33.45 mW in the power report (22.55 mW cells, 10.89 mW SRAMs), which fails above 34.0 mW | `signoff`, `make power-report` |
| Static IR drop | at most 3% per rail | 0.221% on VDD and on VSS, fed at the strap ends (0.223%) | `signoff` |
| DRC and LVS | clean | 0 violations of 862 KLayout rules (the whole run; 590 rules in `--release`); LVS clean on 191,675 instances (191,218) | `signoff` |
| Antenna ratios in the GDS, layer by layer, SRAM metal and gates included | the kit's ratios for unprotected gates (200 on metal) | 0 items over (release 1.5: 18 items, four gates inside one SRAM at 226.3 and 202.2, `rebuild-1.5f`); `signoff`'s antenna check, on `check_antennas`, passes | `make antenna-strict` |
| Starting utilization | 52% | 52.30% of the L core at release 1.0's outline, with 15,157 um2 of spares, the spare clock gate, its enable flop and their tie cells (0.42%) | `make utilization` |
| Final utilization | reported | 58.25% of the L core (58.07%) | `make final-floorplan` |
| Planned size | about 31,000 cells | 61,938 placed cells with buffers, clock tree, repair, antenna diodes and spares (60,692); 41,535 logic cells after synthesis | `signoff` |
| Spare cells | about 1% of the logic cells, within about 150 um of each | 580 spares in 58 clusters (1.4% of the 41,535 logic cells), placed as in release 1.3, none in use, and the spare clock gate with its enable flop | `make views` (`views/ipm_spares.csv`) |
| Scan chains | eight, seven on `clk` | 8 chains, longest 789 flops, every one shifts | `make scan-flush` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 98.9% of branches | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), control 90% (18 of 20); the three survivors break rules that `make formal-rules` proves | `signoff`, `make formal-rules` |
| Outline | bounding box at most 4,655,000 um2 | 4,654,535 um2 (2642.4 by 1761.48 um), LEF byte for byte release 1.3's and its outline and pins those of release 1.0 | `signoff`, `make views-check` |
| Hand-off views | rebuilt views equal the committed ones | 16 of 16 in `views/` equal; 144 of 144 model port checks within 20 ps of the block's (17 ps at worst) | `signoff`, `make views-check` |

The run names are those of `runs/README.rst`.

## Using the repository

You need the tools of the IHP SG13G2 open flow as installed on the build
machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and judges what the flow builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants through `signoff`, the vectors check, the model's self-tests, the reset release order, the four-state check, the formal rules, the 384x640 cycle count, the operand check, the antenna check's three cases, the flow through placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the band ring and the gather (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | the whole flow to GDS, the hand-off views, the whole sign-off run and the own scripts |
| `make reset-order` | releases each reset's clear and step synchronizers one edge apart, in both orders and both domains, and checks the frame set, the next frame and `s_axil_rdata` (Icarus) |
| `make views` | the hand-off views of the final layout: LEF with the L outline, Liberty and SPEF of each corner (one corner a session), netlist, and the SDC of each mode |
| `make final-image` | the picture of the final layout that `runs/ipm_final.png` copies |
| `make views-check` | reads the committed LEF, compares its outline and pins with release 1.0's, and times each committed model against the block's own port timing |
| `make power-ratio` | idle and 25% burst power against full load on the final netlist; fails above 7% and 35% |
| `make power-report` | power by run, corner, class and unit from the testbench's activity; fails above 34.0 mW on the workload at the typical corner and above 0.05 mW on the spares row |
| `make antenna-strict` | antenna ratios of the final GDS, SRAM metal and gates included, with a driver or diode protecting a gate only from the layer that joins it: a run-time copy of the kit's antenna deck so changed, in the build folder; fails on any item (over half an hour) |
| `make antenna-cases` | the antenna check on three small generated layouts: a gate under a 50 um2 Metal1 plate without a diode and with a diode that only Metal2 joins must fail, with the diode on Metal1 pass |
| `make clock-budget` | clock insertion at each corner and the window left between `clk` and `axil_clk`; fails below 0.3 ns either way |
| `make eco-low ECO_CHANGE=file.tcl` | rewires spare cells in the final database in metal alone, routes new and rerouted nets on Metal2 and Metal3 with every other net held, taps nets that only gain pins on their own low segments, into a build folder of its own |
| `make mask-diff ECO_BUILD=folder` | compares the change's GDS with the base's layer by layer, and fails when Via3 or a layer above differs |
| `make eco-metal ECO_CHANGE=file.tcl` | rewires spare cells in the final database in metal alone and reroutes only the touched nets on any layer, into a build folder of its own |
| `make eco-metal-timing ECO_BUILD=folder` | times a metal-only change in both modes at the slow, typical and fast corners, and fails on any negative slack |
| `make rc-calibrate` | compares the flow's placement and global-route parasitics estimates with the routed extraction on the 50 worst setup endpoints, and derives the wire and layer RC that `flow/scripts/rc.tcl` sets; `RC_CHECK=hold` compares the 50 worst hold endpoints at the fast corner instead |
| `make route-loss` | times the 50 worst setup endpoints at global route and after detailed routing, and splits each loss by net into layer assignment, detour, coupling, pin access and the estimate's own error |
| `make gate-table` | the enable timing of every clock gate: setup at the slow corner and hold at the fast one, with the gate's clock, the launching register and its clock, logic and wire delay and distance |
| `make views-reference` | extracts release 1.0's outline and pins from its LEF (git history needed), which `make views-check` holds the LEF to |
| `make formal-rules` | proves the plan's rules on the setup program, the bank select and the pixel input's clock enable |

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports and
registers), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded
in `runs/`.

## Release 1.6

Release 1.6 lays release 1.5's RTL out again so that no gate inside an SRAM,
and no gate that an SRAM output drives, is left unprotected from antenna
charge while the lower metals are etched. Release 1.5's layout passed
`signoff`'s antenna check, which runs `check_antennas` on the SRAMs'
abstracts, and the kit's antenna deck, which counts a net as protected once
any layer joins a diffusion to it. Read layer by layer, with the SRAMs'
metal and gates, four gates inside one SRAM were over the kit's ratio of 200:
two at 226.3 from Metal4 and two at 202.2 from Metal3 (`rebuild-1.5f`).

| Change | What it does |
|---|---|
| `flow/scripts/macro_diodes.tcl`, before global routing | every SRAM input, and every gate that an SRAM output drives, keeps a diffusion on its net within 30 um: its tie cell or driver where one stands there, else an `sg13g2_antennanp` in the nearest free site; the diodes and those drivers are held through each later legalization, a pin that a repair's buffer takes from its protection gets a diode of its own, and the route, ECO and finishing stages stop on a bare pin or a cell off its row's orientation |
| the ECO frees the locked cells under a diode that found no free site in reach | legalization moves them aside rather than stopping on the overlap |
| the ECO splits a clock net whose register pins stay over 0.2 ns at the slow corner behind an `sg13g2_buf_8` | a second `sg13g2_buf_8` at the flops' centre drives their clock pins; in release 1.6 it serves five flops 250 um from their leaf buffer, and no register clock pin is over 100.1 ps at the typical corner |
| `make antenna-strict` | checks the final GDS with a run-time copy of the kit's deck in which a diffusion protects a gate only from the layer that joins it; fails on any item; in `make signoff` |
| `make antenna-cases` | holds that check to three generated layouts; in `make ci` |

The check itself is the project's: `signoff` does not read antennas from
the GDS, so `make antenna-strict` stands beside its antenna check, which
still passes. `runs/release-1.6.rst` records the runs.

Still open at this release:

* Setup is +0.039 ns, against release 1.5's +0.048 ns, on the same path into
  `u_projection.u_scale.row_scale[62]`, which launches later in the clock
  tree than it captures. Neither cause named for release 1.5 was worked on.
* A 96x160 grid with every cell in the shared banks is bounded at 35,040
  cycles a frame, above 33,000 (design review case 46), as in release 1.5.
* No fresh clone of the final commit was built from synthesis on.
  `dev-1.6d` took its synthesis, placement and tree from `rebuild-1.5f` (a
  fresh build of 8a33fa7; the tree, rebuilt at 064995f, was byte for byte
  the same), its routing from `dev-1.6b` at 303025e and its ECO from
  bc80443. `rebuild-1.6d` routed that tree again with 768ee15's scripts,
  whose flow changes after bc80443 are comments alone, and its routed,
  ECO and final databases, DEF and netlist equal `dev-1.6d`'s byte for
  byte.
* `make antenna-strict` reads the final GDS only, in about 16 minutes, so
  it runs in `make signoff` and not in `make ci`; `make ci` runs its three
  cases. The 30 um reach is the flow's own choice, and the GDS check is what
  judges it.
* Mutants 23, 96 and 106, the lumped clock-pin capacitance of the timing
  models, the `--release` DRC without the kit's extra rules and the checks
  listed for release 1.5 stand as they were.

## Release 1.5

Release 1.5 mends three defects of release 1.4 in the RTL and lays the
block out again, with the same outline, pins, pin order and port budgets.
`STATUS.WITHDRAWN` is part of the RTL now, with its clock gate opened by
`scan_en` like every other gate, so its flop joins a scan chain.

| Defect of release 1.4 | Mend | Test |
|---|---|---|
| Sources of 996 to 1023 rows: each cell that reads a row from about 994 on takes the border value and sets `WINDOW` | the band ring's window limit (`lo + 30`) is formed in 11 bits, so it no longer wraps | `directed` cases `rows_996` and `rows_1001` |
| After `rst_n` released through the clear synchronizer one edge before the step synchronizer, a frame ran with the shadow set that was never committed; `s_axil_rdata` kept the last read after `axil_rst_n` the same way | the frame set and `s_axil_rdata` load zeros while their step reset is asserted | `make reset-order`, both orders, both domains |
| `s_axil_rvalid` and `s_axil_bvalid` stayed high after `axil_rst_n` fell until the step reset asserted | both are gated with the clear reset too | `resets`, with both responses waiting at the fall |

Each test fails on release 1.4's RTL and passes on release 1.5's
(`runs/release-1.5.rst`). The flow changes in four places, each found by a
layout run:

| Change | Why |
|---|---|
| `DIE_HALF_ROWS` holds release 1.0's outline, and the utilization follows the netlist (52.30%) | the mended netlist alone grew the die by two rows (`dev-1.5c`) |
| Detailed routing starts from a global route up to 0.5 ns short | one net with three pins within 7 um climbed to Metal5 and back in the global route, which read 0.45 ns that the extraction did not show (`dev-1.5b`) |
| The ECO delays the capture clock of an endpoint that sizing leaves short, with an `sg13g2_buf_1`, where the flop's hold and output paths allow it | `u_projection.u_scale.row_scale[62]` launches 0.5 ns later in the tree than it captures and stayed at -0.009 ns (`dev-1.5d`) |
| The ECO raises a buffer that drives a register clock pin over 0.2 ns at the slow corner to `sg13g2_buf_8` | a leaf buffer 250 um from its five flops gave them 191.69 ps at the typical corner, over 150 ps (`dev-1.5e`) |

Still open at this release:

* Setup is +0.048 ns, against release 1.4's +0.124 ns. The paths into
  `u_projection.u_scale.row_scale` and its numerators launch later in the
  clock tree than they capture (0.5 ns on `row_scale[62]`), and the scale
  unit's unchanged RTL synthesises 0.35 ns slower on its worst path than in
  release 1.3, because ABC maps the flat netlist as a whole. The ECO's
  capture-clock step lifts only endpoints below 0 ns, and neither cause was
  worked on beyond it.
* A 96x160 grid with every cell in the shared banks is bounded at 35,040
  cycles a frame, above 33,000 (`doc/plan.rst`, Throughput; design review
  case 46). The testbench's frames take 30,157.
* No fresh clone of the final commit was built. `rebuild-1.5e`, a fresh
  clone, reproduced `dev-1.5e` byte for byte, and `dev-1.5f` continues
  that build from its routed database.
* Two new checks were not seen failing on their own, and `make reset-order`
  counts beats and runs on the RTL alone (`runs/release-1.5.rst`).
* Mutants 23, 96 and 106, the lumped clock-pin capacitance of the timing
  models and the `--release` DRC without the kit's extra rules stand as in
  release 1.3.

## Release 1.2

Release 1.2 is commit a1c90da, signed off by the release build `rel-1.2`
(`runs/release-1.2.rst`). It replaces releases 1.0
and 1.1 in the chip without other changes: the RTL, the testbench, the
outline, the pins, the port budgets and the clock window are the same, and
`make views-check` holds the LEF to release 1.0's.

| Change | Why |
|---|---|
| The spare flops take `clk` through `spare_clock_gate` (`sg13g2_slgcp_1`), whose enable comes from a flop on the free clock with its `D` tied low; a metal-only change moves that tie to turn the spare clock on | The free-running spare subtree drew 2.2 mW at every load on release 1.1, which took idle power to 13.8% and bursts to 38.9% of full load. A tie on the enable itself would leave the spare flops unclocked to the timer |
| Both modes state `set_max_transition 0.87`, a tenth of the `clk` period, and every repair holds the scan control nets to it too | No constraint limited slew below the library's 2.507 ns, and a `sg13g2_a221oi_1` drove a clock-gate enable at 1.43 ns |
| The flow's wire and layer RC are calibrated on the routed extraction (`make rc-calibrate`) | The placement estimate was 0.375 ns optimistic over the 50 worst endpoints, and global routing saw half of Metal5's capacitance |
| A late port register's clock gate moves up its unit's branch when the register cannot come earlier behind it | Port registers behind the projection's inner gates stayed up to 0.537 ns after the mean |
| The ECO repairs setup by sizing alone | Pin swaps and buffering on the routed layout stopped the incremental global route (GRT-0703, RSZ-0074) |
| `make eco-metal-timing` times a metal-only change in both modes at every corner | The trial change on the release layout is timed there |

| Figure | Release 1.0 (`rel-1.0`) | Release 1.1 (`rel-1.1`) | Release 1.2 (`rel-1.2`) |
|---|---|---|---|
| Setup, `func`, slow corner | +0.122 ns | +0.064 ns | +0.002 ns |
| Hold, worst corner | +0.022 ns (fast) | +0.051 ns (fast) | +0.044 ns (typical) |
| `axil_clk` may arrive, fast corner | 0.352 ns before to 0.052 ns after `clk` | 0.564 ns before to 0.413 ns after | 0.403 ns before to 0.445 ns after |
| Port skew, `clk` / `axil_clk` | 0.383 / 0.290 ns | 0.400 / 0.287 ns | 0.426 / 0.290 ns |
| Clock-pin slew, typical | 104.4 ps | 94.3 ps | 105.4 ps |
| Power on the workload (sign-off) | 33.06 mW | 35.39 mW | 33.36 mW |
| Idle and 25% bursts, share of full load | 5.6% and 33.0% | 13.8% and 38.9% | 5.6% and 33.1% |
| Standard-cell area | 879,812 um2 | 897,796 um2 | 915,512 um2 |
| Placed cells | 58,570 | 59,601 | 60,973 |
| Static IR drop, VDD / VSS | 0.219 / 0.217% | 0.245 / 0.237% | 0.264 / 0.246% |
| LVS instances | 189,488 | 189,600 | 190,678 |

It hands off the items listed under release 1.0, plus `views/ipm_spares.csv`
and `views/reference/ipm_abstract.txt`.

Still open at this release:

* Setup in `func` at the slow corner is +0.002 ns, against the +0.10 ns
  asked of this release and the +0.064 ns of release 1.1. The best figure of
  the attempts was +0.075 ns on `dev-1.2b`, whose port skew failed. Every
  attempt left the unit clock gates' enables at the limit: their registers
  launch about 2 ns after the gates' own clock. `runs/release-1.2.rst` (Setup
  margin) records each attempt and two fixes for the next release (the ECO
  held to its margin gave +0.065 ns on the release layout), and
  `signoff/pending` listed the item. Release 1.3 closes it at +0.124 ns.
* Mutants 23, 96 and 106 still survive the sign-off bench, and only
  `make formal-rules` catches them.
* The timing models give the clock pins one lumped capacitance, and their
  input check values come from the block's own slacks.
* The `--release` DRC leaves out the kit's extra rules and density; the
  whole run ran the extra rules.

## Release 1.3

Release 1.3 keeps the RTL, the testbench, the outline, the pins and their
order, the port budgets, both modes' clocks and the window between them, and
changes the flow alone.

| Change | Why |
|---|---|
| A unit gate whose sinks include stage gates and span over 1000 um is copied for each cluster of at least 128 registers, and each copy (`u_<unit>_gate.u_clone_<n>`) hangs on the free tree at its cluster | The pyramid and projection enables launched 2.0 to 2.9 ns after their gates' clock, behind subtrees that spanned the die (`make gate-table` on `rel-1.2`) |
| A gate enable whose gates lie over 100 um from its driver gets a `sg13g2_buf_8` beside the driver | `u_pyramid_gate`'s enable crossed 470 um from a `sg13g2_or2_2` |
| Late port registers never move onto a clock gate's own output | Seven groups on one gate's output gave it 1.16 ns of slew (`dev-1.3b`) |
| The ECO exits only above its setup and hold margins, and hold repair keeps setup above 0.1 ns | The second ECO round of release 1.2 left +0.002 ns as it found it; coupling on long channel wires, which only the extraction shows, leads the loss in detailed routing (`make route-loss`) |
| `make power-ratio` fails above 7% and 35%, `make power-report` above 34.0 mW | The release targets were checked by reading only |

Release 1.3 is commit 3337ffe, signed off by the release build `rel-1.3`.
Its figures equal those of the table above except where a row gives release
1.3's beside them. Setup is limited by
the pyramid's copied gates (+0.124 ns), then by the projection window's
registers (+0.187 ns). `runs/release-1.3.rst` has the per-gate tables, the
attempts, the routing loss and the builds, and `runs/metal-eco-trial.rst` the
metal-only trial on the release layout. The hand-off views change in their
timing alone: the clock insertion at the slow corner is 0.7 ns shorter on
`clk`, and `doc/integration.rst` gives the new figures.

Still open at this release:

* Mutants 23, 96 and 106, the lumped clock-pin capacitance of the timing
  models and the `--release` DRC without the kit's extra rules stand as in
  release 1.2.
* Release 1.0 has not been rebuilt from its commit.
* Spacing the long enable wires, the cure for the coupling that leads the
  loss in detailed routing, stopped the global router (GRT-0183) and is not
  in the flow.

## Release 1.4

Release 1.4 is commit e090e0b, signed off by the release build `rel-1.4`
(`runs/release-1.4.rst`). It added `STATUS.WITHDRAWN` to release 1.3's
layout as a metal-only change on 22 spare cells: the RTL, model and bench
changes were one patch applied to a copy of release 1.3's sources, and
`make eco-low` routed the change on Metal2 and Metal3 alone, so that only
five masks changed and the LEF stayed release 1.3's byte for byte. Its
figures equal release 1.3's to within a picosecond and 0.002 mW: setup
+0.124 ns, hold +0.049 ns, 33.06 mW, idle 6.14%, bursts 33.39%.

Release 1.5 replaces it with a new layout, and the files that only the
metal-only change used stay in the tree outside the build and `make ci`:
`eco/` (the patch, the change file, its design file and views),
`scripts/eco_own.mk` and `signoff/ipm_eco.toml`. They run at commit 3c74896,
where `make signoff` builds release 1.3's layout and then the change. The
stages that make such a change on any released layout (`make eco-low`,
`make eco-metal`, `make eco-metal-timing`, `make mask-diff`) stay in the
build.

Still open at release 1.4, and closed by release 1.5's layout: three taps
loaded drivers that were not sized for a branch (`_41839_` reached 0.85 ns
of slew against 0.87 ns), and `spare_12_flop_0` could not be reached under
a Metal2 clock wire.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone, with `build`
pointing to an empty folder:

```
git clone <repository> ipm && cd ipm
git checkout 8a33fa7     # release 1.5; e090e0b for 1.4, 3337ffe for 1.3, a1c90da for 1.2, c0657dc for 1.1, 82ff3c4 for 1.0
make signoff
```

Release 1.6's layout is that of the current commit, which `make signoff`
builds and signs off. A fresh build of 8a33fa7 from an empty build folder
(`rebuild-1.5f`) gave release 1.5's final database byte for byte. At e090e0b and up to 3c74896, `make signoff` first
builds and signs off release 1.3's database, then applies release 1.4's
patch and metal-only stage and signs off the change with
`signoff/ipm_eco.toml`, its own scripts and the mask comparison. At e090e0b
that one `make signoff` gave both layouts of release 1.4 (`rel-1.4`).

Results repeat at the commit's own thread count, which
`OPENROAD_THREADS` in `flow/config.mk` sets: 8 for releases 1.2 to 1.6 and
4 for releases 1.0 and 1.1. Release 1.1's own build started empty at b87ad02
and was continued at c996640. A fresh clone of c0657dc built from an empty
folder (`rebuild-1.1` in `runs/README.rst`) gave SIGNOFF PASS with `record`
18 of 18 and every own script passing, and its databases and final netlist
equal `rel-1.1`'s byte for byte. Only the checkout path in the synthesised
netlist's source attributes and the dates inside the GDS differ. A fresh
clone of 82ff3c4 built the same way at 4 threads (`rebuild-1.0`) gave
SIGNOFF PASS with `record` 18 of 18 and every own script of that commit
passing; its 15 committed views and the 16 figures of its `runs/signoff.csv`
equal the rebuilt ones exactly. Release 1.0's own build folder is not kept,
so its databases were not compared.

## Release 1.1

Release 1.1 is commit c0657dc, signed off by the release build `rel-1.1`
described above. It replaces release 1.0 in the chip without other changes:
the RTL, the testbench, the outline, the pins and the port budgets are the
same, and `make views-check` holds the LEF to release 1.0's.

| Change | Why |
|---|---|
| The constraints give every transfer between `clk` and `axil_clk` 0.3 ns more uncertainty for setup and hold, and the flow repairs those transfers 0.03 ns above its hold margin | The chip divides `clk` in a flop whose clock-to-output moves by more than the 0.052 ns that release 1.0 allowed `axil_clk` to lag. Uncertainty between the clocks reaches only those transfers; source latency on `axil_clk` also moved the AXI4-Lite port budgets |
| 58 clusters of spare gates and scan flops, fixed before global placement, listed in `views/ipm_spares.csv`; `make eco-metal` and `signoff/ipm_metal_eco.toml` | A fix after tape-out can be made in metal alone. One trial change is recorded in `runs/metal-eco-trial.rst` |
| Timing models written without a driver on the clock ports, with the driver's edge kept; the output correction is gone | A chip that drives the clock pins counted the driver twice. The correction measured 0 ps |
| Clock leaves whose registers lie on both sides of an SRAM are split, and the ECO runs a second round, sizing and swapping pins only, with a setup margin of 0.15 ns | Both were needed to close the layout with spares (a clock pin at 179 ps of slew, an enable path at -0.24 ns) |

| Figure | Release 1.0 (`rel-1.0`) | Release 1.1 (`rel-1.1`) |
|---|---|---|
| Setup, `func`, slow corner | +0.122 ns | +0.064 ns |
| Hold, worst corner | +0.022 ns (fast, BEV output) | +0.051 ns (fast, inside the projection) |
| `axil_clk` may arrive, fast corner | 0.352 ns before to 0.052 ns after `clk` | 0.564 ns before to 0.413 ns after |
| Port skew, `clk` / `axil_clk` | 0.383 / 0.290 ns | 0.400 / 0.287 ns |
| Clock-pin slew, typical | 104.4 ps | 94.3 ps |
| Power on the workload | 33.06 mW | 35.39 mW |
| Standard-cell area | 879,812 um2 | 897,796 um2 |
| Static IR drop, VDD / VSS | 0.219 / 0.217% | 0.245 / 0.237% |
| LVS instances | 189,488 | 189,600 |

It hands off the items listed under release 1.0, plus `views/ipm_spares.csv`
and `views/reference/ipm_abstract.txt`.

Still open at this release:

* Setup at the slow corner is +0.064 ns, short of the +0.1 ns that release
  1.0 kept. The path is the projection's clock-gate enable. Three ECO
  attempts are recorded in `runs/release-1.1.rst`, the last of which stopped
  with RSZ-0074.
* The release layout was built from an empty folder at b87ad02 and finished
  at c996640 in the same folder, and `make signoff` passed at c0657dc on that
  build without rebuilding anything. No single run from an empty folder at
  c0657dc was made.
* Mutants 23, 96 and 106 still survive the sign-off bench, and only
  `make formal-rules` catches them.
* The timing models give the clock pins one lumped capacitance, so your
  timer sees the block's outputs up to 18 ps late at the slow corner. The
  input check values come from the block's own slacks.
* The `--release` DRC leaves out the kit's extra rules and density; the
  whole run ran the extra rules.
* The spare flops take `clk` through a free-running buffer and subtree.
  Idle standard-cell power rose from 5.6% to 13.8% of full load (limit 15%)
  and 25% bursts from 33.0% to 38.9% (limit 40%): at idle the spare flops
  draw 0.60 mW and the clock tree 1.50 mW more than in release 1.0. A clock
  gate on `spare_clock` with its enable tied off, which a change would tie
  on in metal, would remove most of it.

## Release 1.0

Release 1.0 is commit 82ff3c4, signed off by the release run `rel-1.0`
described above. It hands off:

| Item | Where |
|---|---|
| RTL, frozen at ec2a9e0 | `rtl/`, file list in `design.json` |
| Constraints of each mode | `constraints/ipm_func.sdc`, `constraints/ipm_shift.sdc` |
| LEF with the L outline | `views/ipm.lef` |
| Timing models, four a corner at slow, typical and fast | `views/ipm_<corner>*.lib` |
| Constraints as the timer read them on the final tree | `views/ipm_func.sdc`, `views/ipm_shift.sdc` |
| GDS, netlist and SPEF of each corner | built by `make views` into `build/ipm/views` and `build/ipm` |
| Integration notes, ports and registers | `doc/integration.rst`, `doc/interface.rst` |
| Sign-off configuration and limits | `signoff/` |

Still open at this release:

* Mutants 23, 96 and 106 survive the sign-off bench because they change
  nothing at the ports. `make formal-rules` proves the rules that they
  break, with the clock gates modelled as open.
* `axil_clk` must reach the block's pin no later than 0.052 ns after `clk`
  (fast corner), which the chip's clock tree has to hold.
* The timing models' input checks come from the block's own slacks, and
  their output tables carry a 24 ps correction whose cause in the model
  writer is not known. `runs/views.rst` gives the details.
* The release run's DRC left out the kit's extra rules and density, as the
  tool does for a release of over 10,000 cells; the whole run ran the extra
  rules.

