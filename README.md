# sezana-ret

sezana-ret is an edge-smoothing processor for a tandem color laser printer, in IHP SG13G2. It takes four
binary 1200 dpi planes (C, M, Y, K) from the raster controller, finds the stair steps along near-horizontal
and near-vertical edges, and sends each laser modulator a 6-bit code per pixel: a 4-bit pulse width and a
2-bit phase. The core runs at 105 MHz and takes one pixel per plane per clock, which carries 96 Mpix/s
video. The die holds four copies of one hardened partition, the plane (`ret_plane`, two 1024x64 SRAMs
each), under a top level (`sezana_chip`) with the shared logic and a 70-pad ring.

![Routed chip](runs/chip_final.png)

The specification is in `doc/plan.rst` (algorithm, pipeline, clocks, floorplan, budgets) and
`doc/interface.rst` (pads, registers, protocols, resets). `doc/design_review.rst` lists the review
findings and what covers each.

## Status

RTL freeze is declared at commit c7d9b69 (`doc/plan.rst`, "RTL freeze and outline"). The figures below
come from run R3 (`runs/signoff_r3.rst`): `make signoff JOBS=8` in a clean clone of commit 0cdebf9, run
without a stop. Run R2 (`runs/signoff_r2.rst`, commit 5a4c31f, the same flow without the plane input
diodes) gave the chip row of `runs/signoff.csv` (commit d3e5147). Figures marked "flow" come from the
flow's own extraction, not from sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Plane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R3 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; `routing` (the pads' top layer) and `record` open, both pending in R3's clone | R3 |
| Core clock at the plane | 9.524 ns, slow corner, 5% derates, 0.3 ns uncertainty | setup +0.186 ns, hold +0.033 ns | R3 |
| Chip, `func` | setup and hold met at slow and fast | setup +0.150 ns at slow (one output FIFO read path), hold +0.112 ns at fast | R3 |
| Chip, `shift` | setup and hold met at slow and fast | setup +19.27 ns, hold +0.103 ns | R3 |
| Flat timing of the whole die | met in both modes | `func` setup +0.785 ns, hold +0.015 ns; `shift` hold +0.015 ns (flow parasitics) | R3 |
| Video capture | 6.8 ns max, 1.0 ns min input delay against `VCLK` | setup +2.09 ns, hold +0.47 ns at slow (flat timing, `doc/pinout.rst`) | R3 |
| Codes | 4.7 ns setup, 1.0 ns hold against `FCLK`, 10 pF | met at both corners in sign-off; worst setup +0.38 ns at fast, hold +0.35 ns at slow in flat timing (`doc/pinout.rst`) | R3 |
| Port register skew | within 3% or 0.5 ns of the mean | met for every interface (sign-off's `clocks`, `scripts/clock_report.py`) | R3 |
| Clock slew | 150 ps at typical | 70.8 ps | R3 |
| Scan | four chains within 10%, none ending on a synchronizer | 1,433, 1,433, 1,433 and 1,428 flops (0.3%); shift simulation passes | R3 |
| Four-state reset | no control output unknown after reset | none unknown | R3 |
| Gate simulation | passes from three random starts and all ones | passes on both netlists | R3 |
| Throughput | at least 95 Mpix/s per plane | 95.6 Mpix/s (lines of 10,240 pixels) | bench `workload` |
| Latency | 7 `CLK` cycles from window center to output FIFO | asserted in every bench run and every plane | bench |
| Size | about 31,000 cells | 24,359 synthesized cells at `REACH` 48 (3,287 a plane, 11,211 at the top) | sign-off `size`, R3 |
| Core utilization at RTL freeze | 52% | 49.5% (2,555,797 um2 in a 2,271.36 um core) | `scripts/utilization.py`, R3 |
| Coverage | 90% of lines and branches | plane 100%, 100%; chip 99.4%, 99.2% | R3 |
| Mutants | 85% of 30, 70% of 20 in control | plane 96.7%, 80%; chip 93.3%, 85% | R3 |
| Static drop | 1% in a plane, 2% at the chip | plane 0.07%; chip 0.68% on `VDD`, 0.43% on `VSS` (an estimate: the planes' power is only their own runs') | R3 |
| Power | reported | 90.5 mW at typical on the `workload` run: pads 32.2, planes 4 x 7.48, top 28.3 | R3 |
| Current density | within the technology LEF's limits | worst 0.731 of the limit (a Metal1 rail end of `VSS` at the core's east edge) | R3 |
| Antennas | the kit's rules | sign-off's check passes, but leaves out the planes' and output pads' inputs; the kit's deck with a diode counted only from its layer finds 0 markers in the chip's GDS (`scripts/antenna_strict.py`) | R3 |
| DRC | none, density after fill | plane 0; chip 0, density passes after fill | R3 |
| CI | well inside 180 minutes, aim 20 | 18.3 minutes for `.ci/run` on a clean checkout of d3e5147, with an empty HOME, beside another run; later commits change only documents | CI |
| Die | square, about 2.85 mm | 2.997 mm (the kit's bond pads sit outside the pad cells) | R3 |

The chip is not signed off: its sign-off verdict is SIGNOFF OPEN, not PASS.

What is closed: the specification, the reference model and its cases, the full RTL of both levels at
`REACH` 48 (frozen at c7d9b69), the testbench, bench, coverage and mutants at both levels, the constraints
by mode, both levels through GDS, the chip's timing ECO, seal ring and fill, the plane with SIGNOFF PASS,
every chip check of sign-off but `routing`'s top-layer item, the project's own checks in `make signoff` (flat timing,
pinout table, clock arrivals, scan shift, four-state reset, current density, utilization, the strict
antenna deck and the chip's signal layers (not yet run in `make signoff`), each with a self-test that fails on
a bad input), and CI.

What is open (`signoff/pending` gives each figure and cause):
- The specification's top signal layer (Metal5) fails at the pad ring, where the 52 signal pads' nets
  reach the kit's bond pads on TopMetal2. That limit misstates the requirement for the pads. No core net
  routes above Metal5.
- Sign-off's antenna check can't judge the top's wires into the planes' and output pads' inputs, whose
  LEFs give no gate area. This `tool:` row stays open; `scripts/antenna_strict.py` stands in for it, and the
  chip's flow puts a diode beside each plane input (run R1 had eight plane input gates over the limit).
- R3's whole chip run left `record` open because its clone predates the chip row. A later run of the
  figure checks and `record` on R3's database, at d3e5147, passed `record` (14 of 14), without the routing
  check, so the wire length was compared by hand only (+0.6%).
- The chip's `CLK` tree reaches the planes' flops 0.53 ns after the top's own flops at the slow corner
  (0.23 ns at fast; `scripts/clock_report.py` in R3), although the tree builder balances the planes' clock pins by their views' insertion delay. Flat
  timing meets setup and hold with it.
- The core is 49.5% used instead of the 52% that the statement of work fixes at RTL freeze, because the
  plane array with its channels and code ports needs the 2,271 um core (`doc/plan.rst`).
- The output FIFO's read path, from the central `u_code_read` to the east code registers, sets the chip's
  setup slack (+0.150 ns after the ECO). `doc/design_review.rst` lists it and the other known weaknesses
  and surviving mutants.

## Using it

You need the tools that this machine has on its PATH: `signoff` (the project's sign-off command, version
1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, OpenSTA,
KLayout and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Build outputs go to `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, bench and mutants at both levels, the plane's flow through placement with its checks, `signoff run --early` at both levels, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make plane-place`, `make plane-final` | the plane through placement, or to GDS |
| `make chip-place`, `make chip-final` | the chip with the plane's views, through placement or to GDS |
| `make chip-eco` | the timing ECO on the routed chip, two rounds against sign-off's parasitics, ending in the flow variant `eco` |
| `make chip-sealed` | the ECO's GDS with the kit's seal ring and fill (`eco/6_final_sealed.gds`) |
| `make signoff` | every level from the sources to GDS, `signoff run` at each level, then the project's own checks; the summary is in `build/signoff/checks/summary.txt` and fails unless every check passed |
| `make signoff-checks` | the project's own checks alone, on the databases already built |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlist, sign-off's SPEF, SDC by mode, with a manifest), each read back in a fresh session |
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
