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
come from run R1 (`runs/signoff_r1.rst`): `make signoff` in a clean clone of commit 4f1ab2a, stopped in the
chip's timing ECO and resumed at 1a69c01, with the pending rows of 24c62c1. The plane's figures are those of
R1's plane, which is the same as run P5. Figures marked "flow" come from the flow's own extraction, not from
sign-off. Commit 49aabe3 fixes the causes of R1's new chip misses (below), which trials on copies of R1's
routed chip confirm, but it has not had a whole run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Plane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R1 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack, parasitics, power, static drop, routing, DRC and record miss | R1 |
| Core clock at the plane | 9.524 ns, slow corner, 5% derates, 0.3 ns uncertainty | setup +0.186 ns, hold +0.033 ns | R1 |
| Chip, `func` | setup and hold met at slow and fast | setup -0.181 ns at slow (one output FIFO read path), hold +0.099 ns at fast | R1 |
| Chip, `shift` | setup and hold met at slow and fast | setup +19.18 ns, hold +0.099 ns | R1 |
| Flat timing of the whole die | met in both modes | `func` setup +0.487 ns, hold +0.015 ns; `shift` hold +0.015 ns (flow parasitics) | R1 |
| Video capture | 6.8 ns max, 1.0 ns min input delay against `VCLK` | setup +2.08 ns, hold +0.47 ns at slow (flat timing, `doc/pinout.rst`) | R1 |
| Codes | 4.7 ns setup, 1.0 ns hold against `FCLK`, 10 pF | met at both corners in sign-off; worst setup +0.38 ns at fast, hold +0.33 ns at slow in flat timing (`doc/pinout.rst`) | R1 |
| Port register skew | within 3% or 0.5 ns of the mean | met for every interface (`scripts/clock_report.py`) | R1 |
| Clock slew | 150 ps at typical | 70.5 ps | R1 |
| Scan | four chains within 10%, none ending on a synchronizer | 1,433, 1,433, 1,433 and 1,428 flops (0.3%); shift simulation passes | R1 |
| Four-state reset | no control output unknown after reset | none unknown | R1 |
| Gate simulation | passes from three random starts and all ones | passes on both netlists | R1 |
| Throughput | at least 95 Mpix/s per plane | 95.6 Mpix/s (lines of 10,240 pixels) | bench `workload` |
| Latency | 7 `CLK` cycles from window center to output FIFO | asserted in every bench run and every plane | bench |
| Size | about 31,000 cells | 24,307 synthesized cells at `REACH` 48 (3,287 a plane, 11,159 at the top) | `scripts/utilization.py`, R1 |
| Core utilization at RTL freeze | 52% | 49.5% (2,555,797 um2 in a 2,271.36 um core) | `scripts/utilization.py`, R1 |
| Coverage | 90% of lines and branches | plane 100%, 100%; chip 99.4%, 99.2% | R1 |
| Mutants | 85% of 30, 70% of 20 in control | plane 96.7%, 80%; chip 93.3%, 85% | R1 |
| Static drop | 1% in a plane, 2% at the chip | plane 0.07%; chip 0.47% on a copy of R1's database with the buffer names fixed (an estimate: the planes' power is only their Liberty's) | R1 |
| Power | reported | 60.5 mW at typical on the `workload` run, on the same copy | R1 |
| Current density | within the technology LEF's limits | worst 0.644 of the limit | R1 |
| DRC | none, density after fill | plane 0; chip: one Metal2 spacing marker (M2.b), density passes after fill | R1 |
| CI | well inside 180 minutes, aim 20 | 18.9 minutes for `.ci/run` on a clean checkout of 765cab6, with an empty HOME, beside other runs | CI |
| Die | square, about 2.85 mm | 2.997 mm (the kit's bond pads sit outside the pad cells) | R1 |

The chip is not signed off.

What is closed: the specification, the reference model and its cases, the full RTL of both levels at
`REACH` 48 (frozen at c7d9b69), the testbench, bench, coverage and mutants at both levels, the constraints
by mode, both levels through GDS, the chip's timing ECO, seal ring and fill, the plane with SIGNOFF PASS, the
project's own checks in `make signoff` (flat timing, pinout table, clock arrivals, scan shift, four-state
reset, current density, utilization, each with a self-test that fails on a bad input), and CI. The slew,
clock-slew and gate simulation misses of run C10 are gone in R1.

What is open (`runs/signoff_r1.rst` gives each cause):
- The chip is not signed off. In R1, one output FIFO read path misses setup by 0.181 ns after one ECO
  round. The plane output buffers' names held brackets, which left 48 nets without sign-off parasitics, so
  power and static drop could not run. The ECO wrote its database after an extraction, which dropped the
  router's minimum-area patches (9,731 markers in sign-off's routing check). Commit 49aabe3 fixes all three:
  two ECO rounds closed the read path on a copy of R1's chip (+0.197 ns), and renamed nets passed the
  parasitics check. A whole run of that commit is still to come, so `signoff/pending` now lists only what
  those trials did not clear.
- R1's one Metal2 spacing marker (M2.b, at 1711.30, 1601.27 um) is a notch in a net that the ECO did not
  touch, most likely another dropped patch: neither sign-off's routing check nor the kit's deck found it on
  the two-round copy.
- The specification's top signal layer (Metal5) fails at the pad ring, where the 52 signal pads' nets
  reach the kit's bond pads on TopMetal2. That limit misstates the requirement for the pads and stands in
  `signoff/pending`.
- `runs/signoff.csv` has no chip row yet, so the chip's record check stays open.
- The chip's `CLK` tree reaches the planes' flops 0.54 ns after the top's own flops at the slow corner
  (0.24 ns at fast), although the tree builder balances the planes' clock pins by their views' insertion
  delay. Flat timing meets setup and hold with it.
- The core is 49.5% used instead of the 52% that the statement of work fixes at RTL freeze, because the
  plane array with its channels and code ports needs the 2,271 um core (`doc/plan.rst`).
- Surviving mutants at both levels are listed with their reasons in `doc/design_review.rst`.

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
