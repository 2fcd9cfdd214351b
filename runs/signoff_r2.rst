Sign-off run R2
===============

R2 is ``make signoff JOBS=8`` from a clean clone of commit 5a4c31f, with ``build/`` linked to an empty
folder. It ran from 07:50 to 10:27 without a stop, and is the first whole run with the fixes of commit
49aabe3 (bracket-free buffer names, the ECO's database written before extraction, two ECO rounds).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 10 min
     - 3,287 cells
   * - Chip, synthesis to GDS
     - 30 min
     - 17,832 cells, no overflow, 0 router violations
   * - Timing ECO, two rounds
     - 26 min
     - round 1: shift hold -0.013 to +0.099 ns (2 buffers), func setup -1.087 to +0.068 ns on sign-off's
       parasitics (5 cells sized, 3 pin swaps), 19 nets routed again; round 2: func setup -0.181 to +0.297 ns
       (1 cell sized, 2 pin swaps), 10 nets routed again; 0 router violations after each
   * - Seal ring and fill
     - 4 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``
     - 15 min
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/chip.toml``
     - 58 min
     - SIGNOFF OPEN: 29 checks pass; ``routing`` (top_layer) and ``record`` fail, both in ``signoff/pending``
   * - ``make signoff-checks``
     - 14 min
     - all 14 pass

The ECO's two rounds gave the same figures as the trial on a copy of R1's chip (``signoff_r1.rst``), cell
for cell: the flow is repeatable at a pinned thread count.

Plane
-----

The same plane as R1 and P5 (``build/signoff/plane/report.json``)::

    setup_slack_ns=0.186 hold_slack_ns=0.033 synth_cells=3287 power_mw=7.48 bench_mpix_s=95.6

Chip
----

::

    PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings placement macros
          grid antenna power ir drc lvs corners parasitics slack clocks electrical sdc constrained
          exceptions levels goals
    OPEN  routing      5 of 6     top_layer: 52 pad nets on TopMetal2 (signoff/pending)
    OPEN  record       0 of 1     no chip row in runs/signoff.csv (signoff/pending)
    N/A   frozen rebuilt faults

    setup_slack_ns=0.197 hold_slack_ns=0.099 (func, slow and fast)
    shift: setup +19.18 ns, hold +0.099 ns
    power_mw=90.48 (typical, workload: pads 32.2, planes 4 x 7.48, top 28.3)
    ir_drop_pct=0.68 on VDD, 0.43 on VSS (static, the planes at their own runs' power)
    clock_slew_ps=70.45 wire_length_um=1.1377e+06 cell_area_um2=328,655 drc_violations=0

Every miss of R1 is gone: ``slack`` passes with the read path at +0.197 ns, ``parasitics`` annotates all
17,411 loaded nets, ``power`` and ``ir`` run and pass, and the routing check finds no minimum-area or
spacing marker. The kit's deck found no marker outside the black boxes, with the plane's passing run
matching its GDS. Sign-off did not count 939 markers inside the black boxes where a bond pad meets its I/O
cell (``Pad.fR`` on Metal2 to TopMetal2), which lie in the kit's own cells.

Sign-off's ``antenna`` check passed, with the note that it leaves out the inputs of the planes and of the
output pads, whose LEFs give no ``ANTENNAGATEAREA``. The kit's antenna deck, changed so that a diode counts
only from the layer that joins it to the gate (``scripts/antenna_strict.py``, commit 0cdebf9), had found
eight input-buffer gates inside the planes over the ratio of 200 in R1's chip: ``in_valid``, ``in_flush`` and
``test_mode`` at ratios of 224 to 1,059, each on the top's wire into the plane pin. Run on R2's GDS after
R2 ended, it found the same 70 markers (26 minutes). Commit 0cdebf9 puts a diode beside each plane input before global routing; a trial route
of R2's clock-tree database with it had no marker (``chip_routed.rst``, trial A1).

The chip row of ``runs/signoff.csv`` was recorded from R2's database with ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``.

Own checks
----------

Every check and self-test passed (``build/signoff/checks/summary.txt``)::

    flat timing   func setup +0.827 ns at slow, hold +0.015 ns at fast; shift hold +0.015 ns
    scan shift    chains of 1,433, 1,433, 1,433 and 1,428 flops, every pattern out as shifted in
    clocks        every port register and code pad within its limit
    current       worst 0.644 of the technology LEF's limit
    utilization   49.5% (2,555,797 um2 of cells and SRAMs in the 2,271.36 um core)

``check_summary.sh`` still failed the run, since it counts the chip's OPEN as a miss.
