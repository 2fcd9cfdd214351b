Sign-off run R4
===============

R4 is ``make signoff JOBS=8`` from a clean clone of commit eacddec, with ``build/`` linked to an empty
folder: the first whole run at the 52% outline, with the plane's antenna areas in its LEF, the balanced
``CLK`` tree, shift hold at 0.1 ns and the signal-layer check. It started at 15:15 and ran without a stop.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 10 min
     - 3,287 cells; 83 of 83 pins given antenna areas in its LEF
   * - Chip, synthesis to GDS
     - 19 min
     - 15,341 cells placed; clock balance: 48 buffers, 13 at the root of the top's tree; 130 hold buffers
       after the tree and 44 in shift; no overflow, 0 router violations
   * - Timing ECO, two rounds
     - 25 min
     - round 1: shift hold -0.213 to +0.067 ns on sign-off's parasitics (6 buffers, on the top's scan link
       into ``u_plane_y/scan_in``), func setup +1.017 ns with nothing to repair; round 2 changed nothing
   * - Seal ring and fill
     - 5 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``, beside the strict antenna deck
     - 15 min
     - SIGNOFF FAIL on ``record`` alone: 27 checks pass
   * - ``scripts/antenna_strict.py`` on the ECO's GDS
     - 23 min
     - PASS, 0 markers
   * - ``signoff run signoff/chip.toml``
     - 49 min
     - SIGNOFF FAIL: 27 checks pass; ``electrical``, ``levels`` and ``record`` fail
   * - ``make signoff-checks``
     - 17 min
     - 17 of 18 pass; the clock report's self-test fails

The clone had no copy of the specification's locked files beside it, so ``lock`` was not applicable there;
``signoff lock`` passes in the working tree.

Plane
-----

::

    setup_slack_ns=0.321 hold_slack_ns=0.072 synth_cells=3287 cell_area_um2=98,751 power_mw=7.14
    die 800 x 933.66 um; wire 200,847 um (Metal2 70,350, Metal3 112,829, Metal4 17,669)
    mutants 96.7%, control 80%; lines and branches 100%; clock slew 41.5 ps
    record: core and die area, power and wire length moved with the outline, beyond 2% of the old row

Chip
----

::

    PASS  design size structure crossings equiv placement antenna coverage parasitics slack corners bench
          constrained clocks exceptions sdc lvs power macros grid gatesim rtl ir mutants routing drc goals
    FAIL  electrical   capacitance: u_registers.plane_byte[10]$_DFF_PN0_/Q drives 312.1 fF (at most 300),
                       slow corner, both modes
    FAIL  levels       the plane's report says FAIL (its record)
    FAIL  record       cell area, core and die area, power and wire length moved with the outline
    N/A   lock frozen rebuilt faults

    func:  setup +1.003 ns at slow (+0.386 ns at fast, CODE_M[1] against FCLK0), hold +0.067 ns at fast
    shift: setup +18.69 ns, hold +0.067 ns at fast
    die 2,943.36 um square (8,663,368 um2, goal at most 8,664,000); core 2,217.6 um
    cell_area_um2=285,470 wire_length_um=1,011,756 (Metal5 74,943) clock_slew_ps=54.5 drc_violations=0
    power_mw=88.12 at typical on the workload run: pads 32.2, planes 4 x 7.14, top 27.3
    ir_drop_pct=0.64 (static, the planes at their own runs' power: an estimate)

The capacitance miss is a register that feeds the ``plane_byte`` inputs of all four planes. The flow had
repaired loads to 60% of their limits on its own extraction, which read this net lighter than sign-off's.
Commit 02f0b3b makes the ECO size up each core cell over its capacitance limit on sign-off's parasitics; on a
copy of R4's chip it sized the register to ``sg13g2_sdfrbpq_2``, and ``signoff run --only electrical,slack``
passed (setup +0.386 ns, hold +0.067 ns).

Before the ECO, sign-off's parasitics gave a hold miss of -0.213 ns at the slow corner in both modes, on the
top's scan link ``u_registers.table_y[33]`` to ``u_plane_y/scan_in``: the plane's scan input asks 1.44 ns of
hold behind its clock pin, and the balanced tree now clocks the top's register 0.8 ns after that pin. The
ECO's shift hold session repaired it with 6 buffers.

Own checks
----------

::

    antenna       0 markers in the ECO's GDS, the kit's deck with a diode counted only from its layer
    flat timing   func setup +1.034 ns at slow (+0.364 ns at fast), hold +0.083 ns at fast; shift hold
                  +0.083 ns (R3: hold +0.015 ns)
    scan shift    chains of 1,430, 1,433, 1,433 and 1,431 flops, every pattern out as shifted in
    four-state    no output unknown at any of 6,960 samples
    clocks        every port register and code pad within its limit; the planes' flops lie +0.190 ns
                  from the top's flops at slow and +0.050 ns at fast (R3: +0.53 and +0.23)
    current       worst 0.678 of the technology LEF's limit
    utilization   52.0% (2,555,797 um2 of cells and SRAMs in the 2,217.6 um core)
    signal layers 14,783 nets read (725 clock), 0 shapes above Metal5 outside the pads' pins and bond pads
    pinout        doc/pinout.rst, generated at eacddec from the ECO's database, with the LQFP leads

The clock report's self-test failed: its bad input, 50 kohm resistors on the leaf clock net of the east code
registers, moved them only 0.45 ns against the 0.5 ns limit, since at this outline their leaf net is short.
Commit 7c2f7b2 makes the resistors 500 kohm; the self-test then passed on R4's netlist and SPEF.

Clock balance, per plane
------------------------

``scripts/clock_report.py`` compared the planes' flops with all of the top's ``CLK`` flops in R4. Commit
b72e030 adds a table of each plane against the top's registers at its pins (those that launch into its
inputs or capture from its outputs); run afterwards on R4's routed netlist and SPEF (the ECO's first round,
which the second left unchanged), it reads, plane flops less the top's port registers, in ns::

    plane   slow     fast     after the tree step (flow's estimate)
    C       +0.014   -0.005   +0.033   -0.042
    M       +0.005   -0.016   +0.004   -0.075
    K       +0.250   +0.077   +0.126   -0.100
    Y       +0.549   +0.175   +0.170   -0.222

C and M are level. K and Y, the west planes, are late at the slow corner: routed, every clock arrival came
earlier than the tree step's placement estimate, the top's leaf wires to K's and Y's port registers by 0.55
to 0.7 ns and the planes' buffered trunk by 0.35 to 0.45 ns, so the delay buffers on those two branches (8 and
12) are too many.

Commit 05dd49b trims them in the timing ECO: on the routed chip, with sign-off's parasitics, it takes off the
last delay buffers of a late branch. Trial T1 ran the ECO of that commit on a copy of R4's chip (the ECO's
first round as its source, sign-off's parasitics of it): it took 3 buffers off K's branch and 6 off Y's,
sized the overloaded register, needed no further hold buffer (shift hold +0.084 ns), and left func setup at
+1.017 ns. The clock report on T1's routed netlist and SPEF then read::

    plane   slow     fast
    C       +0.014   -0.005
    M       +0.005   -0.016
    K       -0.044   -0.057
    Y       -0.036   -0.088
    all planes' flops against the top's flops: -0.030 ns slow, -0.049 ns fast

T1 is a trial on a copy; the whole run of that commit is still to come.

The picture ``chip_place_r4.png`` is R4's placement, drawn by ``scripts/layout_picture.tcl``. R4's chip
after the ECO was in ``chip_final.png`` until R5 redrew it.

R4's chip after the load ECO
----------------------------

After R4, its clone was moved to b72e030 and ``make chip-sealed`` ran the two ECO rounds again on R4's routed
chip (the ECO sized the overloaded register; round 2 changed nothing), then ``signoff run signoff/chip.toml
--record -j 8`` and ``make signoff-checks``. Every own check and self-test passed, the clock report's
included, and the pinout table was regenerated from this database. The sign-off run had passed 25 checks
(``electrical`` among them) when it was stopped, after 66 minutes, before ``drc``, ``lvs``, ``levels``,
``goals`` and ``record`` ended, so it recorded nothing and gave no verdict.
