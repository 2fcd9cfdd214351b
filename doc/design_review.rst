Design review
=============

The plan was reviewed against the statement of work before any design work, by reviewers who had no part
in it and worked concrete cases through it. A second review of the plan followed (R2 below). Each fault
that held is listed with its failing case, its severity, what changed, and the bench run, assertion or
sign-off item that covers it. Bench runs are named by their ``+test`` plusarg in ``designs/chip.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The ``SCK`` domain was held in reset while ``SPI_CS_N`` was high and released through a
       synchronizer, so the first two bits of every frame were lost, and the end of a frame cleared the held
       request while the ``CLK`` side was still taking it.
     - serious
     - ``SPI_CS_N`` clears only the bit counter and shift register. ``RST_N`` alone clears the request
       toggle and the held request, with no release synchronizer.
     - bench ``spi``: back-to-back frames at 20 MHz, the first frame after ``RST_N``, a frame cut short
   * - DR-2
     - ``SPI_MISO`` launched on the falling edge misses the host's 25 ns output budget by about 5 ns.
     - serious
     - ``SPI_MISO`` is launched on the rising edge, one bit ahead.
     - sign-off timing of ``SPI_MISO`` in ``func``; bench ``spi`` read frames
   * - DR-3
     - One clock gate over the window, line store and run counters froze a pixel in the counters at every
       input bubble, so latency varied and the last pixels of a line waited for the next line.
     - serious
     - The gate covers the window and line store only. The later stages run ungated with a valid bit.
     - the top's latency assertion in every plane, in every run; bench ``workload`` (bubbles from the
       ``VCLK`` to ``CLK`` beat) and ``cases`` (5 us gaps after lines, with every due line checked)
   * - DR-4
     - Popping the output FIFO whenever it was not empty let it run dry inside a line when ``PCLK`` was
       faster than ``VCLK``, tearing all four colors by one pixel.
     - serious
     - A line-start bit and a start level of 8 words, then one pop per cycle. Underflow is flagged.
     - bench ``pclk_fast`` and ``pclk_slow`` (100 ppm each way, every pixel's position checked) and
       ``fifo`` (``PCLK`` 1% fast, and twice ``VCLK`` for the underflow event, with every line checked)
   * - DR-5
     - Configuration written in mid-page took effect at once, so a plane enable, a two-byte line length or
       a width table changed on different lines.
     - serious
     - Shadow registers, copied together at the next page start.
     - bench ``config`` and ``cases``: enables, length and tables written in mid-page
   * - DR-6
     - With ``VID_PSYNC`` as a start pulse the last page's last four lines never left.
     - serious
     - ``VID_PSYNC`` and ``VID_LSYNC`` are levels, and the page end starts the closing lines.
     - every bench run waits for all output lines of its last page and checks them
   * - DR-7
     - The code hold check had 0.12 ns at the slow corner with a 2 ns ``FCLK`` chain, and a 52% ``PCLK``
       duty cycle made it fail.
     - serious
     - The chain is sized from rise and fall delays at both corners. The duty cycle and input edge rate are
       specified, and the constraints time both.
     - sign-off output timing at slow and fast; the pinout table's pad slack
   * - DR-8
     - 10 pF is above the output pads' Liberty capacitance limit, so 26 pads fail the electrical check.
     - serious
     - The code and ``FCLK`` pad pins are listed under ``[[timing.macro_pin]]`` and held to their delay
       tables' range.
     - sign-off electrical check
   * - DR-9
     - A 16-word input FIFO overflowed during the line-end flush.
     - serious
     - 64 words, and the ``LREQ`` rule of R2-5.
     - bench ``workload`` and ``fifo`` (``PCLK`` at 0.66 of ``VCLK``): the overflow event stays clear;
       ``fifo`` also overflows the FIFO on purpose and checks the lines already queued
   * - DR-10
     - Leaving ``shift`` mode without a reset left scanned FIFO pointers, and the codes showed random data.
     - serious
     - Every reset synchronizer is held in reset while ``TEST_MODE`` is high.
     - bench ``test_mode``: 400 shift cycles of random state, and ``RST_N`` pulsed in test mode with
       the clocks stopped, then codes 0 and ``LREQ`` low until the first page
   * - DR-11
     - The plane's abstract blocks Metal5, so the planned Metal5 crossing of the planes did not exist.
     - minor
     - The top's nets use the channels between planes.
     - first chip placement and global route
   * - DR-12
     - The plane is 1,013 um tall, and two planes with the row channel take 2,126 um of the 2,270 um core.
     - minor
     - The floorplan script checks the fit first.
     - the floorplan check in CI
   * - DR-13
     - The video capture's setup loses 0.58 ns to the input pad's fall against rise delay at slow.
     - minor
     - The input edge rate is specified and used in the constraints.
     - sign-off input timing at slow and fast
   * - R2-1
     - The run counters read only rows 3 and 5, so a step whose left end shows only in the center row gave
       the same code for a 10-pixel and a 30-pixel step.
     - serious
     - Each step is measured on both rows that border the edge, the center row included, and on both
       columns for vertical steps.
     - model test ``test_review_steps``; bench cases ``review_a`` and ``review_b`` (codes 13 and 15)
   * - R2-2
     - The four closing white lines were paced only by output credit, so the last four lines of a page
       left about 640 pixels early in their scans.
     - serious
     - Each closing line is a line period that the raster controller sends after ``VID_PSYNC`` falls, so
       the line timing paces every output line.
     - every bench run that ends a page sends the four closing line periods, one per ``LREQ`` rise, and
       checks the last four output lines; the exact scan position of those lines is not checked
   * - R2-3
     - A page start between two SPI frames of one configuration change applied half of it.
     - serious
     - A ``COMMIT`` register, written last, arms the copy, and any shadow write disarms it.
     - bench ``config``
   * - R2-4
     - The ``CLK`` side's copy of the SPI request toggle was cleared by reset, so a toggle left at 1 by scan
       or by a frame before a soft reset replayed a stale write.
     - serious
     - The copy loads from the synchronized toggle while the register block is in reset, and the soft reset
       leaves the register block alone.
     - bench ``test_mode`` and ``reset`` (no write is replayed after either)
   * - R2-5
     - ``LREQ`` had no rule, and lines 4 cycles apart overflowed the input FIFO within a few lines.
     - serious
     - Each rising edge of ``LREQ`` permits one line, and it rises only after the previous line's flush
       has been dispatched.
     - bench ``fifo``: lines started at the earliest moment the rule allows; overflow event stays clear
   * - R2-6
     - A reset released in mid-line took the rest of the line as the first line of a new page.
     - serious
     - After a reset, video is discarded until ``VID_PSYNC`` has been low and a line starts with it high.
     - bench ``reset`` and ``soft_reset`` (also in a page's first line): the rest of the page is
       discarded until a new page start

Known weaknesses
----------------

These were found by probes, mutants and reasoning after the reviews, and are left as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Why it stands
   * - Lines shorter than about 4,000 pixels arrive at under 95 Mpix/s, because each line costs ``REACH``
       flush cycles and the ``LREQ`` gap (about 94 Mpix/s at 2,048 pixels, estimated from the rule).
     - A letter page's line is 10,200 pixels, at which the bench measures 95.6 Mpix/s.
   * - After an input FIFO overflow the dispatcher may wait for a line end that was dropped, so ``LREQ``
       stays low until the soft reset.
     - An overflow only follows a broken ``LREQ`` rule, and the interface tells you to write the soft
       reset.
   * - Surviving chip mutants (the bench of the frozen RTL): the test clock input of a clock mux, a clock
       gate's test enable, the first stage of the SPI request synchronizer, the ``~rst_n`` term of a plane's
       capture gate stuck at 1, and ``request_read`` without reset. Earlier draws also left ``plane_flush``
       and ``read_data`` without reset.
     - The first is seen only through a scan shift. The gate's test enable and the capture gate's term
       change only power, since the kit's SRAM model holds its output between reads. The request copy
       follows the synchronizer, so an inverted first stage is absorbed. Each flop without reset is
       reloaded before anything reads it.
   * - Surviving plane mutants (run P5): ``read_issued`` stuck at 1, the capture gate's ``~rst_n`` term
       stuck at 1, the hold term of ``flushing`` stuck at 0, and ``read_data`` and ``divide_valid`` without
       reset.
     - The kit's SRAM model holds its output between reads, so capturing on more advances reads the same
       data. ``flushing`` differs only on an advance that ends a flush before ``REACH`` flush columns,
       which only a reset can cause, and that reset clears the line store too. ``read_data`` is masked by
       ``rows_in_use`` on the first line after reset, and ``divide_valid`` is cleared by the first clock edge
       in reset and drives only the latency assertion. Each mutant was rebuilt by hand and passed all ten
       bench runs, and a probe on the real RTL counted no advance that ends a flush early.
   * - The top's logic is not fenced into the west strip. The placer gathers it at the planes' pins and in
       the channels.
     - Timing after the tree met on ``CLK``, ``PCLK``, ``VCLK`` and ``SCK``. A fence is left for the
       first full pass.
   * - The die is 2,997 um, not 2,850, since the kit places a 70 um bond pad outside each pad cell.
     - The core keeps the planned 2,271 um.
   * - The chip's ``CLK`` tree reaches the planes' flops 0.53 ns later than the top's own flops at the slow
       corner (0.24 ns at fast), although the tree builder pulls each plane's clock pin earlier by the
       insertion delay of its view. The four planes lie within 0.11 ns of each other.
     - Flat timing of the whole die meets setup and hold in both modes with this skew.
   * - The output FIFO's read paths cross the die, from the read address in ``u_code_read`` in the central
       channel, which serves both code ports, to code registers at the east pads up to 1 mm away.
     - The flow's timing ECO sizes them against sign-off's parasitics. One round left -0.181 ns in run R1,
       and a second round on a copy of R1's chip gave +0.197 ns. Holding the east storage at the east pads
       (trial C13) only moved the long wire to the read address. A copy of the read address in each port
       would shorten the path, but the RTL is frozen.
   * - Sign-off's antenna check leaves out the inputs of the planes and of the output pads, whose LEFs give
       no ``ANTENNAGATEAREA``, and the kit's antenna deck lets a diode that only a higher metal joins relax
       every layer's limit. Run R1's chip had eight plane input-buffer gates over the ratio of 200 (224 to
       1,059) on the top's wires into the plane pins.
     - The chip's flow puts a diode beside each plane input before global routing, and
       ``scripts/antenna_strict.py`` runs the kit's deck with a diode counted only from the layer that joins
       it, on the chip's GDS in ``make signoff``. The row stays in ``signoff/pending``. Writing the
       plane's input gate areas into its LEF would let sign-off see these nets, but is not done.
