# rigadoon-ipm

`ipm` is the inverse-perspective bird's-eye-view generator of a low-cost ADAS
camera ASIC. It stores forward-camera luma with three coarser levels in eight
512x64 SRAMs, maps every cell of a top-down grid into the camera image through
a homography programmed over AXI4-Lite, and resamples the image there with a
trilinear filter. It is one flat hard macro on IHP SG13G2 at 115 MHz, with an
L-shaped outline that leaves the northeast corner to the signal processor's
line buffers.

**Status: not signed off.** The design is at the trial-netlist stage: see the
table below and `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 115 MHz (8.6956 ns) | not yet measured | |
| Sustained 96x160 frame (`bench_frame_cycles`) | at most 33,000 cycles | not yet measured | |
| 384x640 grid | at most 520,000 cycles | not yet measured | |
| Idle standard-cell power | at most 15% of full load | not yet measured | |
| 25% bursts | at most 40% of full load | not yet measured | |
| Flops behind clock gates | at least 90% | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |
| Starting utilization | 52% | not yet measured | |

## Layout

(The placed layout picture is added with the first placed run.)

## Using the repository

You need the tools of the IHP SG13G2 open flow as installed on the build
machine: Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off and judges what the flow builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench and mutants through `signoff`, the vectors check, the model's self-tests, the four-state check, the 384x640 cycle count, the flow through placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the band ring and the gather (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | the whole flow to GDS and the whole sign-off run |

Documents: `doc/plan.rst` (specification), `doc/interface.rst` (ports and
registers), `doc/integration.rst`, `doc/design_review.rst`. Runs are recorded
in `runs/`.
