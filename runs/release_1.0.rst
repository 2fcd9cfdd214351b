Release 1.0 (run R6)
====================

Release 1.0 is commit 7fea27a. Run R6 is ``make release JOBS=8`` from a clean clone of that commit, with
``build/`` linked to an empty folder: ``make signoff`` (both levels from the sources to GDS with the ECO,
seal ring and fill, ``signoff run`` at each level and the project's own checks), then ``signoff run
--release`` at both levels beside ``make views``. It started at 21:27, ran without a stop and ended at 00:14, 2 h 47 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 8 min
     - 3,287 cells
   * - Chip, synthesis to GDS
     - 20 min
     - 15,327 cells placed; 48 clock balance buffers, 130 hold buffers after the tree and 44 in shift
   * - Timing ECO, two rounds
     - 17 min
     - round 1: clock trim took 3 delay buffers off K's branch and 6 off Y's, 2 hold buffers mended shift
       hold (-0.213 to +0.084 ns), one register sized up for its load; round 2 changed nothing
   * - Seal ring and fill
     - 9 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``, beside the strict antenna deck
     - 13 min
     - SIGNOFF PASS, 28 checks pass
   * - ``scripts/antenna_strict.py`` on the ECO's GDS
     - 21 min
     - PASS, 0 markers
   * - ``signoff run signoff/chip.toml``
     - 43 min
     - SIGNOFF PASS, 30 checks pass
   * - ``make signoff-checks``
     - 11 min
     - 18 of 18 pass
   * - ``signoff run signoff/plane.toml --release``
     - 23 min
     - SIGNOFF PASS, 28 checks pass, with the kit's extra DRC rules
   * - ``signoff run signoff/chip.toml --release``
     - 44 min
     - SIGNOFF PASS, 30 checks pass
   * - ``make views``
     - 3 min
     - PASS: 11 views a level, each read back; its self-test passes

The databases are bit for bit those of run R5 (commit 333dec6, the same flow): the chip's and the plane's
``6_final.odb`` and the chip's DEF have the same checksums, and every figure below equals R5's. The clone had
no copy of the specification's locked files beside it, so ``lock`` was not applicable there; ``signoff lock``
passes in the working tree.

Verdicts
--------

::

    SIGNOFF PASS plane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
    check summary: PASS 20 of 20 checks passed
    SIGNOFF PASS plane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS chip: 30 passed; not applicable: lock, frozen, rebuilt, faults               (--release)
    views: PASS plane and chip in build/views
    release: make signoff 0, plane release 0, chip release 0, views 0

Figures
-------

::

    plane  setup_slack_ns=0.321 hold_slack_ns=0.072 synth_cells=3287 cell_area_um2=98,751 power_mw=7.14
           die 800 x 933.66 um; wire 200,847 um; clock slew 41.5 ps; mutants 96.7%, control 80%
    chip   func:  setup +1.003 ns at slow (+0.386 ns at fast, CODE_M[1] against FCLK0), hold +0.084 ns
           shift: setup +19.30 ns, hold +0.084 ns at fast
           die 2,943.36 um square (8,663,368 um2, goal at most 8,664,000); core 2,217.6 um
           cell_area_um2=284,993 wire_length_um=1,011,276 clock_slew_ps=54.5 drc_violations=0
           power_mw=87.95 at typical on the workload run: pads 32.2, planes 4 x 7.14, top 27.2
           ir_drop_pct=0.64 (static, the planes at their own runs' power: an estimate)

Own checks::

    antenna       0 markers in the ECO's GDS
    flat timing   func setup +1.034 ns at slow (+0.364 ns at fast), hold +0.083 ns at fast; shift hold
                  +0.083 ns
    pinout        doc/pinout.rst, generated at 7fea27a; no negative pad slack at either corner
    clocks        every port register and code pad within its limit; each plane's flops within 0.09 ns of
                  its port registers at both corners
    scan shift    chains of 1,430, 1,433, 1,433 and 1,431 flops, every pattern out as shifted in
    four-state    no output unknown at any of 6,960 samples
    current       worst 0.678 of the technology LEF's limit
    utilization   52.0%
    signal layers 14,770 nets read, 0 shapes above Metal5 outside the pads' pins and bond pads

What is open
------------

One row stands in ``signoff/pending``, ``chip:antenna:gds_strict``. Sign-off's antenna check notes that it
could not judge the inputs of the output pads and the bond pads, for want of ``ANTENNAGATEAREA`` in the kit's
LEF, and that nothing fails under the row. The fault is the kit's view, which is not mended, so the row
stays and the strict deck stands in for it.

The views read back with every loaded net annotated and no warning: the chip's at slow, typical and fast
(worst setup +1.003, +0.626 and +0.386 ns in ``func``, hold +0.325, +0.174 and +0.084 ns), the plane's
with the figures above.

Not checked in this run: the kit's extra DRC rules at the chip (sign-off leaves them out of a design of over
10,000 cells, release included), the inside of the kit's pads, bond pads and SRAMs, which both decks treat
as black boxes, and power and drop with the planes' own activity in the chip's workload (each plane counts
with its own run's power).
