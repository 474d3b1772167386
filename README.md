# rigadoon-ipm

`ipm` is the inverse-perspective bird's-eye-view generator of a low-cost ADAS
camera ASIC. It stores forward-camera luma with three coarser levels in eight
512x64 SRAMs, maps every cell of a top-down grid into the camera image through
a homography programmed over AXI4-Lite, and resamples the image there with a
trilinear filter. It is one flat hard macro on IHP SG13G2 at 115 MHz, with an
L-shaped outline that leaves the northeast corner to the signal processor's
line buffers.

**Status: signed off.** The RTL is frozen at commit ec2a9e0. Its routed
layout `ipm-c8` (flow of commit 531a251) passed the whole `signoff` run in
both modes at every corner with commit fdf3d0a: `SIGNOFF PASS ipm: 29
passed`, with no pending item. The own scripts passed on the same layout.
`runs/frozen-signoff.rst` records this run and the two before it.

![Routed and filled layout of ipm-c8: SRAM strips in blue, cells and fill in green, pins in red](runs/ipm_final.png)

## Targets and measured results

Every figure below comes from the layout `ipm-c8` (RTL ec2a9e0, flow of
531a251): the whole `signoff` run made with commit fdf3d0a
(`build/signoff/ipm-c8`, figures in `runs/signoff.csv`), and the own scripts
run on its final netlist and database with `OWN_STAGE=final` at the same
commit.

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
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), control 90% (18 of 20) | `signoff` |

The run names are those of `runs/README.rst`. The surviving mutants and the
reasons they survive are listed in `runs/frozen-signoff.rst`.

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

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports and
registers), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded
in `runs/`.
