Release 1.1 ECO
===============

Release 1.1 adds the input FIFO overflow recovery to release 1.0's routed chip as a functional ECO. The
frozen RTL, constraints and flow scripts stay as they are. ``eco/overflow/rtl.patch`` changes the video
capture, the input FIFO's ports and the dispatcher, and ``make chip-overflow`` starts from release 1.0's
chip after its timing ECO (variant ``eco``) and ends in variant ``overflow``. The runs below used the
databases of run R6 (release 1.0, commit 7fea27a), copied into the working build folder, and eight threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - What happened
   * - O1
     - a throw-away patch outside the repository (one new ``VCLK`` flop, one new ``CLK`` flop, two
       changed registers)
     - The comparison found 2 changed and 2 new registers. 93 gates were copied and 4 dead ones removed, and
       the patch routed clean. Each router pass took 12 minutes with the 127,000 fill and decap cells in
       place, so the stage now removes all fill before routing and puts it back afterwards.
   * - O2
     - ``rtl.patch``, whole cones copied
     - 1,602 gates copied and 1,201 dead. The copy took the FIFO's 64-to-1 read multiplexer with it and the
       wire length rose by 290 mm. Dropped.
   * - O3
     - ``rtl.patch``, release nets proved equal read in place of copied logic
     - Routed clean, but sign-off's gate simulation of the final netlist failed the workload (``LREQ`` never
       rose). The proof set-up had let an unproven equality be assumed inside another proof, so four release
       nets were wrongly taken as equal. Each output now has its own XOR mask, and every proved equality is
       checked again on 4,096 random patterns, which the unsound set-up failed.
   * - O4
     - ``rtl.patch``, as O3 with the sound proofs
     - ``make chip-overflow`` from the comparison to the sealed GDS in 24 minutes. The sign-off run that
       followed used release 1.0's bench, since the release 1.1 bench was not ready: 30 checks passed,
       ``mutants`` failed (83.3% against 85%, the survivors in the new logic that the old bench does not
       reach) and ``record`` failed (no rows yet).
   * - O5
     - O4's database, with the bench and model patches (commit c5f2409)
     - ``signoff run signoff/chip_overflow.toml --record -j 8``: SIGNOFF PASS, 31 checks passed, with
       ``rebuilt``, ``faults`` and ``record`` not applicable (the run wrote its 14 figures to
       ``runs/signoff.csv``). It took 58 minutes beside CI.

The ECO
-------

60 registers changed their next state and 19 are new (7 on ``VCLK``, 12 on ``CLK``). 861 nets of the new
cones were proved equal to release nets, and 168 of them are read in place of copied logic. 544 gates were
copied, with 11 buffers that take a load off release nets already at a fanout of 8, and 313 dead gates were
removed. Repair added 7 fanout buffers, routing left no violation, and the antenna repair added 17 diodes for
5 violations. Repair on sign-off's parasitics found no setup or hold miss beyond its margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R6)
     - Release 1.1 (O4)
   * - Cells added, removed (fill apart)
     - none
     - 581, 313
   * - Release cells moved, resized
     - none
     - 0, 0
   * - Clock cells added, moved, resized
     - none
     - 0
   * - Nets rerouted (sign-off's ``frozen``)
     - none
     - 1,455
   * - Wire length
     - 1,011,276 um
     - 1,054,600 um (+4.3%)
   * - Power at typical
     - 87.95 mW
     - 88.14 mW
   * - Setup, ``func``, slow / typical / fast
     - +1.003 / +0.626 / +0.386 ns
     - +1.002 / +0.625 / +0.384 ns
   * - Hold, ``func``, slow / typical / fast
     - +0.325 / +0.175 / +0.085 ns
     - +0.323 / +0.173 / +0.078 ns
   * - Video capture hold against the 1.0 ns budget, slow / typical / fast
     - +0.425 / +0.608 / +0.723 ns
     - +0.403 / +0.594 / +0.715 ns

The worst hold at fast is now a new path, from the mark flag's synchronizer to ``quiet_last`` (+0.078 ns).
The capture loses 22 ps of hold at slow, because five new capture flops share the clock leaf of
``pixel_pad[0]`` and ``pixel_pad[1]``: the only ``VCLK`` leaves with room are the short ones at the video
pads, 285 to 660 um from the new logic. The goals were set from the patch step before O4's sign-off run and
kept for O5: cells added at most 824 (the 574 cells of the patch step and 250 for buffers, 150 at the
release's own rate of one to four synthesized cells and 100 for the capture flops' long wires), cells
removed at most 313 (the dead gates), none moved or resized, and at most 1,920 nets rerouted ((824 + 313 +
400 touched nets) x 1.25, a quarter for neighbours that the router moves).

``runs/chip_overflow_eco.png`` shows the new cells in green over the chip, drawn from O4's database by
``scripts/eco_picture.tcl`` (the cells of ``6_1_fill.dump`` that ``6_0_overflow_release.dump`` lacks, fill and
decap cells apart, 598 with the diodes).

Sign-off and own checks
-----------------------

O5's verdict lines::

    PASS  frozen       7 of 7 items passed, 198 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 2871 s
    PASS  bench        18 of 18 items passed, 2932 s
    PASS  mutants      13 of 13 items passed, 3119 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS chip-overflow: 31 passed; not applicable: rebuilt, faults, record

The mutants were drawn from the capture, the input FIFO, the dispatcher and the top's own wiring, with every
other module kept as written: 28 of 30 caught (93%, bar 85%) and 19 of 20 in control logic (95%, bar 70%).
Sign-off's recorded figures: setup +0.384 ns and hold +0.078 ns (worst of all modes and corners), cell area
288,384 um2 (284,993 in release 1.0), 11,415 synthesized top cells, power 88.14 mW and wire length
1,054,640 um.

The project's own checks ran on O4's database in the same folder, one by one, not from ``make signoff``.
All nine passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO's chip
   * - flat timing (sign-off's parasitics of each corner)
     - ``func`` setup +0.822 ns at slow, +0.384 ns at fast; hold +0.072 ns at fast; ``shift`` hold +0.072 ns
   * - pinout table
     - written to the build folder only; ``doc/pinout.rst`` stays release 1.0's until release 1.1
   * - clock arrivals
     - every plane's flops within 0.09 ns of the top's registers at its pins
   * - scan shift, four-state reset
     - pass on the ECO's netlist (the new flops are outside the chains)
   * - current density, utilization, signal layers
     - pass
   * - strict antenna deck
     - 0 markers on the ECO's GDS

Weaknesses
----------

- Every release net is ``dont_touch``, the rewired ones included, since OpenROAD's repair stops (RSZ-3006)
  when a load cell is ``dont_touch``. The changed registers are left free instead, and ``dont_use`` on the
  scan flops keeps them from being resized.
- Eleven release load pins moved onto new buffers where their nets were at a fanout of 8, so those release
  paths gain one buffer's delay. Scan pins were never moved.
- Hold repair ahead of a rewired register was never exercised, because repair had nothing to fix.
- Reading release nets assumes that a database net keeps the function of the net of the same name in
  release 1.0's netlist. The proofs and sign-off's ``equiv`` on the final netlist back it.
- The 313 dead gates are listed by name in ``signoff/chip_overflow.toml``, so a changed patch fails
  ``frozen`` until the list is written again.
- The new registers are not in a scan chain.
