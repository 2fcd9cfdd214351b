Size and REACH
==============

The cell count sets ``REACH``, the run search reach, within the accepted 24 to 48. The counts are from the
flow's own synthesis (Yosys with ``read_slang``, the ABC area script, the slow Liberty), without ABC's
buffers, at commit bd2d0b0. The plane's count includes its two SRAMs and two clock gates. The chip's
count is the top level alone, with its 70 pads and the four plane instances as one cell each.

.. list-table::
   :header-rows: 1

   * - ``REACH``
     - Plane
     - Top
     - Four planes and the top
   * - 32
     - 2,449 (2,563 with 114 buffers)
     - 9,945
     - 19,741
   * - 48
     - 3,159 (3,286 with 127 buffers)
     - 9,945 (11,004 with 1,059 buffers)
     - 22,581

The top's count was taken at ``REACH`` 48 only, since only the dispatcher's flush counter depends on it.
Neither value reaches the planned 31,000 cells, so ``REACH`` is 48, the nearest. The plan's 6,750 cells
per plane assumed a window of 585 flops and wide run encoders. The built window keeps only the flops that
something reads (rows 3 to 5 full width, the other rows from column -1), and the run measurement is a
prefix AND with a one-hot end, so a plane comes to about half the plan. The top is larger than planned
(about 9,900 against 4,000), because the two FIFOs (64 x 8 and 32 x 26 bits) and the shadow and active
width tables are flops.

No logic was added to reach the planned size.
