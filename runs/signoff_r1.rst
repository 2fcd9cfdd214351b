Sign-off run R1
===============

R1 is the first ``make signoff JOBS=8`` from a clean clone of the repository, with ``build/`` linked to an
empty folder. It started at commit 4f1ab2a (03:16) and built the plane and the chip through routing. In the
chip's timing ECO it was stopped, because sign-off's input to the ECO showed a shift hold miss of 13 ps
(a scan link that the repair at global routing had sped up), which the ECO did not yet repair. Commit
1a69c01 added a shift hold session to the ECO. The clone was moved forward to it and ``make signoff``
started again in the same folder at 04:17. The plane's and the chip's flow results were up to date, since no
input of theirs had changed, so the second start ran the ECO, the seal ring and fill, both ``signoff run``
and the project's checks. It also streamed the plane's and the chip's GDS again (the same layout with a new
header date), before the plane's sign-off hashed the plane's file. Before the chip's sign-off began, a
preview of its timing checks on the ECO's database (``--only clocks,slack,electrical,gatesim``) brought the
pending rows up to date (commit 24c62c1). The run ended at 05:47 with the summary failing on the chip.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Plane, synthesis to GDS, and its views
     - 13 min
     - 3,287 cells
   * - Chip, synthesis to GDS
     - 30 min
     - 17,832 cells, no overflow, 0 router violations
   * - Timing ECO, one round (``make chip-eco`` of 1a69c01)
     - 12 min
     - shift hold -0.013 to +0.099 ns (2 buffers); func setup -1.087 to +0.068 ns on sign-off's parasitics
       (5 cells sized, 3 pin swaps), 19 nets routed again
   * - Seal ring and fill
     - 4 min
     - every density rule met
   * - ``signoff run signoff/plane.toml``
     - 18 min
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/chip.toml``
     - 46 min
     - SIGNOFF FAIL, 24 checks pass
   * - ``make signoff-checks``
     - 10 min
     - all 14 pass

Plane
-----

The plane of the frozen RTL passed every check (``build/signoff/plane/report.json``)::

    setup_slack_ns=0.186 hold_slack_ns=0.033 synth_cells=3287 power_mw=7.48 bench_mpix_s=95.6
    mutants 96.7% (29 of 30, one proved equivalent), control 80% (16 of 20); lines and branches 100%

Its worst setup path now runs from ``rst_n`` to the capture gate's enable, the term that the freeze added.

Chip
----

::

    PASS  lock design size structure crossings equiv placement antenna electrical corners clocks
          constrained sdc exceptions grid macros lvs coverage bench gatesim rtl mutants levels goals
    OPEN  slack        35 of 36   setup/func/slow -0.181 ns, u_code_read.rd_addr[2] to u_port_east.code_low[2]
    FAIL  parasitics    0 of 3    48 of 17,411 nets without or with partial parasitics
    ERROR power, ir               the parasitics do not fit the layout (net u_plane_c_out_code\[0\]_buffer)
    FAIL  routing       4 of 9    Min_Area on Metal2 to Metal4 (9,731 markers), Metal2 spacing (2), top_layer
    FAIL  drc           3 of 4    M2.b at (1711.30, 1601.27), beside u_port_east.u_store.words[7][4]
    OPEN  record        0 of 1
    setup_slack_ns=-0.181 hold_slack_ns=0.099 wire_length_um=1.1375e+06 clock_slew_ps=70.45

The slew, clock-slew and gate simulation misses of C10 are gone. The plane output buffers, the clock-leaf
buffers for registers on branch nets, the bench's handling of ``LREQ`` before reset and the plane's clock
gates in reset removed them. The DRC deck found nothing inside the kit's SRAM this time: with the plane's
passing run matching its GDS, the chip's run takes the plane as a black box, so the ``tool:`` row of C10
is gone.

The new misses have three causes, each fixed in commit 49aabe3:

- The plane output buffers were named after the plane's pins, brackets included
  (``u_plane_c_out_code[0]_buffer``). The SPEF escapes the brackets and sign-off's reader then finds neither
  the buffers nor their nets, so 48 nets went unannotated, and power and static drop could not run. The
  buffers now take names without brackets. Renamed in a copy of R1's database, the same nets passed
  ``parasitics`` (3 of 3), ``slack`` and ``electrical`` gave R1's figures again, and ``power`` (60.5 mW) and
  ``ir`` (0.47% drop, an estimate, since each plane's power is only its Liberty's) passed.
- The ECO wrote its database after the extraction of its own report. Extraction drops the router's patches,
  which left 9,731 minimum-area markers on Metal2 to Metal4 in the routing check (the kit's deck did not
  flag them in the GDS). It also reorders the wires in a form that the router of a later round rejects
  (DRT-1010). The ECO now writes its database first.
- One round of sizing left the read path at -0.181 ns, after routing the moved cells took back 0.25 ns of
  the +0.068 ns that the round had reached. The ECO now runs two rounds, each on the parasitics of
  sign-off's slack check of the round before. On a copy of R1's routed chip, the second round sized one
  more cell, and sign-off's ``slack``, ``electrical`` and ``clocks`` then passed::

      round 2: func setup -0.181 to +0.297 ns on sign-off's parasitics, 10 nets routed again
      signoff --only slack,electrical,clocks: setup_slack_ns=0.197 hold_slack_ns=0.099

The Metal2 spacing marker at (1711.30, 1601.27) is a notch in one net (``u_port_east.u_store.words[7][4]``)
that no ECO change touched, so it is most likely a dropped patch too. On the two-round copy, whose ECO wrote
its database before extracting, sign-off's routing check found neither minimum-area nor spacing markers: only
``top_layer`` failed, as it does in ``signoff/pending``. The kit's deck on that copy, sealed and filled, found
no M2.b marker and met density. It did report the kit SRAM's 8,192 off-grid Metal1 pins, because the copy's
folder held no passing plane run for the plane's GDS, so the plane was checked inside (74 minutes).

None of these fixes has had a whole run. The next whole run at 49aabe3 or later decides them.

Own checks
----------

Every check and self-test passed on R1's databases (``build/signoff/checks/summary.txt``)::

    flat timing   func setup +0.487 ns at slow, hold +0.015 ns at fast; shift hold +0.015 ns
    scan shift    chains of 1,433, 1,433, 1,433 and 1,428 flops, every pattern out as shifted in
    current       worst 0.644 of the technology LEF's limit
    utilization   49.5% (2,555,797 um2 of cells and SRAMs in the 2,271.36 um core)
    pinout        doc/pinout.rst, generated at 24c62c1 from the ECO's database

Flat timing reads the flow's own extraction, which is lighter than sign-off's, so its +0.487 ns on the
read path stands beside sign-off's -0.181 ns.
