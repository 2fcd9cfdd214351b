Closure at the 52% outline
==========================

Runs of commits aaf42d1 and eacddec before run R4, in the working tree of those commits, with the flow at 8
threads. They judged the new outline, the plane's hold margin and the chip's clock balance at placement and
global route, before R4 routed anything.

Outline (P6, C14)
-----------------

P6 is the plane at 800 x 933.66 um with its pins six Metal3 tracks apart, built to its views. C14 is the
chip at the 2,217.6 um core with P6's views, to the tree step. Placed, C14's top logic gathers at the planes'
pins: a block on the west strip at the height of the row channel (capture, input FIFO, registers) and a
column in the column channel along the M plane's pins. The east and north code ports hold only the code
registers at their pads (``chip_place_r4.png``, drawn from R4's placed chip, shows the same). Figures::

    P6 plane   placed design area 609,800 um2 (82% of the core, SRAMs included); global route
               Metal2 48.8%, Metal3 28.4%, Metal4 5.4%, no overflow
    C14 chip   placed design area 3,232,210 um2; global route (C15) 5.4% of all resources,
               Metal2 11.8%, Metal3 9.6%, Metal4 5.1%, Metal5 1.2%, no overflow
    C14 chip   setup after the tree: CLK +2.25 ns, PCLK +0.80 ns (slow, flow parasitics)

P6's sign-off (``signoff run signoff/plane.toml``) failed ``slack`` by 4 ps of hold at the fast corner, at
``u_line_store.u_sram_high.u_macro/A_ADDR[4]``, with the flow's hold margin of 0.1 ns, and ``record``, since
its figures moved with the outline. P7, the same plane with a hold margin of 0.15 ns, passed ``slack``
(``--only slack``): setup +0.321 ns, hold +0.072 ns. P7 is the plane of R4.

Clock balance (C14 to C16)
--------------------------

The tree builder left the planes' flops late against the top's port registers at the slow corner (placement
estimate; a plane's flops at its clock pin's arrival plus the 1.792 ns insertion delay of its slow view)::

    plane   clock pin   flops     top port registers   late by
    C       1.420       3.212     2.288                +0.924
    K       1.586       3.378     2.403                +0.975
    M       1.515       3.308     2.644                +0.664
    Y       1.419       3.212     2.733                +0.479

C14 gave each plane's pin a buffer of its own, fed from the tree net on its path whose arrival came nearest
the target. No tree net was early enough: the pad's own net was the earliest source, and the buffers'
wires loaded it, so the pins ended at 1.13 to 1.85 ns against targets of 0.74 ns. C15 fed the planes from a
trunk of their own, repeated every 300 um from the clock pad. Each stage costs 0.14 to 0.16 ns, so the east
planes' pins came no earlier than 1.80 ns, while the top's port registers lay at 2.3 to 2.7 ns: 1.1 ns less
than the planes' pins and insertion need. C15 therefore also delays the root of the top's register tree
(13 to 14 stages) until the latest plane is level, and delays early branches. Targeted at the slow corner,
it left at global route::

    C15   slow  +0.021 +0.053 +0.131 +0.027    fast  -0.044 -0.102 -0.063 -0.225   (C, K, M, Y)

The top's tree to Y's port registers has more wire delay than the planes' own trees and the trunk's
buffers, so the two corners drift apart by up to 0.25 ns there. C16 aims at the mean of both corners::

    C16   slow  +0.024 +0.158 +0.236 +0.189    fast  -0.042 -0.054 -0.015 -0.181   (C, K, M, Y)

C16 is the balance of R4. Its figures after routing, from ``scripts/clock_report.py``, are in
``signoff_r4.rst``.

Shift hold (S1)
---------------

S1 ran the shift hold step (``flow/chip/shift_hold.tcl``) twice on R4's database after the tree step, once
at the old margin and once at the new, each on its own copy, with the flow's default activity for power::

    margin   hold buffers   design area (um2)        power (slow corner, flow estimate)
    0.3 ns   2,479          3,268,772 -> 3,309,253   26.9 -> 27.4 mW
    0.1 ns   44             3,268,772 -> 3,269,490   26.9 -> 27.0 mW

Both met their margin (worst shift hold +0.29 and +0.10 ns on the flow's parasitics). R4 keeps 0.1 ns and
leaves the rest to the timing ECO on sign-off's parasitics.
