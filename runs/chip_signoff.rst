Chip: first routed pass
=======================

Run C4 took the chip of commit 9ee8ae6 through routing and GDS with ``make chip-final``, on the plane of
run P3. Global routing ended with no overflow (5.5% of the capacity used) and detailed routing with 0
violations. The GDS has no seal ring and no fill yet. The whole ``signoff run signoff/chip.toml`` was
started on it. These are its results as far as it had run when this record was written::

    PASS  structure    6 of 6 items passed
    FAIL  equiv        5 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    9 of 9 items passed
    PASS  placement    3 of 3 items passed
    FAIL  electrical   9 of 19 items passed
    FAIL  slack        28 of 36 items passed
    ERROR lvs          25 of 26 items passed
    PASS  grid         11 of 11 items passed
    PASS  power        6 of 6 items passed
    FAIL  clocks       17 of 19 items passed
    PASS  bench        16 of 16 items passed
    PASS  sdc          23 of 23 items passed

The gate simulation, coverage, mutants, routing, DRC, IR drop and levels checks had not finished.

What failed, and the next step for each:

- ``equiv``: the planes' scan inputs, rewired through the top's chain, differed from the synthesized
  netlist. A plane reads its scan input only in shift, so ``[[inserted]]`` now holds it too, and
  ``equiv`` passes on the same database.
- ``slack``: ``func`` setup -1.58 ns at slow, from the table read's address register to the per-plane
  byte registers (the flow's estimate had +0.06 ns), and ``func`` hold -1.06 ns on the scan link that the
  chain draws from the ``VCLK`` reset synchronizer to the ``PCLK`` one. In ``shift``, setup -1.08 ns to
  ``FCLK0`` and hold -0.50 ns on 37 endpoints, as the first tree run showed. Since this run the table
  index has a copy beside each plane (run C5 meets ``CLK`` after placement); the chain still wants its
  domain changes ordered or held by lockup latches.
- ``electrical``: the ``TEST_MODE`` pad drives the clock muxes' selects unbuffered (2.2 ns against 1.2),
  and the address fan-out nets carry up to 495 fF. The top needs slew repair after routing.
- ``clocks``: 376 ps of clock slew at typical on ten code register clock pins behind the ``PCLK`` test mux.
- ``lvs``: the plane inside the chip is P3's GDS, which has no passing run of its own. The chip must be
  rebuilt on the plane that passed (P4).

These misses stand in ``signoff/pending``. The layout picture is ``chip_route.png``.
