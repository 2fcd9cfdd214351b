Interface
=========

sezana-ret takes four binary color planes from the raster controller at 1200 dpi and sends each laser
modulator a 6-bit code for every pixel. This document gives what you see at the pads and in the
registers, in enough detail to verify the chip from it. The algorithm behind the codes is in the plan,
section "Edge smoothing".

Pads
----

All inputs use ``sg13g2_IOPadIn``. The code and forwarded-clock outputs use ``sg13g2_IOPadOut30mA``, and
the other outputs use ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Dir
     - Clock
     - Function
   * - West
     - ``VCLK``
     - in
     - ``VCLK``
     - video clock, 96 MHz, runs continuously
   * - West
     - ``VID_C``, ``VID_M``, ``VID_Y``, ``VID_K``
     - in
     - ``VCLK``
     - pixel bits, 1 is ink
   * - West
     - ``VID_LSYNC``
     - in
     - ``VCLK``
     - high for every pixel of a line
   * - West
     - ``VID_PSYNC``
     - in
     - ``VCLK``
     - high for every line of a page
   * - West
     - ``LREQ``
     - out
     - none
     - each rising edge permits one line
   * - West
     - ``CLK``
     - in
     - ``CLK``
     - core clock, 105 MHz; scan clock in test mode
   * - West
     - ``RST_N``
     - in
     - none
     - reset, active low, asynchronous assertion
   * - West
     - ``SPI_SCK``, ``SPI_CS_N``, ``SPI_MOSI``
     - in
     - ``SCK``
     - SPI, mode 0, up to 20 MHz
   * - West
     - ``SPI_MISO``
     - out
     - ``SCK``
     - SPI read data
   * - West
     - ``IRQ``
     - out
     - none
     - interrupt, active high level
   * - East
     - ``PCLK``
     - in
     - ``PCLK``
     - pixel clock from the laser engine, 96 MHz
   * - East
     - ``CODE_C[5:0]``, ``CODE_M[5:0]``
     - out
     - ``FCLK0``
     - codes of planes C and M
   * - East
     - ``FCLK0``
     - out
     - ``FCLK0``
     - forwarded clock for C and M
   * - North
     - ``CODE_Y[5:0]``, ``CODE_K[5:0]``
     - out
     - ``FCLK1``
     - codes of planes Y and K
   * - North
     - ``FCLK1``
     - out
     - ``FCLK1``
     - forwarded clock for Y and K
   * - South
     - ``TEST_MODE``, ``SCAN_EN``
     - in
     - none
     - test mode and scan shift enable, low in normal use
   * - South
     - ``SCAN_IN[3:0]``
     - in
     - ``CLK``
     - scan chain inputs
   * - South
     - ``SCAN_OUT[3:0]``
     - out
     - ``CLK``
     - scan chain outputs, held low while ``SCAN_EN`` is low

Each side also has one ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pad, and the east and north sides have a
second ``IOVSS`` pad, because 13 outputs switch into 10 pF on one edge there.

Board conditions
----------------

The budgets below hold under these conditions, which the constraints model.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input edge rate at any input pad
     - 1.0 ns at most, 10% to 90%
   * - ``PCLK`` duty cycle
     - 48% to 52%
   * - Load of ``CODE_*``, ``FCLK0`` and ``FCLK1``
     - 10 pF
   * - Load of ``LREQ``, ``IRQ``, ``SPI_MISO`` and ``SCAN_OUT[3:0]``
     - 2 pF
   * - Frequency difference between ``PCLK`` and ``VCLK``
     - 100 ppm at most

Video input
-----------

The chip samples ``VID_*`` on the rising edge of ``VCLK``. The data must be valid from 6.8 ns after one
rising edge at the ``VCLK`` pad until 1.0 ns after the next one.

A line is the run of cycles in which ``VID_LSYNC`` is sampled high, so two lines must be separated by at
least one cycle with ``VID_LSYNC`` low. ``VID_PSYNC`` is sampled on the first pixel of each line. A page
starts with the first line that has ``VID_PSYNC`` high after ``VID_PSYNC`` has been sampled low at any cycle.
Lines with ``VID_PSYNC`` high that arrive before that are discarded, so after a reset the chip ignores
video until it has seen ``VID_PSYNC`` low and then a line with ``VID_PSYNC`` high. ``VID_PSYNC`` sampled low
while the video port is closed does not count. A line that is already in progress when the video port opens
after a reset is ignored as a whole, though a ``VID_PSYNC``-low sample in it after the opening counts.

Each page line is sent to the planes with exactly the active line length (``LEN``). A line that ends early
is padded with white and sets the short-line event. Pixels beyond ``LEN`` are dropped and set the
long-line event.

The image row that is smoothed lags the input by four lines, so a page ends with four closing line
periods. After ``VID_PSYNC`` falls, the raster controller must send exactly four more lines with
``VID_PSYNC`` low, each after its own rising edge of ``LREQ``. Their pixel values are ignored and they are
treated as white, and while they arrive the last four image lines of the page leave at the code ports.
Further lines with ``VID_PSYNC`` low are discarded. A closing line sets the short-line and long-line events
as a page line does, and a discarded line sets neither.

Line request
------------

``LREQ`` paces the raster controller. Each rising edge of ``LREQ`` permits exactly one line. The
controller must not start a line while ``LREQ`` is low, and it must see ``LREQ`` fall and rise again
before the next line. ``LREQ`` rises when the chip has finished sending the previous line, including its
flush, to the planes. After a line of exactly ``LEN`` pixels, with ``PCLK`` running, that is 53.1 to 54.1
``CLK`` cycles after the first ``VCLK`` edge that samples ``VID_LSYNC`` low. After a discarded line,
``LREQ`` rises once the line has ended. After a line longer than ``LEN``, it also waits until the line has
ended, so it stays low while pixels beyond ``LEN`` still arrive after the flush. It falls when the first
pixel of the permitted line leaves the input FIFO, a few cycles after the line starts. Because a line may
only start once the previous line has been fully processed, the input FIFO never holds more than the pixels
that arrive during one line's lead-in of ``REACH`` core cycles, and it cannot overflow when this rule is
kept and ``PCLK`` runs.

The gap between lines is then about ``REACH`` plus 15 ``VCLK`` cycles, so with lines of 10,240 pixels the
chip accepts about 95.5 Mpix/s per plane (the measured figure is in the run records). Shorter lines lose a
larger share to the gap.

``LREQ`` is low during reset and until every video port has opened.

Input FIFO overflow
-------------------

The input FIFO holds 64 words between the video capture and the dispatcher, and the dispatcher holds one
more word at its head. A word is a pixel of a line, with flags for the line's first pixel, a page start and
``VID_PSYNC``, or the end of a line (the word format is in the plan, section "Chip data path"). The FIFO
fills only when the ``LREQ`` rule is broken (a page abort, for example) or when the dispatcher has to wait
for a long time, as it does when ``PCLK`` stops while lines arrive. A word that meets a full FIFO is dropped
and sets the overflow event (``INT_STATUS`` bit 0). How the event reaches ``INT_STATUS``, and what happens
after the drop, differ between the releases.

On a line that has output (the fifth line of a page and later), each column from ``REACH`` on and each of
the line's ``REACH`` flush columns claims one word of the output FIFO, which takes 32 claimed words that
``PCLK`` has not yet sent. With ``PCLK`` stopped, the dispatcher therefore waits once 32 words are claimed,
with the next word at its head. The FIFO behind the head then takes exactly 64 more words, and the next word
is the first to meet a full FIFO. The head is loaded by the ``CLK`` side whenever it is empty, whatever the
dispatcher does. With ``CLK`` stopped it stays as it was, so with an empty head the FIFO takes 64 words, and
with only the ``PCLK`` side in reset it takes 65, the first of them into the head.

Release 1.0
~~~~~~~~~~~

Only the overflow event records the drop, and the words already queued are kept. A dropped pixel moves every
later pixel of its line one column to the left. When the dropped words include a line's end word, the
dispatcher waits for that end word, or for the next line's first word, before it finishes the line. ``LREQ``
only rises between lines, so a raster controller that keeps the rule then never sends another line, and only
the soft reset recovers.

Each dropped word toggles a flag in the ``VCLK`` domain, and the event is set when the ``CLK`` side sees the
flag change. With ``CLK`` stopped the ``CLK`` side sees only the flag's last level, so an even number of
dropped words leaves no overflow event.

Release 1.1
~~~~~~~~~~~

From release 1.1 the chip recovers by itself, and no pixel that follows a drop is placed in a wrong column.

The video capture marks a drop in the word stream, so that the dispatcher finds the loss at its place among
the queued words. The FIFO may still hold up to 64 older words when a word is dropped, and these may belong
to the previous line, so only the FIFO's order shows which line lost words.

- A dropped word is replaced by a mark in the capture's output register in the next cycle. A word that
  arrives in that cycle is dropped too and counted into the mark.
- The mark is written in the first cycle in which the FIFO has room, whether or not more words arrive.
  Every word that arrives while it waits is dropped and counted into it.
- The word that arrives in the cycle in which the mark is written is stored normally, unless a page mark
  still waits behind it, which then counts the word.

Every dropped word sets the overflow event within 8 ``CLK`` cycles and 5 ``VCLK`` cycles, and nothing else
sets it. A cycle in which a mark waits at a full FIFO with no new word arriving drops nothing. With ``CLK``
stopped the event is not lost, and it is set once ``CLK`` runs.

A mark records the lost stretch, which is every word dropped since the last word stored:

.. list-table::
   :header-rows: 1

   * - Mark
     - Word
     - Carries
   * - line mark
     - 0xC0 + 8 x ``HIGH`` + ``LOW``
     - ``HIGH``, the number of lost line starts with ``VID_PSYNC`` high, and ``LOW``, the number with
       ``VID_PSYNC`` low, each 0 to 7
   * - page mark
     - 0xA0 + ``HIGH``
     - a lost page start, and ``HIGH``, the number of lost line starts with ``VID_PSYNC`` high that follow
       it, 0 to 31

A line start with ``VID_PSYNC`` high that follows one with ``VID_PSYNC`` low is always a page start, so a
line mark's high lines come before its low lines. When a stretch holds a page start, the capture writes a
line mark for what was lost before the page start, if anything was, and then a page mark. A line mark with
both counts 0 means that only pixels or end words were lost.

A count stops at its maximum, and the lines beyond it are not made. Every later line of the page then sits
that many rows higher, and the page is that many lines short. Line starts with ``VID_PSYNC`` low after a
lost page start are not counted, and neither is a second page start in the same stretch, while high line
starts after it are counted into the first page mark. These cases lose a whole page inside one stretch,
and the page after the next received page start is correct again. Write the soft reset if your controller
can lose that much.

The dispatcher acts on a mark as follows:

- A mark inside a line ends that line. The rest of the broken line is discarded, and the line is completed
  with white to the line length, as a short line is. The short-line event is never set by a line that a mark
  ends, while a closing line that ends early sets it as in release 1.0. A line whose end word alone was lost
  keeps all its pixels. Pixels beyond ``LEN`` that arrived before the mark set the long-line event, and lost
  ones don't.
- Once a line's source has ended, the dispatcher discards every word up to the next line's first word or
  mark, while the line is still being sent. This keeps the FIFO from filling again behind a mark. The long-
  line event is not set by these words.
- A mark that arrives after a line's source has ended (behind discarded words, for example) only adds its
  lost line starts. It never ends or pads a line.
- Once the current line has been flushed, each lost line start gives one line, in the order in which the
  lines were lost, exactly as the line would have given with all its pixels white. A lost line with
  ``VID_PSYNC`` high gives a white page line inside a page, and nothing outside one. A lost line with
  ``VID_PSYNC`` low ends the page, and gives a white closing line while closing lines are due. A lost page
  start starts the page as a received one does. The dispatcher waits for the previous page to leave the
  planes, loads a committed shadow set at the moment the page's first line starts, sets the page-start
  event, and sends the page's first line in white. Every later line therefore keeps its row, the page keeps
  its line count, and the page's last image lines and its four closing lines leave as they would have.

``LREQ`` rises between lines once the last permit has been used, no line made for a lost line start is
still due, the input FIFO is empty, and the capture holds no mark, for two ``CLK`` cycles running. A line
made for a lost line start takes the permit of that line. ``LREQ`` therefore stays low through a broken line
and the lines that its marks add, and rises once after them. A controller that keeps the rule from then on
has its next line processed normally. In normal operation the end word is taken early in the flush, so these
conditions have held for most of the flush when it ends, and ``LREQ`` rises in the same cycle as in release
1.0 ("Line request"). Only a line longer than ``LEN``, whose end word arrives at the end of its flush or
later, can see ``LREQ`` rise up to two ``CLK`` cycles later.

The four planes receive the same pixels in the same columns on every line, so registration between colors
holds. The following table gives the outcome of each kind of drop, with N the line that loses words. The
outcomes assume that the controller keeps the ``LREQ`` rule after its violation, and that the made lines are
within the counts above.

.. list-table::
   :header-rows: 1

   * - Drop
     - Outcome in release 1.1
   * - Pixels in mid-line
     - Line N is cut at the first lost pixel and completed with white. The words of N that arrive after the
       mark are discarded.
   * - The last pixel of N
     - The column of the lost pixel is white if it lies below ``LEN``. A lost pixel at ``LEN`` or beyond
       changes nothing.
   * - The end word of N, with two or more cycles of ``VID_LSYNC`` low before line N + 1
     - Line N is sent with all its pixels, and ``LREQ`` rises after it.
   * - The end word of N, with one cycle of ``VID_LSYNC`` low before line N + 1
     - The first word of N + 1 arrives in the cycle after the drop, so it is lost too, as in the next row.
   * - The end word of N and the first word of N + 1 (two broken lines in a row)
     - N is completed with white if pixels were lost, and N + 1 is a white line in the row that it would have
       had. The rest of N + 1 is discarded. Line N + 2 is processed normally.
   * - The first word of a line (not a page start)
     - The line is white and keeps its row.
   * - The first word of a page
     - The page starts at the mark, with its shadow set loaded and the page-start event set, and its first
       line is white.
   * - A stretch that spans a page start
     - The previous page's lost image lines are white, its lost closing lines are sent as closing lines, and
       the new page starts at the page mark, as above.
   * - Words of a closing line
     - The closing line is white anyway. A lost closing line start still gives its closing line, so the
       page's last image lines leave and the page-done event is set as without the drop.
   * - Words that arrive while the dispatcher waits for the previous page to leave the planes (page start
       pending)
     - The page's first line is cut at the first lost word and completed with white.
   * - A word in the same ``VCLK`` cycle as the assertion of ``RST_N`` or the soft reset
     - The reset clears the pending mark with the rest of the video path. The overflow event is set if the
       word was dropped before the reset took effect (``RST_N`` then clears it, the soft reset keeps it).
       Nothing of the lost stretch remains, and the next page must start as after ``RST_N``.
   * - Lines sent while a video domain is held in reset (its clock stopped during a reset)
     - With the ``VCLK`` side or the dispatcher in reset, the video port is closed and no word is taken or
       dropped. With only the ``PCLK`` side in reset, the port is open but the dispatcher waits and ``LREQ``
       stays low, so words of a line sent against the rule fill the FIFO (65 words with the head) and are
       dropped and marked as in any other case. The dispatcher acts on them once the ``PCLK`` side has left
       reset.

The capture's pending mark is part of the video path, so ``RST_N`` and the soft reset clear it in the same
way as the FIFOs.

Code output
-----------

Each output word holds four codes, one per plane. A code is a 4-bit pulse width in bits 3 to 0 and a
2-bit phase in bits 5 and 4.

.. list-table::
   :header-rows: 1

   * - Phase
     - Pulse position
   * - 0
     - centered in the pixel
   * - 1
     - aligned to the start of the pixel (the left side)
   * - 2
     - aligned to the end of the pixel (the right side)
   * - 3
     - never sent

A code with width 0 is always sent as 0. Between lines, and in every plane that is disabled, the code is
0.

The codes change on the rising edge of ``PCLK``. ``FCLK0`` and ``FCLK1`` are ``PCLK`` inverted and delayed
by a fixed chain, and the modulators sample on their rising edge. At the modulator pins the codes must meet
4.7 ns of setup and 1.0 ns of hold against the rising ``FCLK`` edge.

An output line starts once the output FIFO holds 8 words of it, and then one word leaves on every ``PCLK``
cycle until the line ends. The line's pixels leave in order, without gaps, as long as ``PCLK`` is within
100 ppm of ``VCLK``. If the output FIFO runs empty inside a line, the code is 0 for that cycle, the
underflow event is set, and the line continues with the next word.

SPI port
--------

The port works in SPI mode 0 (clock idle low, data sampled on the rising edge), most significant bit first,
with ``SPI_SCK`` up to 20 MHz. A frame starts when ``SPI_CS_N`` falls.

.. list-table::
   :header-rows: 1

   * - Frame
     - Byte 0
     - Byte 1
     - Byte 2
   * - Write
     - 0, address[6:0]
     - data
     - none
   * - Read
     - 1, address[6:0]
     - dummy
     - data from the chip on ``SPI_MISO``

The chip launches ``SPI_MISO`` on the rising edge of ``SPI_SCK``, one bit ahead of the host's sampling
edge. Data bit 7 is launched on rising edge 16 and sampled by the host on rising edge 17, and bit 0 is
sampled on edge 24. Outside the data byte of a read, ``SPI_MISO`` is 0. ``SPI_MOSI`` and ``SPI_CS_N`` must
be valid 20 ns before a rising ``SPI_SCK`` edge, and ``SPI_MISO`` is valid 25 ns after it.

A write takes effect about 40 ns after rising edge 16. A read captures the register about 70 ns after
rising edge 8. Frames may follow each other with ``SPI_CS_N`` high for one ``SPI_SCK`` period. A frame that
is cut short by ``SPI_CS_N`` rising has no effect, and the next frame starts cleanly.

Registers
---------

The registers are 8 bits wide and live in the ``CLK`` domain. Unused addresses, and bits that the table does
not name, read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x5E
     - identity
   * - 0x01
     - ``CTRL``
     - shadow
     - 0x0F
     - bits 3 to 0 enable planes K, Y, M, C (bit 0 is C)
   * - 0x02
     - ``LEN_LO``
     - shadow
     - 0x00
     - line length, bits 7 to 0
   * - 0x03
     - ``LEN_HI``
     - shadow
     - 0x28
     - line length, bits 13 to 8 in bits 5 to 0
   * - 0x04
     - ``STATUS``
     - read
     - 0x00
     - bit 0 page in progress (from the page start until its first closing line starts), bit 1 ``LREQ``,
       bit 2 commit pending, bit 3 output line in progress
   * - 0x05
     - ``INT_STATUS``
     - write 1 to clear
     - 0x00
     - events, see below
   * - 0x06
     - ``INT_MASK``
     - read and write
     - 0x00
     - a 1 lets the event of the same bit raise ``IRQ``
   * - 0x07
     - ``COMMIT``
     - read and write
     - 0x00
     - bit 0 arms the shadow set for the next page start
   * - 0x08
     - ``SOFT_RESET``
     - write
     - none
     - writing 0xA5 resets the video path, reads 0
   * - 0x10 to 0x17
     - ``TABLE_C``
     - shadow
     - identity
     - width table of plane C, two entries per byte
   * - 0x18 to 0x1F
     - ``TABLE_M``
     - shadow
     - identity
     - width table of plane M
   * - 0x20 to 0x27
     - ``TABLE_Y``
     - shadow
     - identity
     - width table of plane Y
   * - 0x28 to 0x2F
     - ``TABLE_K``
     - shadow
     - identity
     - width table of plane K

Byte i of a table holds entry 2i in bits 3 to 0 and entry 2i+1 in bits 7 to 4. Entry k is the pulse width
for coverage index k, and the identity table (entry k = k) is loaded at reset.

The line length in use is clamped to 64 to 10,240 when it is loaded. The reset value is 10,240.

.. list-table::
   :header-rows: 1

   * - ``INT_STATUS`` bit
     - Event
   * - 0
     - input FIFO overflow, a word was lost
   * - 1
     - output FIFO underflow inside a line
   * - 2
     - a short line was padded
   * - 3
     - a long line was cut
   * - 4
     - a page started
   * - 5
     - the last closing line of a page was sent to the planes

``IRQ`` is high while any bit of ``INT_STATUS`` is set whose ``INT_MASK`` bit is set.

Shadow registers and page start
-------------------------------

``CTRL``, ``LEN_LO``, ``LEN_HI`` and the four tables are shadow registers. A write changes only the shadow
copy, and a read returns the shadow copy. The values in use change only at a page start, in all four
planes together, and only if the set was committed.

To change the configuration, write the shadow registers in any order and then write 1 to ``COMMIT``. At
the next page start the chip copies the whole shadow set into use and clears ``COMMIT``. If ``COMMIT`` is
not set at a page start, the page runs with the values in use before. A write to any shadow register
clears ``COMMIT``, so a page start that falls between the writes of a set never applies half of it.
Writing 0 to ``COMMIT`` withdraws a commit.

The copy happens when the first pixel of the page leaves the input FIFO, after every code of the
previous page that is still in the planes has been computed.

Resets
------

``RST_N`` resets the whole chip. It is asserted asynchronously and released through a synchronizer in
each clock domain. Release ``RST_N`` while ``SPI_SCK`` is low. In release 1.1 also keep ``SPI_CS_N`` high
from the release for at least 25 ns, since a frame that ``RST_N`` meets is dropped.

The soft reset (0x08) resets only the video path: the video capture, both FIFOs, the dispatcher, the four
planes and the code ports. It keeps every register, the values in use (line length, plane enables and width
tables), ``INT_STATUS``, ``COMMIT`` and the SPI port, and lasts 4 ``CLK`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What you see
   * - ``RST_N``
     - everything
     - ``LREQ``, ``IRQ``, ``SPI_MISO`` and the codes are 0; registers return to their reset values. In
       release 1.1 an SPI frame in progress is dropped, also one begun while ``RST_N`` is low, and
       ``SPI_MISO`` stays 0 until ``SPI_CS_N`` has been high again
   * - soft reset
     - the video path
     - ``LREQ`` and the codes are 0; lines in progress and pixels in the FIFOs are lost; the next page must
       start as after ``RST_N``
   * - ``SPI_CS_N`` high
     - the SPI bit counter and shift register
     - a frame in progress is dropped
   * - ``TEST_MODE`` falling
     - every domain, through its reset synchronizer
     - as after ``RST_N``; only the SPI port's held request keeps its scanned value, and it is never
       taken as a new request (in release 1.0 only while ``CLK`` runs)

No port accepts a transfer while the logic behind it is in reset. The video port opens when the video
capture and the dispatcher have both left reset, and ``LREQ`` rises only once all three video domains have
left reset. The code ports send 0 until the ``PCLK`` side and the dispatcher have both left reset. SPI
writes that complete while the register block is in reset are ignored, and reads return 0.

In release 1.1 the register block takes no SPI request in its first ``CLK`` cycle after its reset ends, so a
request made while the block is in reset, or still held for it when its reset begins, is never taken, also
with ``CLK`` stopped. Release 1.0 differs in two ways, both listed in "Design review", section "Known
weaknesses":

- After a reset made with ``CLK`` stopped, such a request can be taken once ``CLK`` runs ("When requests
  meet").
- ``RST_N`` clears the SPI bit counter only while it is low, so the counter of a frame that ``RST_N`` meets
  starts again at the first ``SPI_SCK`` edge after the release. The rest of the frame is then taken as a new
  frame, and its bits can write a register.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write in the same cycle as the page-start copy
     - the copy uses the values before the write, then the write applies
   * - A write of 1 to an ``INT_STATUS`` bit in the same cycle as a new event of that bit
     - the bit stays set
   * - A shadow write after ``COMMIT`` and before the page start
     - ``COMMIT`` is cleared and the page runs with the old values
   * - An SPI frame that completes while the register block is in reset
     - a write is ignored and a read returns 0 (in release 1.0 only while ``CLK`` runs, see below)
   * - An SPI frame after a reset whose request toggle was left at 1
     - the toggle is taken as the current state, so no earlier request is repeated
   * - A soft reset written during an SPI frame
     - the frame completes normally, because the SPI port is outside the video path
   * - A line that starts while ``LREQ`` is low, or a second line after one rising edge, or lines that
       arrive while ``PCLK`` is stopped
     - a line against the rule is not allowed; a word that meets a full input FIFO is dropped and sets the
       overflow event, while the words already queued are kept. Release 1.0 needs the soft reset to
       recover, and release 1.1 recovers by itself, as "Input FIFO overflow" describes
   * - SPI frames that complete while ``CLK`` is stopped and the register block is out of reset
     - each frame replaces the held request, and the ``CLK`` side sees only whether their number is odd. An
       odd number applies the last frame once ``CLK`` runs, and an even number applies none. Keep ``CLK``
       running while you access the registers
   * - ``RST_N`` pulsed, or ``TEST_MODE`` dropped, while ``CLK`` is stopped
     - release 1.1 takes no SPI request that was made or held before ``CLK`` starts. In release 1.0 the
       held request may be taken once when ``CLK`` starts. A held write is then applied, which after
       ``RST_N`` with no frame since is a write of 0 to ``ID`` and has no effect
   * - A new page before the four closing lines
     - the previous page's last lines are not sent
