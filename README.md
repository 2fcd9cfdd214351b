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
come from run R4 (`runs/signoff_r4.rst`): `make signoff JOBS=8` in a clean clone of commit eacddec, run
without a stop, at the 52% outline (2,217.6 um core, 2,943.36 um die). `runs/signoff.csv` was renewed from
R4's plane with `signoff run --record` (commit 76876ff); its chip rows are still R2's, since the run of
the final chip that was to record them (R4's databases with the load ECO of 02f0b3b, in R4's clone) had
passed every check through `mutants`, `electrical` included, and was stopped before its DRC, LVS and
`record` ended. Figures marked "flow" come from the flow's own extraction, not from sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Plane sign-off | SIGNOFF PASS | SIGNOFF FAIL on `record` alone (the figures moved with the outline; 27 checks pass); its row in `runs/signoff.csv` renewed from R4 | R4 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; `electrical` (one register at 312 fF against 300 fF, which the ECO of 02f0b3b now sizes up), `levels` (the plane's record) and `record` fail | R4 |
| Core clock at the plane | 9.524 ns, slow corner, 5% derates, 0.3 ns uncertainty | setup +0.321 ns, hold +0.072 ns | R4 |
| Chip, `func` | setup and hold met at slow and fast | setup +1.003 ns at slow, +0.386 ns at fast (codes against `FCLK0`); hold +0.067 ns at fast | R4 |
| Chip, `shift` | setup and hold met at slow and fast | setup +18.69 ns, hold +0.067 ns | R4 |
| Flat timing of the whole die | met in both modes | `func` setup +1.034 ns, hold +0.083 ns; `shift` hold +0.083 ns (flow parasitics) | R4 |
| Video capture | 6.8 ns max, 1.0 ns min input delay against `VCLK` | setup +2.23 ns, hold +0.40 ns at slow; setup +2.48 ns, hold +0.12 ns at fast (flat timing, `doc/pinout.rst`) | R4 |
| Codes | 4.7 ns setup, 1.0 ns hold against `FCLK`, 10 pF | met at both corners in sign-off (worst setup +0.386 ns at fast, `CODE_M[1]`); in flat timing setup +1.03 ns, hold +0.45 ns at slow and setup +0.36 ns, hold +1.76 ns at fast (`doc/pinout.rst`) | R4 |
| Port register skew | within 3% or 0.5 ns of the mean | met for every interface (sign-off's `clocks`, `scripts/clock_report.py`) | R4 |
| `CLK` at the planes | the planes' flops level with the top's port registers (within 0.2 ns) | R4: C and M within 0.02 ns at both corners, K +0.25 ns and Y +0.55 ns late at slow (+0.08, +0.18 at fast); with the ECO's trim of 05dd49b on a copy of R4's chip (trial T1), every plane within 0.09 ns at both corners | R4, T1 |
| Clock slew | 150 ps at typical | 54.5 ps | R4 |
| Scan | four chains within 10%, none ending on a synchronizer | 1,430, 1,433, 1,433 and 1,431 flops (0.2%); shift simulation passes | R4 |
| Four-state reset | no control output unknown after reset | none unknown | R4 |
| Gate simulation | passes from three random starts and all ones | passes on both netlists | R4 |
| Throughput | at least 95 Mpix/s per plane | 95.6 Mpix/s (lines of 10,240 pixels) | bench `workload` |
| Latency | 7 `CLK` cycles from window center to output FIFO | asserted in every bench run and every plane | bench |
| Size | about 31,000 cells | 24,359 synthesized cells at `REACH` 48 (3,287 a plane, 11,211 at the top) | sign-off `size`, R4 |
| Core utilization at RTL freeze | 52% | 52.0% (2,555,797 um2 in a 2,217.6 um core) | `scripts/utilization.py`, R4 |
| Die area | at most 8,664,000 um2 | 8,663,368 um2 (2,943.36 um square) | sign-off `goals`, R4 |
| Signal layers | Metal1 to Metal5 outside the pads | 14,783 nets, 0 shapes above Metal5 | `scripts/signal_layers.py`, R4 |
| Coverage | 90% of lines and branches | plane 100%, 100%; chip 99.4%, 99.2% | R4 |
| Mutants | 85% of 30, 70% of 20 in control | plane 96.7%, 80%; chip 93.3%, 85% | R4 |
| Static drop | 1% in a plane, 2% at the chip | plane 0.07%; chip 0.64% (an estimate: the planes' power is only their own runs') | R4 |
| Power | reported | 88.1 mW at typical on the `workload` run: pads 32.2, planes 4 x 7.14, top 27.3 | R4 |
| Current density | within the technology LEF's limits | worst 0.678 of the limit | R4 |
| Antennas | the kit's rules | sign-off's check passes and now judges the top's wires into all 289 plane inputs; the output pads' inputs it can't judge, and the kit's deck with a diode counted only from its layer finds 0 markers (`scripts/antenna_strict.py`) | R4 |
| DRC | none, density after fill | plane 0; chip 0, density passes after fill | R4 |
| CI | well inside 180 minutes, aim 20 | 18.3 minutes for `.ci/run` on a clean checkout of d3e5147, with an empty HOME, beside another run; not yet measured at this outline | CI |

The chip is not signed off. R4's verdicts were SIGNOFF FAIL at both levels: `record` at both, since the
outline moved the main figures, with `levels` following the plane's, and at the chip `electrical`, by one
register's load. The ECO of commit 02f0b3b mends the load, and `runs/signoff.csv` holds R4's plane figures.
The chip's rows and a whole `make signoff` of a clean clone with both have not run yet.

What is closed: the specification, the reference model and its cases, the full RTL of both levels at
`REACH` 48 (frozen at c7d9b69), the testbench, bench, coverage and mutants at both levels, the constraints
by mode, both levels through GDS at the 52% outline, the chip's timing ECO, seal ring and fill, antenna areas in the plane's LEF so that sign-off judges the
top's wires into the planes, the project's own checks in `make signoff` (flat timing, pinout table with the
LQFP leads, clock arrivals, scan shift, four-state reset, current density, utilization, the strict antenna
deck and the chip's signal layers, each with a self-test that fails on a bad input), and CI. `make views`
is written and passed on earlier databases, not yet on a signed-off pair.

What is open (`signoff/pending` gives the sign-off items with their figures and causes):
- The chip's rows of `runs/signoff.csv`, and the clean-clone `make signoff` that closes sign-off at both
  levels with the ECO's load sizing and clock trim, have not run. In R4 every other sign-off check passed, and
  every own check but the clock report's self-test, whose fault commit 7c2f7b2 made large enough to fail it.
- Sign-off's antenna check can't judge the top's wires into the output pads' inputs, whose kit LEF gives no
  gate area. This `tool:` row stays open; `scripts/antenna_strict.py` stands in for it. The plane's LEF now
  gives its pins' antenna areas, so the wires into the planes are judged by sign-off itself.
- The `CLK` balance: in R4 planes K and Y lay 0.25 and 0.55 ns after their port registers at the slow
  corner. The ECO now trims their branches on sign-off's parasitics (trial T1 on a copy of R4's chip: every
  plane within 0.09 ns), but no whole run has it yet.
- The output FIFO's read paths and the other known weaknesses and surviving mutants are listed in
  `doc/design_review.rst`.
- Release 1.0 (the release run, `signoff run --release` at both levels and `make views` on its databases) is
  not made.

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
| `make release` | `make signoff`, then `signoff run --release` at both levels beside `make views`; fails unless all four passed |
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
