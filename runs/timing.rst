Placed timing
=============

The target is placed timing at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and
0.3 ns of uncertainty, within about 5% of the period: a worst setup slack no worse than -0.48 ns on
``CLK``. The flow's placement repairs slew and capacitance only, so a long net shows there as a chain of
small buffers, and timing repair follows the clock tree.

Plane
-----

The plane met the target from its first placement (run P1, -0.23 ns, and -0.31 ns at commit bd2d0b0). The
worst path ends in the run measurement's end-type flops, a prefix AND over 48 columns and a one-hot
select::

    u_edge_runs.runs_left_end[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.86    9.17   -0.31 (VIOLATED)

Hold missed by 0.67 ns at the SRAM data pins, whose hold time (about 1 ns) is longer than a flop's
clock-to-output. The tree step repairs it with delay buffers.

Chip
----

.. list-table::
   :header-rows: 1

   * - Run
     - Worst ``CLK`` path after placement
     - Slack (ns)
     - Fix
   * - C1
     - held SPI request, through the address decode, to the width-table shadows
     - -1.25
     - the request is taken into ``CLK`` flops before it is decoded
   * - C2
     - read mux over the 32 table shadows, which the placer puts beside the four planes
     - -3.86
     - a per-plane byte register, then a second select stage
   * - C3
     - the address fan-out to the four per-plane selects, through unsized placement buffers
     - -1.22
     - a copy of the table index beside each plane, loaded only for that plane's table
   * - C5
     - a table shadow's write, from the registered SPI address and data
     - +0.12
     - none needed

Run C5 meets ``CLK`` after placement. Its worst ``PCLK`` path, the north port's read mux, misses by 0.15 ns
(1.4% of the period), and the SPI port's release from ``SPI_CS_N`` misses recovery by 0.70 ns (1.4% of
the ``SCK`` period), both within the 5% target::

    u_registers.table_shadow[133]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_1)    8.79    8.67    0.12 (MET)
    u_port_north.code_low[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.40    9.55   -0.15 (VIOLATED)
    u_spi.receive[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   48.67   49.37   -0.70 (VIOLATED)

After the tree and repair, run C3 had +0.06 ns on the address path. The worst functional endpoint is then a
``PCLK`` code register (+0.14 ns), and the worst of all is ``SCAN_OUT[2]`` in the flow's own constraints
(-0.36 ns), which leave the scan enable free.

The codes against ``FCLK0`` and ``FCLK1``, one corner a session, after the tree of run C3 (estimated
parasitics)::

    forwarded clocks at the slow corner, from 4_cts
    FCLK0: worst setup slack 0.967 ns, worst hold slack 0.414 ns
    FCLK1: worst setup slack 1.118 ns, worst hold slack 0.369 ns
    forwarded clocks at the fast corner, from 4_cts
    FCLK0: worst setup slack 0.273 ns, worst hold slack 1.768 ns
    FCLK1: worst setup slack 0.360 ns, worst hold slack 1.730 ns

The video capture meets setup by 2.3 ns and the SPI port by 2.7 ns at the slow corner after the tree.

Open: the chip's ``shift`` mode is not met after the tree (setup -1.18 ns, hold -1.62 ns at slow, from the first tree run),
because chain links cross domains behind the test clock muxes and the scan inputs reach the capture flops'
data pins.
