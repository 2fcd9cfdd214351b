Sign-off run R3
===============

R3 is ``make signoff JOBS=8`` from a clean clone of commit 0cdebf9, with ``build/`` linked to an empty
folder. It is R2's flow with an antenna diode beside each plane input before global routing, and with
``scripts/antenna_strict.py`` in the checks. It started at 09:25, beside R2's chip sign-off, and ran without a
stop. The clone stayed at 0cdebf9 throughout, so its ``signoff/pending`` still held the ``record`` row that
commit d3e5147 later dropped.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 10 min
     - 3,287 cells, the same plane as R2
   * - Chip, synthesis to GDS
     - 28 min
     - 18,177 cells placed (R2: 17,832): 300 plane input diodes, and 166 diodes from the router's own repair;
       no overflow, 0 router violations
   * - Timing ECO, two rounds
     - 28 min
     - round 1: shift hold -0.015 to +0.104 ns (2 buffers), func setup -1.151 to +0.224 ns on sign-off's
       parasitics (5 cells sized, 2 pin swaps), 17 nets routed again; round 2 found +0.150 ns, over nothing
       to repair at its 0.1 ns margin, and changed nothing
   * - Seal ring and fill
     - 5 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``, beside the strict antenna deck
     - 16 min
     - SIGNOFF PASS, 29 checks
   * - ``scripts/antenna_strict.py`` on the ECO's GDS
     - 23 min
     - PASS, 0 markers
   * - ``signoff run signoff/chip.toml``
     - 56 min
     - SIGNOFF OPEN: 29 checks pass; ``routing`` (top_layer) and ``record`` fail, both in the clone's
       ``signoff/pending``
   * - ``make signoff-checks``
     - 12 min
     - all 15 pass, with their self-tests

Plane
-----

The same plane as R1 and R2 (``build/signoff/plane/report.json``)::

    setup_slack_ns=0.186 hold_slack_ns=0.033 synth_cells=3287 power_mw=7.48 bench_mpix_s=95.6
    mutants 96.7%, control 80%; lines and branches 100%

Chip
----

::

    PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings placement macros
          grid antenna power ir drc lvs corners parasitics slack clocks electrical sdc constrained
          exceptions levels goals
    OPEN  routing      5 of 6     top_layer: 52 pad nets on TopMetal2 (signoff/pending)
    OPEN  record       0 of 1     no chip row in the clone's runs/signoff.csv (its signoff/pending)
    N/A   frozen rebuilt faults

    func:  setup +0.150 ns at slow, hold +0.112 ns at fast
    shift: setup +19.27 ns, hold +0.103 ns at fast
    power_mw=90.52 (typical, workload: pads 32.2, planes 4 x 7.48, top 28.3)
    ir_drop_pct=0.68 on VDD, 0.43 on VSS (static, the planes at their own runs' power: an estimate)
    clock_slew_ps=70.8 wire_length_um=1.1450e+06 cell_area_um2=331,101 drc_violations=0

Sign-off's ``antenna`` check passed with its note that the planes' and output pads' inputs were left out; the
strict deck found no marker in the whole GDS. Sign-off's DRC did not count 939 markers inside the black
boxes where a bond pad meets its I/O cell (``Pad.fR``, a recommended exit length, in the kit's own cells).

R3's main figures lie within 2% of the chip row that commit d3e5147 recorded from R2's database (setup
0.047 ns apart against 0.19 ns, cell area +0.7%, wire length +0.6%, power +0.04%). After the run, the clone
was moved to d3e5147 and ``signoff run --only size,placement,slack,power,bench,exceptions,constrained,record``
ran on R3's database (17 minutes): ``record`` passed, 14 of 14 items. That run left out the routing check, so
the wire length was not compared there.

The read path ``u_code_read.rd_addr[2]`` to ``u_port_east.code_low[2]`` still sets the setup slack. It met
+0.150 ns after one round here, against +0.197 ns after two in R2: the diodes moved its neighbours.

Own checks
----------

Every check and self-test passed (``build/signoff/checks/summary.txt``); ``check_summary.sh`` failed the run
only on the chip's OPEN::

    antenna       0 markers in the ECO's GDS, the kit's deck with a diode counted only from its layer
    flat timing   func setup +0.785 ns at slow, hold +0.015 ns at fast; shift hold +0.015 ns
    scan shift    chains of 1,433, 1,433, 1,433 and 1,428 flops, every pattern out as shifted in
    four-state    no output unknown at any of 6,960 samples
    clocks        every port register and code pad within its limit
    current       worst 0.731 of the technology LEF's limit, a Metal1 rail end of VSS at the core's east
                  edge (2634.11 to 2640.53, 1436.40 um); R2's worst was 0.644 at (1004.48, 1413.72)
    utilization   49.5% (2,555,797 um2 of cells and SRAMs in the 2,271.36 um core)
    pinout        doc/pinout.rst, generated at 0cdebf9 from the ECO's database

The picture ``chip_final.png`` is R3's chip after the ECO, drawn by ``scripts/layout_picture.tcl``.

