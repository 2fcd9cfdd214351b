Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds the placed plane and the flow's settings to the floorplan and scan
targets, and runs in CI as ``make floorplan-check``. To see it fail, the upper SRAM of the placed plane was
turned to R180 in a scratch copy (``build/fault/rotated.odb``) and checked with
``make floorplan-check CHECK_ODB=build/fault/rotated.odb``. Make exited with status 2::

    FAIL macros_legal: 2 macros, 1 problems {u_line_store.u_sram_high.u_macro outside the core}
    FAIL macro_orientation: lower SRAM u_line_store.u_sram_high.u_macro is R180
    floorplan check: 9 passed, 2 failed

On the placed plane itself it passes::

    floorplan check: 11 passed, 0 failed

The script tells the two SRAMs apart by their boxes, and it names the turned one as the lower one, since
the turned box no longer lies where the upper SRAM belongs.
