Flat timing with sign-off's parasitics
======================================

Flat timing of the whole die, and with it the pad slacks of the pinout table, read each level's flow
extraction (``6_final.spef``) at both corners. That extraction is a single nominal one. Its body is the same,
net for net, as sign-off's typical extraction of the same database at both levels, with a capacitance unit of
1 pF. Sign-off writes its extraction once per corner and scales the capacitance with the unit in the header
(``*C_UNIT 1.12 PF`` at slow, ``*C_UNIT 0.88 PF`` at fast), with the resistance unchanged. Flat timing
therefore judged slow setup with 11% less wire capacitance than sign-off, and the board budgets' fast hold
with 14% more.

``scripts/flat_timing.py`` now reads sign-off's SPEF of each level at each corner:
``build/signoff/chip/parasitics/CORNER.spef`` for the chip and ``build/signoff/plane/parasitics/CORNER.spef``
under each plane instance, each session taking the files of its own corner. A run fails if a corner's SPEF
of either level is missing, empty or of another design, if sign-off's report does not list the database
beside the netlist, or, as before and now per corner, if a SPEF line does not fit the netlist or a loaded net
has no parasitics. ``--variant`` and ``--signoff-dir`` select the release 1.1 chip (flow variant
``overflow``, sign-off folder ``build/signoff/chip-overflow``), and the defaults keep release 1.0's.

The run used the databases and sign-off folders of run R6 (commit 7fea27a), with two sessions of two
threads. It passed, and the pinout table was generated again from it with the commit string
``7fea27a``::

    flat timing: parasitics of the fast corner from .../inputs/plane_spef_fast.spef and .../inputs/chip_spef_fast.spef
    flat timing: 0 unannotated and 0 partly annotated nets, 52 bond connections and 318 unloaded outputs without parasitics

    Mode   Corner  Setup    Hold    Recovery  Removal  Failing (max, min)  Slew     Cap      Fanout  Unannotated  Diodes added  Time (s)
    func   slow    +0.822   +0.266  +1.283    +1.012   0, 0                26 (26)  26 (26)  8       0            512           41
    func   fast    +0.386   +0.072  +2.552    +0.379   0, 0                26 (26)  26 (26)  8       0            512           37
    shift  slow    +19.352  +0.266  none      none     0, 0                26 (26)  26 (26)  6       0            512           32
    shift  fast    +25.502  +0.072  none      none     0, 0                26 (26)  26 (26)  6       0            512           28

    flat timing: PASS

Flat timing now agrees with sign-off where both time the same paths. The plane alone gives setup +0.321 ns
and hold +0.072 ns, as sign-off of the plane does (it gave +0.504 and +0.092 ns with the flow's extraction).
The codes give +1.003 ns of setup at slow and +0.386 ns at fast against ``FCLK0``, and ``PCLK`` +0.084 ns of
hold at fast, as sign-off of the chip does. The worst setup of the die moved from a code output
(+1.034 ns) to a run counter inside plane C (+0.822 ns), and the worst hold is an SRAM data pin in a plane at
fast (+0.072 ns, from +0.083 ns).

Each cell below gives the worst pad slack of the interface in ns, before and after, as the pinout table
takes it. A clock pad counts every path that its clock launches or captures, which is why ``core clock``
carries the planes' inner paths. No budget is negative at either corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - video in
     - +2.230 / +2.249
     - +0.401 / +0.399
     - +2.477 / +2.469
     - +0.119 / +0.121
   * - line request
     - +5.825 / +5.810
     - no check
     - +8.005 / +8.011
     - no check
   * - core clock
     - +1.088 / +0.822
     - +0.230 / +0.266
     - +5.863 / +5.961
     - +0.095 / +0.072
   * - reset
     - +6.878 / +6.760
     - no check
     - +8.430 / +8.477
     - no check
   * - SPI
     - +1.371 / +1.283
     - +0.390 / +0.386
     - +2.517 / +2.552
     - +0.116 / +0.120
   * - interrupt
     - +5.503 / +5.450
     - no check
     - +7.884 / +7.903
     - no check
   * - codes (``PCLK``)
     - +1.034 / +1.003
     - +0.327 / +0.325
     - +0.364 / +0.386
     - +0.083 / +0.084
   * - codes east
     - +1.034 / +1.003
     - +0.453 / +0.453
     - +0.364 / +0.386
     - +1.774 / +1.773
   * - codes north
     - +1.168 / +1.144
     - +0.463 / +0.460
     - +0.465 / +0.480
     - +1.760 / +1.761
   * - scan, functional mode
     - +7.392 / +7.350
     - no check
     - +8.196 / +8.220
     - no check
   * - scan, shift mode
     - +19.684 / +19.352
     - +7.158 / +7.316
     - +25.357 / +25.502
     - +2.810 / +2.744

Of the data pads alone, the video capture keeps +0.425 ns of hold at slow (``VID_C``) and +0.723 ns at fast,
and the codes keep +0.386 ns of setup at fast (``CODE_M[0]``).

The self-test passed. It fails the run on a chip sign-off folder without the fast SPEF, on a plane sign-off
folder without the slow SPEF, on a sign-off report of another database, on a fast chip SPEF with one net
renamed (the fast session fails with ``4 SPEF lines do not fit the netlist``, the slow session of the same
run passes), and on a slow plane SPEF with one net.

``scripts/clock_report.py`` shares the session code, and now takes sign-off's SPEF of each corner as well.
On R6's databases it passed, with every plane's flops within 0.09 ns of the top's registers at its pins at
both corners (worst Y, -0.087 ns in shift at fast, against -0.089 ns with the flow's extraction). Its
self-test passed.

Not checked: the release 1.1 chip, whose database and sign-off folder did not exist yet. Its options were
only seen to stop with ``missing sign-off report build/signoff/chip-overflow/report.json``. The typical
corner is not timed flat.
