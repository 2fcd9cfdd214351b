Plane sign-off
==============

The plane went to GDS three times. Each run was judged by the whole ``signoff run signoff/plane.toml``,
since the flow's own reports had shown it clean.

P2: the netlist was not the RTL
-------------------------------

The first routed plane (0 router violations, 0 markers from the kit's deck) failed ``equiv``, ``rtl`` and
``gatesim``. Gate simulation of the final netlist gave wrong codes from the first page::

    fail final/test=cases: ... ERROR codes: page 0 line 3 column 73: received C 00 M 09 Y 0f K 04, expected C 00 M 0a Y 0f K 04

Equivalence narrowed it to eight registers around the run measurement's left run and one window flop,
``u_window.row_center[13]``, and running ``equiv`` on each saved stage placed the change in the scan stitch
(``3_3_place_gp``). The RTL ties ``scan_out`` low until the chain exists. ``execute_dft_plan`` moved the
port to the chain's last flop, ``row_center[14]``, and left the tie cell on the old net, which kept the
port's name, so the written netlist drove the port, and with it that window flop's net, from both the tie
and the flop. The layout itself was not shorted (LVS passed). The stitch script now removes the tie before
the chain is built.

P3: small hold, slew and port misses
------------------------------------

With the tie removed, ``equiv``, ``rtl`` and ``structure`` passed, and so did LVS, DRC, antennas, IR
drop and coverage. Four items failed::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_store.u_sram_high.u_macro/A_ADDR[4] 0.6104 ns (at most 0.5952)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in, scan_out
    fail output_hold/func/fast_1p32V_m40C: -0.012117 ns (at least 0), u_window.row_center[14]$_DFF_PN0_/Q to scan_out
    fail hold/func/fast_1p32V_m40C: -0.000543 ns (at least 0), u_line_store.group_index[4]$_DFFE_PN0P_/Q to u_line_store.u_sram_high.u_macro/A_ADDR[5]

The flow buffered the ports at the floorplan, before the chain existed, so the stitch script now buffers
the chain's two ports itself. Hold is repaired to 0.1 ns instead of 0.05, since the flow's session with
two corners read 12 ps more hold than sign-off's single fast corner, and slews are repaired to 90% of
their limits. The latency assertion also fired in gate simulation of the test-mode run, because scan
shift moves the valid bits, so it now holds in functional mode only.

P4: signed off
--------------

The plane built from commit d8428c9's RTL and flow, with the bench of commit 9ee8ae6, gives SIGNOFF PASS:
28 checks passed, with frozen, rebuilt, levels, goals and faults not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Setup slack, slow (ns)
     - +0.388
     - +0.150
   * - Hold slack, fast (ns)
     - -0.012
     - +0.016
   * - Slew misses
     - 2
     - 0
   * - Lines and branches covered (%)
     - 100, 100
     - 100, 100
   * - Mutants caught, all and control (%)
     - 96.7, 85
     - 93.3, 80
   * - Static drop (% of VDD)
     - 0.099
     - 0.052
   * - Utilization (%)
     - 77.9
     - 78.0
   * - Power on the workload (mW)
     - 7.39
     - 7.42

The mutant figures moved because the assertion no longer looks in test mode, where the bench's check of
the never-reset valid bits had caught two mutants. P4's database was built in a separate work folder
(``-D work=...``), from the same committed files that ``make plane-final`` uses.
