Gokyo-CLIC interface
====================

This page gives what is seen at the ports and in the registers of
``gokyo_clic``, fully enough to verify the block from. Behaviour inside the
block is in the Gokyo-CLIC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low, at least 32 ns
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 491.52 MHz
   * - ``fe_rst_n``
     - in
     - 1
     - asynchronous
     - front-end domain reset, active low, at least 32 ns
   * - ``ul_valid``
     - in
     - 1
     - ``fe_clk``
     - uplink beat valid; the uplink has no ready and is never stalled
   * - ``ul_data``
     - in
     - 64
     - ``fe_clk``
     - two samples: [15:0] I and [31:16] Q of the even position, [47:32] I
       and [63:48] Q of the odd position, two's complement
   * - ``ul_ant``
     - in
     - 3
     - ``fe_clk``
     - antenna tag
   * - ``cl_valid``
     - out
     - 1
     - ``fe_clk``
     - cleaned beat valid; must be taken
   * - ``cl_data``
     - out
     - 64
     - ``fe_clk``
     - cleaned samples, packed as ``ul_data``
   * - ``cl_ant``
     - out
     - 3
     - ``fe_clk``
     - antenna tag of the cleaned beat
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - reference word valid
   * - ``ref_data``
     - in
     - 32
     - ``core_clk``
     - a sample ([15:0] I, [31:16] Q) or a packet word
   * - ``ref_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes ``ref_data`` at a rising edge where ``ref_valid`` and
       ``ref_ready`` are both 1
   * - ``st_enabled``
     - out
     - 1
     - ``core_clk``
     - an enable is in effect (search or track)
   * - ``st_search``
     - out
     - 1
     - ``core_clk``
     - coarse search in progress
   * - ``st_track``
     - out
     - 1
     - ``core_clk``
     - tracking and cancellation in progress
   * - ``st_clearing``
     - out
     - 1
     - ``core_clk``
     - buffer clear in progress
   * - ``st_timing_lost``
     - out
     - 1
     - ``core_clk``
     - sticky: uplink timing was lost
   * - ``st_ref_late``
     - out
     - 1
     - ``core_clk``
     - sticky: a late reference sample was discarded
   * - ``st_pkt_error``
     - out
     - 1
     - ``core_clk``
     - sticky: a packet or a register write was rejected
   * - ``st_cfg_lost``
     - out
     - 1
     - ``core_clk``
     - sticky: the registers were reset; 1 after ``core_rst_n``
   * - ``st_count``
     - out
     - 16
     - ``core_clk``
     - the counter that ``COUNT_SEL`` selects
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift: resets come from the ports
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - chain inputs; chain 0 on ``fe_clk``, chains 1 to 7 on ``core_clk``
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - chain outputs (low in the RTL, stitched by the flow)

All status outputs come from registers. ``ref_ready`` is a register output.
The uplink input and the cleaned output registers sit at the ports.

Uplink and cleaned streams
--------------------------

Beats arrive in tag order 0 to 7, one round after another. Each valid uplink
beat leaves as exactly one cleaned beat with the same tag, in the same order,
unless it is dropped: beats that arrive while either domain is in reset, and
beats before the first tag 0 after a reset, are dropped. The latency from
``ul_valid`` to ``cl_valid`` is not fixed (it depends on the phase between the
clocks) but never exceeds 40 ``fe_clk`` cycles. Gaps in ``ul_valid`` are
allowed.

A round starts at its tick, the core cycle in which the block takes the
round's tag-0 beat from the uplink FIFO. The tick follows the ``fe_clk`` edge
that takes the tag-0 beat on ``ul_*`` by 7 to 8 core cycles (the range over
every bench run, at the full load and with gaps). An enable takes effect at
the first tick after its ``CTRL`` write has been checked, two cycles after the
write's CRC word transfers, and that tick starts round 0. A beat out of tag
order loses timing in the cycle in which it is taken from the FIFO. The word's acceptance window opens at the
tick unless something holds it (specification, Pacing), and from that cycle
samples below t - 2 of the new word are skipped samples.

A cleaned beat carries the uplink samples minus the antenna's buffer word, each
component sat16(u - b), when the block is enabled and the beat is in tag
order. Otherwise it carries the uplink samples unchanged.

Packets
-------

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - marker 0x8000_8000
   * - 1
     - header: [31:24] type, [23:16] zero, [15:0] payload length in words
   * - 2 ..
     - payload
   * - last
     - CRC: [15:0] CRC-16, [31:16] zero

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the header word and the payload words, each
taken as four bytes, most significant byte first. The CRC of the ASCII string
"123456789" in this code is 0x29B1.

.. list-table::
   :header-rows: 1

   * - Type
     - Length
     - Payload
   * - 0x01 block header
     - 2
     - word 0: index m0 of the first sample (32 bits); word 1: [15:0]
       sample count N, 8 to 8191, [31:16] zero
   * - 0x02 register write
     - 2
     - word 0: [7:0] register address, [31:8] zero; word 1: data

A packet is dropped whole, counted in ``PKT_ERR`` and flagged in
``st_pkt_error`` when its type is unknown, its length does not match its
type, its CRC word is wrong (including nonzero upper bits), a reserved field
is nonzero, N is out of range, a block header's m0 lies below the end of the
previous block, or a marker arrives in place of its header, payload or CRC
word (truncation; the marker then starts the next packet). A marker is
therefore never data: 0x8000_8000 cannot be written to ``D_NOM`` or used as
m0. After an unknown type or a bad length the
decoder discards words until the next marker, counting them in
``DISCARDED``. After any other drop it expects a new packet at once.

A block header accepted while the block is enabled opens a block and is
counted in ``BLOCKS``. One accepted while disabled is checked and then
ignored. A marker in place of a sample ends the block without an error.

Registers
---------

Registers are written by register-write packets only; they cannot be read
back, except through ``st_count``. A write to an unknown address, or of a
value outside a register's range, is rejected with ``st_pkt_error`` set and
counted in ``PKT_ERR``. A value is outside the range when any data bit outside
the register's field is set, or when the field itself is out of range
(``LEAD`` odd or outside 8 to 32, ``MU_SHIFT`` outside 4 to 15,
``TRK_SHIFT`` outside 4 to 24). A ``CTRL`` write with ``ENABLE`` = 1 while
enabled is stored and has no effect until the next enable. ``CLEAR`` acts when
its packet's CRC word is taken.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - [0] ``ENABLE``, [1] ``SEARCH``, [4:2] ``ANT_SEL``
     - 0
     - ``ENABLE`` = 1 starts the block at the next tag-0 beat; accepted only
       after a ``D_NOM`` write since the last reset or loss of timing, and held
       until a running buffer clear ends and both domains are out of reset.
       ``ENABLE`` = 0 written while an enable waits for its tag-0 beat
       withdraws it without a buffer clear. ``SEARCH`` = 1 starts with a
       coarse search. ``ANT_SEL`` selects the antenna of the search and the
       tracker.
   * - 0x01
     - ``LEAD``
     - [5:0]
     - 16
     - reconstruction lead in samples, even, 8 to 32
   * - 0x02
     - ``D_NOM``
     - [31:0]
     - 0
     - nominal offset D, two's complement
   * - 0x03
     - ``MU_SHIFT``
     - [3:0]
     - 10
     - LMS step shift, 4 to 15
   * - 0x04
     - ``TRK_SHIFT``
     - [4:0]
     - 12
     - tracker gain shift, 4 to 24
   * - 0x05
     - ``MU_INIT``
     - [9:0]
     - 0
     - phase at an enable without search, in 1/1024 sample
   * - 0x06
     - ``COUNT_SEL``
     - [2:0]
     - 0
     - selects the value on ``st_count``; takes effect at once
   * - 0x07
     - ``CLEAR``
     - [0] flags, [1] counters
     - (write only)
     - 1 in bit 0 clears the four sticky flags, 1 in bit 1 clears counters
       0 to 4; takes effect at once

``LEAD``, ``D_NOM``, ``SEARCH``, ``ANT_SEL``, ``MU_SHIFT``, ``TRK_SHIFT`` and
``MU_INIT`` are taken when an enable takes effect. Written while enabled, they
are stored and used from the next enable. ``ENABLE`` = 0 written while enabled
disables the block at once.

Counters and ``st_count``
-------------------------

Counters 0 to 4 are 16 bits, saturate at 65535, and clear on ``core_rst_n``
and on ``CLEAR`` bit 1. They keep their values through a loss of timing.

.. list-table::
   :header-rows: 1

   * - ``COUNT_SEL``
     - Value
   * - 0
     - ``LATE``: samples that transferred after their deadline
   * - 1
     - ``SKIPPED``: anchors jumped over by a fall of D (search steps and
       downward wraps), whether or not a sample existed there
   * - 2
     - ``DISCARDED``: sample words outside a block, and words discarded while
       the decoder searched for a marker
   * - 3
     - ``PKT_ERR``: packets and register writes rejected
   * - 4
     - ``BLOCKS``: block headers accepted while enabled
   * - 5
     - D - ``D_NOM``, low 16 bits, two's complement
   * - 6
     - ``MU``, the current phase, in [9:0]
   * - 7
     - the best lag so far of the current or last search, two's complement,
       as each search step takes effect at the pacer

Values 5 to 7 show the offsets as they take effect at the pacer. An enable
sets values 5 and 6 to its starting offsets (512 - ``LANES`` and 0 for a
search, 0 and ``MU_INIT`` for tracking), and a search enable sets value 7 to
0. Each change of the selected value reaches ``st_count`` within 4 cycles.

Status flags
------------

The sticky flags ``st_timing_lost``, ``st_ref_late``, ``st_pkt_error`` and
``st_cfg_lost`` are cleared only by ``CLEAR`` bit 0 and, except
``st_cfg_lost``, by ``core_rst_n``. ``st_cfg_lost`` is set by ``core_rst_n``.
``st_enabled``, ``st_search``, ``st_track`` and ``st_clearing`` follow the
control state.

Order of events
---------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Overlap-add and subtractor on one buffer word
     - The subtractor reads word r in round r - 1. An overlap-add update of a
       word at or behind the last word read is dropped. With ``LEAD`` >= 8
       every update of word w lands before its read, so none is dropped in
       normal operation.
   * - Two updates of one word in one round
     - Both are added, the older block first; the second uses the forwarded
       result of the first. The result is sat16(sat16(old + q1) + q2) on each
       component.
   * - Subtractor and overlap-add on one port in one cycle
     - The subtractor goes first; the overlap-add waits. The result does not
       depend on the order.
   * - Register write during a block
     - The value is stored at once and used from the next enable.
       ``COUNT_SEL`` and ``CLEAR`` act at once. ``ENABLE`` = 0 disables at
       once.
   * - Reference sample one cycle before its deadline
     - Taken and used (transfer in the eighth counted cycle of its word's
       window).
   * - Reference sample one cycle after its deadline
     - Taken, discarded, counted in ``LATE``, ``st_ref_late`` set; the
       positions that anchor on it are empty.
   * - Needed sample behind many skipped samples
     - Missing if it has not transferred in the ninth cycle after the tick of
       its word's round (the 48th during a search), however many skipped
       samples transferred in the window; late when it arrives.
   * - Skipped samples ahead of a window that timed out
     - Skipped, not late. ``LATE`` counts only the missing samples from t - 2
       of that window on, and ``st_ref_late`` rises with the first of them.
   * - Block header whose CRC word transfers in the last three cycles before
       a tick
     - Accepted during that round's window, which opens at its tick: the
       header adds no need to it, and its samples wait for the next window.
   * - Packet word and a pending sample
     - Packets come in stream order; a packet behind a held sample waits for
       the sample's window. A marker in place of a sample ends the block.
   * - ``core_rst_n`` alone
     - See the specification, Resets. Registers back to reset values,
       ``st_cfg_lost`` set, both FIFOs emptied, buffers cleared, block
       disabled.
   * - ``fe_rst_n`` alone
     - Both FIFOs emptied; loss of timing (``st_timing_lost`` set, block
       disabled, ``ENABLE`` cleared, other registers kept).
   * - Both resets
     - The union of the two.
   * - Uplink beat in the first ``fe_clk`` cycle after ``fe_rst_n`` rises
     - Dropped: the FIFO's write side stays in reset for the three synchronizer
       cycles, and beats before the first tag 0 are dropped anyway.
   * - Uplink beat in the first ``fe_clk`` cycle after ``core_rst_n`` rises
     - Dropped while the synchronized core reset still holds the write side;
       the first beat kept is the first tag 0 after both sides are out of
       reset.
   * - Reference word in the first ``core_clk`` cycle after ``core_rst_n``
       rises
     - Not taken: ``ref_ready`` is low until the buffer clear ends (about
       270 cycles: the synchronizer, then 256 words and 12 pipeline cycles);
       then taken and, the block being disabled, discarded or
       decoded.
   * - Reference word in the first ``core_clk`` cycle after ``fe_rst_n``
       rises
     - Not taken while the buffer clear that the loss of timing started is
       running (256 cycles from the synchronized assertion); then taken. The
       decoder is not reset by ``fe_rst_n``, and samples are discarded
       because the block is disabled.
