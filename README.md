# sezana-ret

sezana-ret is an edge-smoothing processor for a tandem color laser printer, in IHP SG13G2. It takes four
binary 1200 dpi planes (C, M, Y, K) from the raster controller, finds the stair steps along near-horizontal
and near-vertical edges, and sends each laser modulator a 6-bit code per pixel: a 4-bit pulse width and a
2-bit phase. The core runs at 105 MHz and takes one pixel per plane per clock, which carries 96 Mpix/s
video. The die holds four copies of one hardened partition, the plane (`ret_plane`, two 1024x64 SRAMs
each), under a top level (`sezana_chip`) with the shared logic and a 70-pad ring.

![Placed chip](runs/chip_place_small.png)

The specification is in `doc/plan.rst` (algorithm, pipeline, clocks, floorplan, budgets) and
`doc/interface.rst` (pads, registers, protocols, resets). `doc/design_review.rst` lists the review
findings and what covers each.

## Status

The figures come from runs on commit 9ee8ae6, its parents, and run C5 on the commit that carries this README, recorded in `runs/` (the run names below are
the rows of `runs/README.rst`). Since 9ee8ae6 the plane's RTL, flow and bench are unchanged; the chip's
RTL changed once more (run C5's table read), and the chip's GDS merge, sign-off settings and documents
were added.
Figures marked "flow" come from the flow's own report with estimated parasitics, not from sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Plane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | P4 |
| Core clock at the plane | 9.524 ns, slow corner, 5% derates, 0.3 ns uncertainty | setup +0.150 ns, hold +0.016 ns (sign-off) | P4 |
| Core clock at the chip, after placement | within 5% (-0.48 ns) | +0.12 ns on `CLK`; `PCLK` -0.15 ns and `SCK` recovery -0.70 ns, both within 5% (flow) | C5 |
| Video capture | 6.8 ns max, 1.0 ns min input delay against `VCLK` | +2.32 ns setup at slow after the tree (flow) | C3 |
| Codes | 4.7 ns setup, 1.0 ns hold against `FCLK`, 10 pF | setup +0.97 / +0.27 ns, hold +0.37 / +1.73 ns, slow / fast (flow) | C3 |
| SPI | 20 ns in, 25 ns out against `SCK` | +2.75 ns setup at slow after the tree (flow) | C3 |
| Throughput | at least 95 Mpix/s per plane | 95.6 Mpix/s (lines of 10,240 pixels) | bench `workload` |
| Latency | 7 `CLK` cycles from window center to output FIFO | asserted in every bench run and every plane | bench |
| Size | about 31,000 cells | 22,581 cells at `REACH` 48 (3,159 a plane, 9,945 at the top) | `runs/size.rst` |
| Coverage | 90% of lines and branches | 100%, 100% (plane) | P4 |
| Mutants | 85% of 30, 70% of 20 in control | plane 93.3%, 80%; chip 93.3%, 85% | P4; chip bench and mutants on 443ffa5 |
| Static drop | 1% in a plane, 2% at the chip | plane 0.05% (sign-off); chip 3.0% (flow estimate, not sign-off) | P4, C4 |
| DRC | none | plane 0 (kit deck); chip 0 router violations, kit deck not yet clean | P4, C4 |
| CI | well inside 180 minutes, aim 20 | 12.5 minutes on a clean checkout of d7fa381, with an empty HOME | CI |
| Die | square, about 2.85 mm | 2.997 mm (the kit's bond pads sit outside the pad cells) | C1 |


The chip is not signed off.

What is closed: the specification, the reference model and its cases, the full RTL of both levels at
`REACH` 48, the testbench (12 runs at most, 10 used, under 20 s together), bench and mutants at both levels,
the constraints by mode, the flow of both levels through placement with the plane's abstract, the plane
through GDS with SIGNOFF PASS, and CI. The review findings of both reviews are in
`doc/design_review.rst`.

What is open (each miss that sign-off measured stands in `signoff/pending` with its figure):
- The chip is not signed off. It is routed (0 router violations) and streamed without the seal ring or
  fill. Its first sign-off run (`runs/chip_signoff.rst`), on the RTL before run C5's fix, misses setup by
  1.58 ns and hold by 1.06 ns in `func`, misses `shift` timing, slew and capacitance limits and clock slew,
  and merged a plane that has no passing run of its own.
- The chip's static drop in the flow's own analysis (3.0%) is over its 2% share; sign-off's drop check on
  the chip had not finished.
- RTL freeze, the core outline from the 52% utilization, flat timing of the whole die, the four-state
  simulation, the scan shift simulation, the current-density check and the pinout table are not done.
- Five chip mutants and two plane mutants survive; `doc/design_review.rst` and the run records say why.

## Using it

You need the tools that this machine has on its PATH: `signoff` (the project's sign-off command, version
1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, OpenSTA,
KLayout and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Build outputs go to `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, bench and mutants at both levels, the plane's flow through placement with its checks, `signoff run --early` at both levels, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make plane-place`, `make plane-final` | the plane through placement, or to GDS |
| `make chip-place`, `make chip-final` | the chip with the plane's abstract, through placement or to GDS |
| `make plane-timing`, `make chip-timing` | timing summary of a stage (`REPORT_STAGE=4_cts`) |
| `make chip-forwarded` | the codes against `FCLK0` and `FCLK1`, one corner a session |

The sign-off configurations are `signoff/plane.toml` and `signoff/chip.toml`. They include the
specification's limits, `signoff/plane.limits.toml` and `signoff/chip.limits.toml`, which are not edited
here. Known misses stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the chip testbench, written from the specification |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests and the generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and pending items |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and design review |
