Sign-off run R5
===============

R5 is ``make signoff JOBS=8`` from a clean clone of commit 333dec6, with ``build/`` linked to an empty
folder. It is the first whole run with the ECO's load sizing and clock trim, and it built the databases
from which the chip's rows of ``runs/signoff.csv`` were recorded. It started at 19:25, ran without a stop and ended at 21:33.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 7 min
     - the same figures as R4 to the last digit
   * - Chip, synthesis to GDS
     - 17 min
     - 15,327 cells placed; clock balance: 48 buffers (13 at the root of the top's tree, 8 on K's branch,
       12 on Y's); 130 hold buffers after the tree and 44 in shift
   * - Timing ECO, two rounds
     - 18 min
     - round 1: clock trim took 3 delay buffers off K's branch and 6 off Y's, 2 hold buffers mended shift
       hold (-0.213 to +0.084 ns), one register sized up for its load; round 2 changed nothing
   * - Seal ring and fill
     - 9 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``, beside the strict antenna deck
     - 16 min
     - SIGNOFF PASS, 28 checks pass
   * - ``scripts/antenna_strict.py`` on the ECO's GDS
     - 23 min
     - PASS, 0 markers
   * - ``signoff run signoff/chip.toml``
     - 50 min
     - SIGNOFF FAIL on ``record`` alone: 29 checks pass
   * - ``make signoff-checks``
     - 11 min
     - 18 of 18 pass

The clone had no copy of the specification's locked files beside it, so ``lock`` was not applicable there;
``signoff lock`` passes in the working tree.

Chip
----

::

    PASS  design size structure crossings equiv placement antenna coverage parasitics slack corners bench
          constrained clocks exceptions sdc lvs power macros grid gatesim rtl ir mutants routing drc
          electrical levels goals
    FAIL  record       cell area, core and die area, power and wire length, against R2's rows
    N/A   lock frozen rebuilt faults

    func:  setup +1.003 ns at slow (+0.386 ns at fast, CODE_M[1] against FCLK0), hold +0.084 ns at fast
    shift: setup +19.30 ns, hold +0.084 ns at fast
    cell_area_um2=284,993 wire_length_um=1,011,276 clock_slew_ps=54.5 drc_violations=0
    power_mw=87.95 at typical on the workload run: pads 32.2, planes 4 x 7.14, top 27.2
    ir_drop_pct=0.64 (static, the planes at their own runs' power: an estimate)

Only ``record`` failed, since the chip's rows were still R2's. While the chip's sign-off ran, ``signoff run
signoff/chip.toml --only size,placement,routing,power,slack,constrained,exceptions,record --record -j 4``
ran on R5's databases from a second clone of the same commit (its own ``--out``), and its rows were
committed as 9eb1c23::

    figures: synth_cells=11211 die_area_um2=8.6634e+06 core_area_um2=4.9122e+06 cell_area_um2=2.8499e+05
    wire_length_um=1.0113e+06 power_mw=87.946 period_ns=9.524 setup_slack_ns=0.38571 hold_slack_ns=0.084463
    timed_endpoints=10913 exceptions=26 excepted_endpoints=408 max_delays_ns=37.941

The plane's release bars (``signoff run signoff/plane.toml --release -j 3``, with the kit's extra rules,
since the plane has under 10,000 cells) also ran on R5's plane from that clone, and gave SIGNOFF PASS.

The antenna check's notes::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut30mA,
          sg13g2_IOPadOut16mA, bondpad_70x70
    note: nothing fails under the pending row chip:antenna:gds_strict in signoff 1.6d: remove the row
          if its fault is mended

The fault is not mended: the kit's pad LEF still gives no gate area, so the row stays, with the strict deck
standing in.

Clock balance
-------------

The tree step placed 8 delay buffers on K's branch and 12 on Y's, as in R4. Routed, K's and Y's flops lay
+0.318 and +0.625 ns after their port registers at slow. The trim, on sign-off's parasitics, took off 3 and
6 buffers, after which ``scripts/clock_report.py`` read, plane flops less the top's port registers, in ns::

    plane   slow     fast
    C       +0.014   -0.005
    M       +0.005   -0.016
    Y       -0.038   -0.089
    K       -0.044   -0.058
    all planes' flops against the top's flops: -0.031 ns slow, -0.050 ns fast

Every plane is within 0.09 ns of its port registers at both corners, as trial T1 had read on R4's chip.

Own checks
----------

::

    antenna       0 markers in the ECO's GDS
    flat timing   func setup +1.034 ns at slow (+0.364 ns at fast), hold +0.083 ns at fast; shift hold
                  +0.083 ns
    scan shift    chains of 1,430, 1,433, 1,433 and 1,431 flops, every pattern out as shifted in
    four-state    no output unknown at any of 6,960 samples
    clocks        every port register and code pad within its limit
    current       worst 0.678 of the technology LEF's limit
    utilization   52.0% (cells and SRAMs in the 2,217.6 um core)
    signal layers 0 shapes above Metal5 outside the pads' pins and bond pads

Every self-test failed its bad input as it must. The picture ``chip_final.png`` is R5's chip after the ECO,
drawn by ``scripts/layout_picture.tcl``.
