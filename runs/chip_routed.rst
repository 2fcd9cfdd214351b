Chip: routed passes C6 to C10
=============================

These runs took the chip through routing on the plane that passed sign-off (P4, the same files rebuilt in
``build/flow``), with views written from the routed plane, one corner a session. Each fixed what the
previous run or its sign-off showed. Run C10 is the one that the status in the README rests on.

Scan and shift hold (C6)
------------------------

C6 ordered each scan chain by clock domain (``SCK``, ``VCLK``, ``PCLK``, then ``CLK`` into the plane), so that
a chain changes clock three times at most, and added a hold repair in ``shift`` after the tree
(``flow/chip/shift_hold.tcl``). That step found 37 endpoints down to -1.39 ns::

    shift hold: before repair
    worst slack min -1.39
    [INFO RSZ-0032] Inserted 71 hold buffers.
    shift hold: after repair
    worst slack min 0.05

Some of those were the video capture flops, whose 1.0 ns minimum input delay against the shift clock put
hold buffers on the functional video inputs. The shift constraints now let the tester change its inputs
a quarter period after the edge and hold them until the next quarter (``input_ns = [10, 10]``). The scan
shift simulation of C4's netlist found chains 2 and 3 broken by the reset synchronizers, which test mode
holds in reset. Those eight flops now stay off the chains with their scan inputs tied low. C6 was stopped
in detailed routing.

Clock balance (C7)
------------------

C7 cut every clock wire over 300 um with ``repair_clock_nets`` after the tree, to mend the clock slew of
C4's code registers. The flat clock report (``scripts/clock_report.py``) then showed the planes' flops
0.87 ns after the top's at the slow corner, and 0.81 ns apart from each other: the repeaters went in after
the tree builder had balanced the planes' clock pins. C9 replaced the step with a buffer near each group of
registers over 300 um from its leaf driver (``flow/chip/clock_leaves.tcl``), which leaves the upper tree
alone. C8 added the gating of the scan outputs by ``SCAN_EN`` and was stopped for C9.

Sign-off's extraction (C9)
--------------------------

C9 met timing in flat timing with the flow's parasitics (setup +0.20 ns, hold +0.03 ns in ``func``), but
sign-off's own extraction found more::

    max setup -0.496170 u_port_east.code_low[0]$_DFF_PN0_/D     (func, slow)
    min hold  -0.099592 u_port_north.code_low[1]$_DFF_PN0_/SCD  (shift, fast)
    u_registers.plane_byte[27]$_DFF_PN0_/Q  300.000000  376.914429  -76.914413 (VIOLATED)

The setup path runs from the output FIFO's read address through weak fan-out buffers and the read
multiplexer to a code register 1 mm away. Sign-off read it 0.7 ns slower than the flow's extraction. C10
repairs setup to a margin of 0.6 ns, slews and loads to 70% and 60% of their limits, and ``shift`` hold to
0.3 ns. The shift margin put 2,430 hold buffers into the chip, most of them on paths that needed none.

C9's gate simulation failed from one of sign-off's three random starts. The cause is a start-up artifact of
two-state simulation, described under "Known weaknesses" in the design review.

C10
---

.. list-table::
   :header-rows: 1

   * - Figure
     - C9
     - C10
   * - Cells after routing
     - 15,543 (C7)
     - 17,748
   * - Global route usage, overflow
     - 5.5%, 0
     - 6.0%, 0
   * - Router violations
     - 0
     - 0
   * - ``func`` setup at slow, sign-off
     - -0.496 ns
     - -0.190 ns
   * - ``func`` hold at fast, sign-off
     - +0.078 ns
     - +0.051 ns
   * - ``shift`` hold at fast, sign-off
     - -0.100 ns
     - +0.051 ns
   * - Capacitance misses off the pads, sign-off
     - 6 (up to 377 fF of 300)
     - 0
   * - Slew misses off the pads, sign-off
     - none read
     - 1 (2.64 ns of 2.51 at ``u_code_write.transport_k[2]``)
   * - Flat timing, flow parasitics: ``func`` setup, hold
     - +0.201, +0.027 ns
     - +0.468, +0.026 ns
   * - Planes' flops after the top's, slow
     - +0.53 ns
     - +0.53 ns

Sign-off of C10
---------------

The whole ``signoff run signoff/chip.toml`` ran on a copy of C10's files (``-D work=build/snap10``), with
the GDS sealed and filled by ``scripts/seal_fill.py`` (Activ 39.4%, Metal1 43.0%, every density rule met)::

    PASS  design structure equiv antenna placement crossings bench parasitics corners constrained
          exceptions sdc coverage power grid macros rtl ir mutants goals
    OPEN  slack        35 of 36   setup/func/slow -0.19 ns, 2 endpoints
    OPEN  electrical   17 of 19   slew 2.64 ns of 2.51 at u_code_write.transport_k[2]/D
    OPEN  clocks       14 of 16   clock slew 189.5 ps of 150 at typical, 1 of 2,331 pins
    FAIL  gatesim      10 of 20   seed2 only (start-up artifact on the synthesized netlist)
    FAIL  routing       5 of 6    top_layer: the 52 signal pads' nets on TopMetal2 at the bond pads
    OPEN  drc           3 of 4    metal1_pin_Offgrid inside the kit's SRAM layout, in every plane
    OPEN  lvs          25 of 26   inside/ret_plane
    OPEN  levels        0 of 1
    power_mw=60.033 setup_slack_ns=-0.19 hold_slack_ns=0.05141 wire_length_um=1.1292e+06

Static drop was 0.62% on ``VDD`` and 0.32% on ``VSS`` (an estimate, since each plane's power is its own
run's), against the flow's 4.26%, which assumed 200 mW. The DRC deck took 99 minutes on the filled die.

``lvs`` and ``levels`` found no passing plane run for the plane GDS inside the chip. Run again on
``build/flow`` (``--only lvs,levels``), they failed the same way. The plane's passing run had hashed its
GDS as streamed at 19:47. The flow streamed the same layout again at 21:30, because its KLayout objects had
been remade in the meantime, and the new file differs in its header date. The chip merged that file. The
plane's sign-off was run again on that file and passed (29 checks), and ``lvs`` and ``levels`` then
passed on the chip. ``make signoff`` streams the plane before either run, so it doesn't meet this.

The metal1 pin markers lie in the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, whose pin shapes sit at 0.301 and
0.601 um, 1 nm off the 5 nm grid. The plane's own run treats the kit's SRAM as a black box; the chip's run
sees it as drawn inside the plane. ``signoff/pending`` holds it as a ``tool:`` row.

Trial C11
---------

C11 took C10's files with two changes in a separate work tree: a buffer beside each of the planes' 28 output
pins (after the scan chains, at global placement), and a setup repair margin of 1.0 ns. Sign-off's timing
checks alone on it (``--only slack,clocks,electrical``)::

    OPEN  slack        setup/func/slow -0.363 ns, u_code_read.rd_addr[2] to u_port_east.code_low[2]
    PASS  electrical   (the transport_k slew is gone)
    FAIL  clocks       clock slew 203.4 ps at typical on u_port_north.u_store.words[19][4]

The plane output buffers remove the slew miss. The wider margin does not close the read paths: the flow's
repair met them with 1.07 ns to spare by its own extraction, and sign-off still misses them. Those paths
need an ECO on the routed database against sign-off's parasitics, or the read address and multiplexer moved
next to the east port's storage.

Timing ECO (trials on C10)
--------------------------

``make chip-eco`` reads sign-off's own parasitics of the routed chip (a ``signoff run --only slack`` in a
folder of its own) and repairs the database against them. The first trial on C10 let repair buffer as well
as size. It closed the read paths on paper, but its 14 new buffers had no parasitics in that session and were
placed hundreds of microns from their loads: once routed, one of their nets had a 3.06 ns slew and setup fell
to -0.847 ns by the flow's extraction. The ECO now only sizes and swaps pins. On C10 that was one cell and two
swaps, and sign-off's slack check then passed::

    eco: before repair             worst slack max -0.190, min 0.051
    eco: after repair              worst slack max  0.247 (sign-off's parasitics for unchanged nets)
    signoff --only slack,electrical,clocks: every slack item passes

Runs C12 and C13
----------------

C12 took the plane of the frozen RTL and two flow changes: the plane output buffers of C11, and clock-leaf
buffers for distant registers on branch nets as well as on leaf nets (C10's clock-slew miss sat on a branch
net that crosses the die). The first try also buffered the planes' own clock pins, which the tree had
balanced against the planes' insertion delay, and hold repair after the tree then met -1.56 ns at the plane
inputs (TNS -182 ns, 1,095 buffers, against -0.41 ns in C11). The leaf script now takes standard-cell
registers only, and the next try found -0.52 ns there, as before. C12 was stopped at global routing, since
run R1 (``runs/signoff_r1.rst``) took the same files through sign-off.

C13 tried to shorten the east port's read path by holding its 768 storage flops in the east code port
strip during global placement. It was judged after the clock tree, on the flow's estimate:

.. list-table::
   :header-rows: 1

   * - After the tree
     - R1
     - C13
   * - Worst ``PCLK`` read path into the east code registers
     - +0.68 ns
     - +0.18 ns
   * - Worst write path into the east storage
     - +2.41 ns
     - +3.42 ns

The read address comes from ``u_code_read``, which serves both code ports from the central channel, so the
long wire only moved from the multiplexer's output to the address fan-out. C13 was not kept. A region on the
strip (``odb::dbRegion``) stopped detailed placement (DPL-0036), since the code registers and their scan
buffers, outside the group, also stand there.

Antenna diodes at the plane inputs (A1)
---------------------------------------

The kit's antenna deck, changed so that a diode counts only from the layer that joins it to the gate
(``scripts/antenna_strict.py``), ran on R1's routed chip in 26 minutes and found 70 markers on eight gates.
All eight are input buffers inside the planes, on ``in_valid``, ``in_flush`` and ``test_mode``, whose
cumulative ratios reached 224 to 1,059 against 200 from Metal3 up (the top's wire into the plane pin on
Metal3 and Metal4, which the plane's own repair could not see). The same deck found nothing in R1's plane
alone (4 minutes). Sign-off's ``antenna`` check passes the chip, since it leaves out macro inputs with no
``ANTENNAGATEAREA``.

A1 took R2's clock-tree database (``4_cts.odb``) through global and detailed routing, fill and GDS with
``flow/chip/plane_antennas.tcl`` as the global route's first hook: an ``sg13g2_antennanp`` beside each of the
300 plane input pins, then detailed placement (largest move 78 um, 0.5 um on average) and the supplies.
The router's own antenna repair then added 166 diodes (R1: 178), detailed routing ended with 0 violations,
and the flow's worst setup slack after routing was -0.37 ns against R2's -0.33 ns (both before the ECO).
The changed deck found no marker in A1's GDS (``antenna strict: PASS 0 markers``, 24 minutes).
