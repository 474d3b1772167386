# rigadoon-ipm

`ipm` is the inverse-perspective bird's-eye-view generator of a low-cost ADAS
camera ASIC. It stores forward-camera luma with three coarser levels in eight
512x64 SRAMs, maps every cell of a top-down grid into the camera image through
a homography programmed over AXI4-Lite, and resamples the image there with a
trilinear filter. It is one flat hard macro on IHP SG13G2 at 115 MHz, with an
L-shaped outline that leaves the northeast corner to the signal processor's
line buffers.

**Status: released (1.4).** Release 1.4 is commit e090e0b: release 1.3's
layout with one register flag, `STATUS.WITHDRAWN`, added as a metal-only
change on spare cells. It is a drop-in for releases 1.0 to 1.3, with the LEF
byte for byte release 1.3's and the same outline, pins, pin order and port
budgets. Its release build, `rel-1.4`, ran one `make signoff` on a fresh
clone with an empty build folder: SIGNOFF PASS on release 1.3's layout
(`signoff/ipm.toml`, 31 passed) and on the changed one
(`signoff/ipm_eco.toml`, 32 passed), every own script passing on both, then
SIGNOFF PASS with `--release` on the change. Both layouts are byte for byte
those of the first build from empty, `rel-1.4a`, and release 1.3's is byte
for byte that of `rel-1.3`. The RTL in `rtl/` stays frozen at ec2a9e0 and
rebuilds release 1.3; release 1.4's RTL is that with `eco/withdrawn.patch`
applied. Setup in `func` at the slow corner is +0.124 ns, against the
+0.10 ns asked. `runs/release-1.4.rst` records the change and its builds,
and `runs/release-1.3.rst` the layout that it is made on.

![Routed and filled layout of release 1.3, which release 1.4 changes in Metal1 to Metal3 wiring alone: SRAM strips in blue, cells and fill in green, pins in red](runs/ipm_final.png)

## Targets and measured results

Every figure below comes from the release build `rel-1.4` of commit e090e0b
and is of release 1.4, the changed layout: the whole `signoff/ipm_eco.toml`
run of `make signoff`, which matched the recorded `runs/signoff.csv` (from
the `--record` run on the first clean build `rel-1.4a`, whose layouts
`rel-1.4` reproduced byte for byte), the `--release` run, and the own
scripts that `make eco-own` ran on the changed netlist and database. Where
release 1.3's layout (the `ipm` run of the same build, equal to `rel-1.3`)
differs, the row says so. The figures of releases 1.0 to 1.2 are in
`runs/release-1.0.rst`, `runs/release-1.1.rst` and `runs/release-1.2.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 115 MHz (8.6956 ns) | setup +0.124 ns (TNS 0) in `func` and +2.522 ns in `shift` at the slow corner, against the +0.10 ns asked of the release; hold +0.049 ns at worst (fast corner); every mode and corner met; the change's new paths keep hold +0.165 ns and setup +1.593 ns at worst (`make eco-timing`, the same on `dev-1.4` and `rel-1.4`) | `signoff`, `make eco-timing` |
| Slew | at most 0.87 ns (both modes' constraints) and the library's limits | no pin over at any corner; the least margin is `spare_12_nand/B` on a tapped net, 0.85 of 0.87 ns at the slow corner (release 1.3: an SRAM input, 0.5425 of 0.5952 ns), listed under Release 1.4 | `signoff` |
| `clk` to `axil_clk` window | `axil_clk` from 0.3 ns before to 0.3 ns after `clk` at every corner | met in both modes at every corner; at the fast corner 0.110 ns to spare early and 0.091 ns late (release 1.3: 0.090 ns) | `signoff`, `make clock-budget` |
| Port registers | within 0.5 ns of the mean clock arrival | 0.286 ns at worst (slow corner, `clk`), 0.275 ns on `axil_clk` | `signoff` |
| Clock-pin slew, typical corner | at most 150 ps | 103.0 ps | `signoff` |
| Sustained 96x160 frame (`bench_frame_cycles`) | at most 33,000 cycles | 30,157 cycles over -3, 0 and +3 degrees | `signoff` bench, `test=workload` |
| 384x640 grid | at most 520,000 cycles | 260,023 cycles | `make grid-cycles` |
| Idle standard-cell power | at most 15% of full load (release target 7%, which `make power-ratio` holds) | 6.14% (1.39 of 22.59 mW, typical corner, extracted parasitics) | `make power-ratio` |
| 25% bursts | at most 40% of full load (release target 35%, which `make power-ratio` holds) | 33.39% (7.54 mW) | `make power-ratio` |
| Spare cells with their clock subtree | at most 0.05 mW at every load (release target) | 0.007 mW at the typical corner in every run, 0.0085 mW at the fast corner | `make power-report` |
| Flops behind clock gates | at least 90% | 99.5% (5,919 of 5,946 in the changed netlist, the flag's flop `spare_12_flop_1` counted; the 115 other spare flops, all behind the spare gate, and the unused enable flop left out; release 1.3: 5,918) | `make gated-flops` |
| Multiplier and filter operands in empty stages | hold still | no change in the workload, idle, burst and directed runs | `make operand-check` |
| Power on the workload | at most 34.0 mW at the typical corner (release target) | 33.06 mW (22.23 mW cells, 10.82 mW SRAMs) in sign-off; 33.48 mW in the power report (22.59 mW cells, 10.89 mW SRAMs), which fails above 34.0 mW | `signoff`, `make power-report` |
| Static IR drop | at most 3% per rail | 0.260% on VDD, 0.254% on VSS, fed at the strap ends | `signoff` |
| DRC and LVS | clean | 0 violations of 862 KLayout rules; LVS clean on 190,864 instances | `signoff` |
| Starting utilization | 52% | 52.20% of the L core, with 15,157 um2 of spares, the spare clock gate, its enable flop and their tie cells beside it (0.42%) | `make utilization` |
| Final utilization | reported | 57.97% of the L core | `make final-floorplan` |
| Planned size | about 31,000 cells | 60,152 placed cells with buffers, clock tree, repair and spares, as in release 1.3; the patched RTL synthesises to 41,017 logic cells (release 1.3: 41,061) | `signoff` |
| Spare cells | about 1% of the logic cells, within about 150 um of each | 580 spares in 58 clusters (1.1% of the logic cells), at most 141.5 um from a logic cell outside the SRAM channels, and the spare clock gate with its enable flop; 22 in use by release 1.4, 558 free | `make views` (`eco/views/ipm_spares.csv`) |
| Scan chains | eight, seven on `clk` | 8 chains, longest 789 flops, every one shifts | `make scan-flush` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 98.9% of branches of the patched RTL (the same on release 1.3's) | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), control 90% (18 of 20) on the patched RTL, as on release 1.3's; the three survivors break rules that `make formal-rules` proves | `signoff`, `make formal-rules` |
| Outline | bounding box at most 4,655,000 um2 | 4,654,535 um2 (2642.4 by 1761.48 um), LEF byte for byte release 1.3's and its outline and pins those of release 1.0 | `signoff`, `make views-check` |
| Hand-off views | rebuilt views equal the committed ones | 16 of 16 in `eco/views/` equal; 144 of 144 model port checks within 20 ps of the block's (16 ps at worst) | `signoff`, `make eco-own` |

The run names are those of `runs/README.rst`.

## Using the repository

You need the tools of the IHP SG13G2 open flow as installed on the build
machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and judges what the flow builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants through `signoff` for release 1.3's sources and for the patched copy of release 1.4, the vectors check and the model's self-tests of both, the four-state check, the 384x640 cycle count, the flow through placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the band ring and the gather (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | the whole flow to GDS, the hand-off views, the whole sign-off run and the own scripts on release 1.3's layout, then the release 1.4 change on it with its own whole sign-off run, own scripts and mask comparison (`make eco-signoff`) |
| `make views` | the hand-off views of the final layout: LEF with the L outline, Liberty and SPEF of each corner (one corner a session), netlist, and the SDC of each mode |
| `make final-image` | the picture of the final layout that `runs/ipm_final.png` copies |
| `make views-check` | reads the committed LEF, compares its outline and pins with release 1.0's, and times each committed model against the block's own port timing |
| `make power-ratio` | idle and 25% burst power against full load on the final netlist; fails above 7% and 35% |
| `make power-report` | power by run, corner, class and unit from the testbench's activity; fails above 34.0 mW on the workload at the typical corner and above 0.05 mW on the spares row |
| `make clock-budget` | clock insertion at each corner and the window left between `clk` and `axil_clk`; fails below 0.3 ns either way |
| `make eco-source` | copies the RTL, model, bench and test cases into `build/eco/src` and applies `eco/withdrawn.patch`, the release 1.4 change |
| `make eco-synth` | synthesises the patched copy with the flow's own synthesis into `build/ipm-eco/1_synth.v` |
| `make eco-layout` | applies `eco/withdrawn.tcl` to `build/ipm/6_final.odb` with `make eco-low`, into `build/ipm-eco` |
| `make eco-views` | the hand-off views of the changed layout in `build/ipm-eco/views` (committed under `eco/views/`) |
| `make eco-signoff` | the whole `signoff/ipm_eco.toml` run on the changed layout, then `make eco-own` and `make eco-masks` |
| `make eco-own` | every own script of `make signoff` on the changed layout, with the patched bench where a script simulates |
| `make eco-masks` | the GDS layers that differ between release 1.3 and the changed layout (`make mask-diff`) |
| `make eco-timing` | `make eco-metal-timing` on the changed layout, with the flag's nets reported on their own |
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

Release 1.4 adds `STATUS.WITHDRAWN` (bit 7), a sticky flag that records a
withdrawn commit: a shadow write without `COMMIT` that clears a set pending
mark with no frame copying the set on that edge. It is made as a change after
tape-out would be, on the release 1.3 layout, in metal alone with spare cells.
`doc/interface.rst` specifies the flag and `doc/integration.rst`
(Programming) says how a driver uses it.

* `rtl/`, `tb/`, `tests/`, `model/` and the flow stay release 1.3's, so that
  `make` still rebuilds its database byte for byte. The RTL, model and bench
  changes are one patch, `eco/withdrawn.patch`; the RTL of the base stays
  frozen at ec2a9e0, and the patch is the one change since, for the reason
  above. `make eco-source` applies it to a copy in `build/eco/src`.
* `eco/withdrawn.tcl` wires the flag onto 22 spares of clusters 8, 12 and
  13 and moves the spare clock gate's enable from its tied flop to the flag's
  update condition. `make eco-low` routes the change on Metal2 and Metal3
  alone and holds every other net: no cell is added, removed, moved or
  resized, 39 nets are rerouted, each named in `runs/release-1.4.rst`, and
  only the Metal1, Via1, Metal2, Via2 and Metal3 masks change (`make
  mask-diff`). The LEF is release 1.3's byte for byte.
* `signoff/ipm_eco.toml` signs the change off with the same limits, its own
  design file (`eco/design.json`, the patched copy), `[frozen]` against
  release 1.3's final database with Via3 and every layer above held, and its
  own views under `eco/views/`. Settings that both configurations share are
  in `signoff/ipm.common.toml`.

The development pass `dev-1.4` ran `make eco-signoff` on a copy of
`rel-1.3`'s final database: the whole `ipm_eco` run passed 30 checks and
failed only `rebuilt` and `record`, since the change's views and figures were
not yet committed; `make eco-own` (every own script on the changed layout)
and `make eco-masks` passed. Its figures equal release 1.3's to within a
picosecond and 0.002 mW: setup +0.124 ns, hold +0.049 ns,
33.06 mW, idle 6.14%, bursts 33.39%, 99.5% of flops gated with the flag's
counted. Hold on the new paths is +0.165 ns at worst (fast corner, into the
flag), setup +1.593 ns (slow, the gate enable). `runs/release-1.4.rst` has
the mapping, the rerouted nets, the masks and the timing of every new path.

The first build of release 1.4 from empty, `rel-1.4a` (a fresh clone of
8943c57), rebuilt release 1.3's database byte for byte and the changed layout
byte for byte as `dev-1.4`; its changed views are committed under
`eco/views/` (b8df44c). On it, `signoff run signoff/ipm_eco.toml --record`
gave SIGNOFF PASS ipm_eco with 31 passed, and `--record` of `ipm.toml`
SIGNOFF PASS ipm with 30; the figures are in `runs/signoff.csv` (5daf13b).
The release build `rel-1.4`, a second fresh clone, of e090e0b (5daf13b with
the records brought up to date), ran one `make signoff` and then
`--release`, as the status above says; every figure of its whole runs equals
those recorded on `rel-1.4a`. Release 1.4 is e090e0b.

Still open at this release:

* Three taps load drivers of release 1.3 that were not sized for a branch:
  `_41839_`, from a `sg13g2_nand4_1`, reaches 0.85 ns of slew at
  `spare_12_nand/B` at the slow corner against the 0.87 ns limit (0.30 ns
  before the change). It passes, with 20 ps left; `runs/release-1.4.rst`
  (Slew on the tapped nets) has the three nets. The stage does not report a
  tapped net's slew.
* Mutants 23, 96 and 106 survive the patched bench as they survive release
  1.3's, and only `make formal-rules` catches them. The lumped clock-pin
  capacitance of the timing models, the `--release` DRC without the kit's
  extra rules, and setup limited by the pyramid's copied gates (+0.124 ns)
  stand as in release 1.3.

Spares left for a later change: 55 whole clusters and, in the clusters in
use, `spare_12_flop_0` (whose `Q` a Metal2 clock wire covers, so a change
must reach it from another side or move that wire), `spare_8_and_or_invert`,
both flops of cluster 8, and `spare_13_nor`, `spare_13_inverter` and both
flops of cluster 13: 558 of the 580. The spare clock gate now opens only on the
flag's updates, so a later change that uses another spare flop must add
its own load condition to that enable.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone, with `build`
pointing to an empty folder:

```
git clone <repository> ipm && cd ipm
git checkout e090e0b     # release 1.4; 3337ffe for 1.3, a1c90da for 1.2, c0657dc for 1.1, 82ff3c4 for 1.0
make signoff
```

From release 1.4 on, the same `make signoff` first builds and signs off
release 1.3's database, then applies the patch and the metal-only stage and
signs off the change with `signoff/ipm_eco.toml`, its own scripts and the
mask comparison. At e090e0b that one `make signoff` gave both layouts of
release 1.4 (`rel-1.4`). Commits after it move shared code of the
metal-only stages into `flow/scripts/eco_edit.tcl` (7bb04e5), which rebuilt
the changed layout byte for byte (`share-1.4`).

Results repeat at the commit's own thread count, which
`OPENROAD_THREADS` in `flow/config.mk` sets: 8 for releases 1.2 to 1.4 and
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

