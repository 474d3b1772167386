# rigadoon-ipm

`ipm` is the inverse-perspective bird's-eye-view generator of a low-cost ADAS
camera ASIC. It stores forward-camera luma with three coarser levels in eight
512x64 SRAMs, maps every cell of a top-down grid into the camera image through
a homography programmed over AXI4-Lite, and resamples the image there with a
trilinear filter. It is one flat hard macro on IHP SG13G2 at 115 MHz, with an
L-shaped outline that leaves the northeast corner to the signal processor's
line buffers.

**Status: released (1.0).** The RTL is frozen at commit ec2a9e0. Release
1.0 is commit 82ff3c4: a clean checkout with an empty build folder rebuilt
the layout with `make signoff`, identical to the signed-off `ipm-c8`, and
both its whole `signoff` run and `signoff run --release` on the same build
gave SIGNOFF PASS in both modes at every corner, with no pending item. The
own scripts passed on the same layout. `runs/release-1.0.rst` records the
release run, and `runs/frozen-signoff.rst` the runs before it.

![Routed and filled layout of ipm-c8: SRAM strips in blue, cells and fill in green, pins in red](runs/ipm_final.png)

## Targets and measured results

Every figure below comes from the release run `rel-1.0` of commit 82ff3c4
(layout identical to `ipm-c8`): the `--release` run and the whole `signoff`
run of `make signoff` on a clean checkout, with figures within 2% of
`runs/signoff.csv`, and the own scripts that `make signoff` ran on its final
netlist and database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 115 MHz (8.6956 ns) | setup +0.122 ns (TNS 0) in `func` and +1.878 ns in `shift` at the slow corner; hold +0.022 ns at worst (fast corner, BEV output); every mode and corner met | `signoff` |
| Port registers | within 0.5 ns of the mean clock arrival | 0.383 ns at worst (slow corner, `clk`), 0.290 ns on `axil_clk` | `signoff` |
| Clock-pin slew, typical corner | at most 150 ps | 104.4 ps | `signoff` |
| Sustained 96x160 frame (`bench_frame_cycles`) | at most 33,000 cycles | 30,157 cycles over -3, 0 and +3 degrees | `signoff` bench, `test=workload` |
| 384x640 grid | at most 520,000 cycles | 260,023 cycles | `make grid-cycles` |
| Idle standard-cell power | at most 15% of full load | 5.6% (1.27 of 22.60 mW, typical corner, extracted parasitics) | `make power-ratio` |
| 25% bursts | at most 40% of full load | 33.0% (7.46 mW) | `make power-ratio` |
| Flops behind clock gates | at least 90% | 99.5% (5,918 of 5,945 in the final netlist) | `make gated-flops` |
| Multiplier and filter operands in empty stages | hold still | no change in the workload, idle, burst and directed runs | `make operand-check` |
| Power on the workload | reported | 33.06 mW (22.24 mW cells, 10.82 mW SRAMs) | `signoff` |
| Static IR drop | at most 3% per rail | 0.219% on VDD, 0.217% on VSS, fed at the strap ends | `signoff` |
| DRC and LVS | clean | 0 violations of 862 KLayout rules; LVS clean on 189,488 instances | `signoff` |
| Starting utilization | 52% | 52.20% of the L core | `make utilization` |
| Final utilization | reported | 57.34% of the L core | `make final-floorplan` |
| Planned size | about 31,000 cells | 41,061 logic cells, 58,570 placed cells with buffers, clock tree and repair | `signoff` |
| Scan chains | eight, seven on `clk` | 8 chains, longest 789 flops, every one shifts | `make scan-flush` |
| Line and branch coverage | at least 90% each | 99.2% of lines, 98.9% of branches | `signoff` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), control 90% (18 of 20); the three survivors break rules that `make formal-rules` proves | `signoff --release`, `make formal-rules` |
| Outline | bounding box at most 4,655,000 um2 | 4,654,535 um2 (2642.4 by 1761.48 um) | `signoff --release` |
| Hand-off views | rebuilt views equal the committed ones | 15 of 15 equal; 144 of 144 model port slacks within 20 ps of the block's | `signoff --release`, `make views-check` |

The run names are those of `runs/README.rst`. The surviving mutants and the
rules that catch them are listed in `runs/release-1.0.rst`.

## Using the repository

You need the tools of the IHP SG13G2 open flow as installed on the build
machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and judges what the flow builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants through `signoff`, the vectors check, the model's self-tests, the four-state check, the 384x640 cycle count, the flow through placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the band ring and the gather (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | the whole flow to GDS, the hand-off views, the whole sign-off run and the own scripts on the final layout |
| `make views` | the hand-off views of the final layout: LEF with the L outline, Liberty and SPEF of each corner (one corner a session), netlist, and the SDC of each mode |
| `make final-image` | the picture of the final layout that `runs/ipm_final.png` copies |
| `make views-check` | reads the committed LEF and times each committed model against the block's own port timing |
| `make power-report` | power by run, corner, class and unit from the testbench's activity |
| `make clock-budget` | clock insertion at each corner and the skew allowed between `clk` and `axil_clk` |
| `make formal-rules` | proves the plan's rules on the setup program, the bank select and the pixel input's clock enable |

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports and
registers), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded
in `runs/`.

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

