Gokyo-CLIC specification
========================

Gokyo-CLIC removes a neighbor cell's downlink from eight receive antennas of a
dynamic-TDD NR uplink (100 MHz, 122.88 Msps per antenna) before the samples
reach the FFT. The neighbor's waveform arrives on the reference link. The
block finds the coarse offset of that waveform against the uplink, tracks the
fractional delay, estimates a four-tap complex channel for each antenna,
rebuilds the interferer ahead of time into one SRAM per antenna, and subtracts
it from each uplink sample. Eight instances of the block serve the 64 antennas
of the SoC.

This document is the reference for the RTL, the reference model and the
testbench. Port, packet and register details are in the Gokyo-CLIC interface
description. Where this document gives a formula, the RTL and the model
compute exactly that, bit for bit.

Levels, clocks and modes
------------------------

The block is hardened as one flat level, ``gokyo_clic``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Registers
   * - ``core_clk``
     - 1.000 ns
     - 30 ps / 8 ps
     - everything except the front-end ends of the two FIFOs
   * - ``fe_clk``
     - 2.0345 ns (491.52 MHz)
     - 61.1 ps / 8 ps
     - uplink input registers and FIFO storage (west), cleaned FIFO read
       side and output registers (east)

The clocks are asynchronous. In the ``func`` mode ``test_mode`` and
``scan_en`` are 0. In the ``shift`` mode both are 1 and both clock ports run
at 100 MHz. There is no capture mode. The scan chains are stitched by the
flow: chain 0 holds the ``fe_clk`` registers and chains 1 to 7 the
``core_clk`` registers.

Resets
------

Each domain has an active-low reset port, ``core_rst_n`` and ``fe_rst_n``,
asynchronous to both clocks. Each enters its domain through a three-stage
synchronizer of plain flops, so assertion and release both need the clock to
run. Every other register has a synchronous reset. In ``test_mode`` the
synchronizer output is replaced by the port so that the tester controls
reset. Clock gates pass the clock while their domain's reset is asserted, so
every gated register sees the reset.

Each side of each CDC FIFO is held in reset by its own domain's reset and by
the other domain's reset brought in through a three-stage synchronizer. A
reset of either domain alone therefore empties both FIFOs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register takes its reset value: the registers of the
       interface description, the control state (disabled), the taps, the
       tracker, the correlator and the counters. ``st_cfg_lost`` is set.
       Both FIFOs are emptied and uplink beats are dropped until both
       domains are out of reset. The buffers are then cleared (256 cycles,
       ``st_clearing`` high, ``ref_ready`` low). Afterwards ``ref_ready`` is
       high and the block is disabled.
   * - ``fe_rst_n`` alone
     - The front-end registers take their reset values and both FIFOs are
       emptied. The core sees the synchronized reset as a loss of uplink
       timing (below): it disables the block and clears the buffers, taps,
       tracker and correlator. The registers of the interface description
       keep their values, except that ``CTRL.ENABLE`` is cleared.
   * - both
     - The union of the two.

After any reset the uplink issue unit drops uplink beats until the first beat
with tag 0 once both domains are out of reset, and ``cl_valid`` stays low
until that beat has passed through.

**Minimum reset length.** Either reset must be held low for at least 32 ns
while both clocks run. The length covers the longest chain that a reset must
clear, which starts at ``fe_rst_n``: three ``fe_clk`` cycles in its own
synchronizer (6.1 ns), three ``core_clk`` cycles to bring it into the core
side of each FIFO (3 ns), one cycle to clear the core pointers (1 ns), and the
same path back into the front-end side of the other FIFO (three ``fe_clk``
cycles, 6.1 ns), 16.2 ns in all. The rest is margin for the phase between the
clocks. A ``core_rst_n`` pulse needs 3 + 6.1 + 2 + 3 = 14.1 ns by the same
count. The core's own pipelines clear in the first cycle of reset.

Loss of uplink timing
---------------------

The uplink carries no sample index, so the core counts rounds itself. Three
events make that count untrustworthy: the synchronized front-end reset, an
uplink FIFO overflow, and a beat whose tag is not the next in the sequence 0
to 7. Each sets the sticky flag ``st_timing_lost``. If the block is enabled,
it is disabled at once: ``CTRL.ENABLE`` is cleared, the buffers are cleared
(256 cycles), the taps, tracker and correlator return to their reset values,
and beats pass uncancelled. The host must write a new ``D_NOM`` and then
``CTRL.ENABLE`` to restart. The enable restarts the position count, and a
coarse search (if ``CTRL.SEARCH`` is set) begins around the new nominal
offset. An enable write is ignored, with ``st_pkt_error`` set, unless
``D_NOM`` has been written since the last reset or loss of timing.

A beat with an unexpected tag passes uncancelled. The issue unit then waits
for the next tag 0 and passes the beats before it uncancelled.

Units and data flow
-------------------

Data flows west to east. Uplink beats enter at the west end, cross into
``core_clk``, and travel east on a pipelined bus past the eight slices. Each
beat is cleaned in its antenna's slice and carried on to the cleaned FIFO at
the east end. The reference enters on the north edge at the west end, where
the shared units sit, and its interpolated samples travel east on a second
pipelined bus. A third bus carries a raw copy of the selected antenna's beats
to the correlator, so that the search and the tracker always see the uplink
before cancellation.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Place
   * - Uplink FIFO
     - 1
     - ``fe_clk`` to ``core_clk``, 8 beats, Gray pointers
     - west end
   * - Uplink issue
     - 1
     - pops at most one beat every two core cycles, checks the tag order,
       counts rounds, attaches the aligned reference to each tag-0 beat, and
       sends the raw copy of the selected antenna
     - west end
   * - Packet decoder
     - 1
     - splits reference words into samples and packets, checks each packet's
       CRC, holds the registers
     - north-west
   * - Reference pacer
     - 1
     - counts positions, opens each word's acceptance window, keeps the
       sample history and the aligned-reference ring of 20 words
     - north-west
   * - Interpolator
     - 1
     - cubic (Catmull-Rom, Farrow form) fractional delay; prompt, early and
       late outputs
     - north-west
   * - Tracker
     - 1
     - discriminator, loop filter, phase and integer carry
     - north-west
   * - Correlator
     - ``LANES`` lanes
     - sign register of the reference, one complex accumulator a lag, the
       peak search over 1,024 lags, and the early and late accumulators
     - north channel, east half
   * - Slice
     - 8
     - SRAM wrapper, reconstruction FIR, overlap-add read-modify-write with
       forwarding, subtractor, sign-error LMS with its tap copy, bus stage
     - beside its SRAM
   * - Cleaned FIFO
     - 1
     - ``core_clk`` to ``fe_clk``, 16 beats
     - east end

Rounds and positions
--------------------

A beat carries two consecutive samples of one antenna and its tag. Beats
arrive in tag order 0 to 7, so one round of eight beats carries one word (two
samples) of every antenna. At the full load one beat arrives every
``fe_clk`` cycle and a round lasts 16.28 core cycles on average. The issue
unit pops at most one beat every two core cycles, so a round never lasts less
than 16 core cycles.

The **tick** of a round is the core cycle in which the issue unit pops its
tag-0 beat. When an enable takes effect (at the first tag-0 pop after the
enable write), that pop is the tick of round 0. Round r carries word r of
every antenna, which holds positions p = 2r (the lower half of the beat) and
p = 2r + 1. Positions and rounds count modulo 2\ :sup:`32`.

The reference sample with index m belongs at the continuous position
m + D + mu, where D is an integer offset and mu is the fractional phase,
0 <= mu < 1, held as ``MU`` in units of 1/1024. D is the nominal offset
``D_NOM``, plus the search result, plus the tracker's integer carry. For
position p the interpolator therefore needs the reference at the continuous
index p - D - mu. The **anchor** of position p is t = p - D. The value is
interpolated between x[t-1] and x[t] with neighbors x[t-2] and x[t+1].

D and mu change only at word boundaries, at a stated word (below). Inside one
word the anchors of the two positions are t and t + 1. From one word to the
next the anchor advances by 2 normally, by 1 when D rises by one (a phase
wrap upward, where one anchor serves two positions), by 3 when D falls by one,
and by 2 + ``LANES`` at a search step. Anchors that are jumped over belong to
**skipped** samples, which are consumed without being used and counted in
``SKIPPED``. Every position gets exactly one interpolator output.

Reference link
--------------

The reference link carries 32-bit words: samples (``ref_data[15:0]`` is I,
``ref_data[31:16]`` is Q, both two's complement) and packets. The word
0x8000_8000 (both halves at -32768) is the packet marker and is never a
sample. A packet is the marker, a header word, the payload and a CRC word
(interface description, Packets). The packet types are the block header and
the register write.

A **block** is a run of reference samples with consecutive indices. Its block
header gives the index m0 of its first sample and the sample count N
(8 to 8191). The N samples follow the header packet directly. A marker that
arrives in place of a sample ends the block early (truncation, no error), and
starts a packet. A header whose m0 lies below the end of the previous
block (m0 - (m0prev + Nprev), taken as a signed 32-bit number, is negative)
is dropped as a bad packet; the first block after an enable is not checked
against blocks from before it. Sample words that arrive outside a block, while
the block is disabled, or after a dropped header, are discarded and counted in
``DISCARDED``.

Each block is interpolated and convolved on its own. Reference samples outside
the anchor's block count as zero in the interpolator's window, and in the FIR
products with a position of another block are made separately for each block
and added into the buffer one block after the other.

Pacing
------

Word w of every buffer is reconstructed from the reference word that the
pacer **releases** at the tick of round w - ``LEAD``/2. ``LEAD`` is a
register, an even number of samples from 8 to 32. Words 0 to ``LEAD``/2 - 1
after an enable are never released and stay empty.

At the tick the pacer opens the word's **acceptance window**. Let t be the
anchor of the word's first position (t + 1 is the second's). When either
anchor lies in the range of the open block, the word needs that block's
samples with indices t - 2 to t + 2. The needs are fixed when the window
opens, from the block headers whose CRC word transferred at least four cycles
before that. A header whose CRC word transfers later counts as accepted during
the window: it adds no need, and its samples wait for the next window.
``ref_ready`` rises in the first cycle of the window if a needed sample is
still outstanding. Samples below t - 2 that are still ahead in the stream are
skipped samples: they are taken whenever they come, inside a window or between
windows, enter the history, and their transfer cycles do not count toward the
deadline.

The window closes in the cycle after its needed samples are in, or after eight
cycles not counting the cycles in which a skipped sample transfers, but at the
latest in the ninth cycle after its tick, counting every cycle (the 48th while
the word is not reconstructed, during a search). A needed sample that has not
transferred by then is **missing**: it counts as zero in the window, and a
position whose anchor is missing is empty. When a missing sample arrives later
it is **late**: it is taken at once (``ref_ready`` stays high while the stream
is behind), discarded, counted in ``LATE``, and sets ``st_ref_late``. So a
sample that transfers in the eighth counted cycle of its word's window is on
time, and one that transfers in the ninth is late. The late range of a window
reaches from its t - 2 to its highest missing sample. A later window that
misses samples while the stream has not yet passed that range extends it to
its own highest missing sample. A sample below the range is not late, and is
skipped or needed as any other sample. From the cycle after a late sample
until the next window opens, ``ref_ready`` stays low unless the next sample is
late or skipped. Each block header clears the late range.

Packet words are always taken, whether or not a window is open: the decoder
holds ``ref_ready`` high whenever it expects a packet word. While
``CTRL.ENABLE`` is 1, ``ref_ready`` is low in the two cycles after a block
header's CRC word (in one if N is a multiple of 8192), whether the header is
accepted or dropped. Samples are held back (``ref_ready`` low) outside the
window until their word is due, so the source queues them ahead of
``ref_ready``. While the block is disabled, from a reset until an enable, and
from an enable until the first block header, ``ref_ready`` is high and samples
are discarded. ``ref_ready`` is low during reset and during each buffer clear.

The pacer keeps the five most recently taken samples (on time or skipped)
with their indices; late samples do not enter it. A window sample that is not
among them when the window closes counts as zero, and a position whose anchor
is not among them is empty. That covers missing, late and skipped anchors,
anchors outside any block, and anchors that went backwards after a search;
such positions consume nothing. Every released position carries an empty
mark, the parity of its anchor's block (which toggles with each accepted
block header), and a last mark when it is non-empty and its anchor is the
N-th sample of its block header. A truncated block, or one whose last sample
is late or skipped, gives no last mark.

A window opens at its tick, with two exceptions. While the previous window
is still open, which only a search step's long window can cause, the next
word's window opens in the third cycle after that one closes. At round 0, a
register write in the last four cycles before the tick holds the window
until the new offsets have reached the pacer, for up to four cycles. The
interpolator takes one word every nine cycles, so windows close at least nine
cycles apart: a window whose needs are in sooner takes no more samples and
closes when the interpolator is free.

A released word reaches each slice some cycles after the tag-0 beat of its
round, depending on when its window closes. A slice must take the word of
round r before it updates its taps in round r, and accepts it from 7 cycles
before to 20 cycles after that beat, which the ninth-cycle bound keeps. A
round that updates no taps does not wait for the word, so during a search,
where the FIR and the LMS are idle, a slice takes a word up to seven rounds
late. The correlator uses word w only in round w, ``LEAD``/2 rounds after its
release, which the 48-cycle bound keeps, so a search step's long window
changes no result. Assertions in each slice and in the tracker check these bounds in
every bench run.

Interpolator
------------

For anchor t the window is P0 = x[t-2], P1 = x[t-1], P2 = x[t], P3 = x[t+1],
each component a signed 16-bit integer (zero where outside the anchor's block,
missing, or not in the history). The Farrow coefficients, doubled to stay
integer, are

.. code-block:: text

   C0 = 2*P1
   C1 = P2 - P0
   C2 = 2*P0 - 5*P1 + 4*P2 - P3
   C3 = -P0 + 3*P1 - 3*P2 + P3

and each output is evaluated by Horner's rule for one fractional position F
in units of 1/1024, on I and Q separately:

.. code-block:: text

   v = C3
   v = ((v * F) >>> 10) + C2
   v = ((v * F) >>> 10) + C1
   v = ((v * F) >>> 10) + C0
   y = sat16((v + 1) >>> 1)

``>>>`` is an arithmetic shift (rounding towards minus infinity), and
sat16 clamps to -32768..32767. The prompt output uses F = 1024 - ``MU``, the
early output F - 512 and the late output F + 512, so F lies between -511 and
1536. With ``MU`` = 0 the prompt output equals x[t] exactly. Intermediate
values fit in 23 bits signed. The prompt output y(p) is the reconstruction
input; only the signs of the early and late outputs are kept. The complex
sign csgn(z) is (+1 if Re z >= 0 else -1) + j(+1 if Im z >= 0 else -1).

Slices
------

Slice a owns antenna a's buffer: the SRAM ``fakeram_256x64`` behind its
wrapper, 256 words of two samples. Word w lies at address w mod 256, with the
even position in bits 31:0 (I in 15:0, Q in 31:16) and the odd position in
bits 63:32, as in a beat.

**Reconstruction.** For each released word w, with positions p0 = 2w and
p1 = 2w + 1, the FIR takes the five released positions 2w - 3 to 2w + 1.
For each block b whose non-empty positions appear among them, in the order
of the blocks, it forms for p in {p0, p1}

.. code-block:: text

   s_b(p) = sum over k = 0..3 with y(p-k) non-empty and in block b of  c[k] * y(p-k)
   q_b(p) = sat16((s_b(p) + 2**13) >>> 14)

with complex products on full-precision integers, where c[k] = h[k] >>> 4
are the 16-bit taps taken from the 20-bit working taps h[k]. Each q_b is one
overlap-add update of word w: each component of each sample becomes
sat16(old + q). A word with no non-empty position gets no update. Products
with an empty or other-block input are skipped, so every word costs at most
eight complex products, whether or not it lies at a block boundary.

**Overlap-add.** Each update is a read-modify-write on the slice's port: the
read data from the macro's registered output, the saturating complex add, a
forwarding mux and the write port, in one cycle. When two updates of one word
follow each other (the tail of one block and the head of the next), the
second takes the first's result from the forwarding mux and needs no second
read. An update of a word at or behind the subtractor's read pointer
(w <= the last word read) is dropped.

**Subtraction.** In round r the slice subtracts buffer word r from its beat,
componentwise, cl = sat16(u - b). The word was read once, in round r - 1,
after the slice's beat of round r - 1 had passed, and then written back to
zero for the next lap. In round 0 the buffer word is known to be zero and
the beat passes unchanged. The buffer therefore needs no valid bits, but it
must start at zero: after each reset, loss of timing and disable, every slice
writes zero to all 256 words (256 cycles). Meanwhile beats pass uncancelled
and ``ref_ready`` is low.

**LMS.** In each round r in which tracking is in effect (r >= the word at
which tracking started) and the five aligned positions 2r - 3 to 2r + 1 are
all non-empty, slice a updates its working taps from the cleaned samples
e(2r), e(2r+1) of its own beat:

.. code-block:: text

   g[k] = sum over p in {2r, 2r+1} of  csgn(e(p)) * conj(y(p-k))      k = 0..3
   h[k] = sat20(h[k] + (g[k] >>> MU_SHIFT))

on I and Q separately, with sat20 clamping to -524288..524287. In other rounds
g is zero. The taps start at zero at each enable.

**Tap copy.** The FIR for word w uses the taps as they stood after the
update of round w - ``LEAD``/2 - 1 and before that of round w - ``LEAD``/2.
Rounds last 16 or 17 cycles depending on the phase between the clocks, so
this rule, and not the arrival order, fixes the result: the FIR of the word
released in round r waits until every round before r has finished, and a
round that updates the taps waits until the FIR has taken its own round's
word.

Search and tracking
-------------------

The correlator works on the antenna that ``CTRL.ANT_SEL`` selects, on the raw
copy of its beats. Each uplink sample enters as u'(p) = u(p) >>> 4 on I and Q.
The correlator keeps its own register of prompt signs s(q) = csgn(y(q)) with
their empty marks, and in each round takes the aligned pair of that round.

**Accumulation.** An accumulation starts at a stated word E and ends at the
first word w >= E that carries a last mark. For every position p in it:

.. code-block:: text

   A[l] += u'(p) * conj(s(p - l))   for l = 0..LANES-1, if s(p - l) is non-empty   (search)
   Ea   += u'(p) * conj(se(p))      if y(p) is non-empty                            (tracking)
   La   += u'(p) * conj(sl(p))      if y(p) is non-empty                            (tracking)

with 28-bit signed accumulators (a block of at most 8191 samples cannot
overflow them). The magnitude of an accumulator is ``|Re| + |Im|``. Let w_end be
the word that ends the accumulation. Every result of it takes effect at word
E' = w_end + 4 + ``LEAD``/2, which is released at the tick of round
w_end + 4, and the next accumulation starts at E'. The four rounds cover the
correlator's latency from the far antenna, the peak search, the westbound
pipeline and the tracker. The tracker's phase register takes a result two
cycles after its discriminator register, and the interpolator takes the new
phase when the window of E' opens, 33 to 126 core cycles after the
discriminator register in the bench runs. The requirements' bound of 8 cycles
from the discriminator to the interpolator's new phase is therefore not met.

**Search.** With ``CTRL.SEARCH`` set, an enable starts a search of
S = ceil(1024 / ``LANES``) accumulations. Accumulation k (k = 0..S-1) uses
D = D_s(k) = ``D_NOM`` + 512 - ``LANES`` * (k + 1) with mu = 0, so lane l tests
the offset D_s(k) + l. The first starts at word 0. At its end the lanes are
compared in order l = 0, 1, ...; a lane whose magnitude is strictly greater
than the best so far (initially 0) becomes the best, with lag
D_s(k) + l - ``D_NOM``. Lowering D by ``LANES`` between accumulations only
skips reference samples forward. Because the lanes' sums are compared as they
stand and every accumulation after the first starts at E', the blocks of a
search must have one length (one reference symbol each) of at least
10 * (8 + ``LEAD``) samples for the search to find the offset. After the last
accumulation D becomes ``D_NOM`` plus the best lag (``D_NOM`` if no lane
exceeded 0), mu becomes 0, and tracking starts at E'. Cancellation is off
during the search: the FIR and the LMS are idle and the buffers stay at zero.

**Tracking.** Without ``CTRL.SEARCH`` an enable starts tracking at word 0 with
D = ``D_NOM`` and mu = ``MU_INIT``. At the end of each accumulation:

.. code-block:: text

   disc = |Ea| - |La|
   step = clamp(disc >>> TRK_SHIFT, -64, 64)
   MU   = MU + step
   if MU >= 1024:  MU = MU - 1024,  D = D + 1
   if MU < 0:      MU = MU + 1024,  D = D - 1      (one skipped sample)

If the early output correlates better, the alignment lies at an earlier
reference index, so ``MU`` grows. ``Ea`` and ``La`` then restart from zero at
E'. The FIR works on every word from the start of tracking, and the LMS on
every round from it.

Control states
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Behaviour
   * - disabled
     - reset, loss of timing, ``CTRL.ENABLE`` written 0
     - beats pass uncancelled, no rounds are counted, samples are
       discarded, packets are decoded
   * - search
     - enable with ``CTRL.SEARCH`` = 1
     - rounds counted, reference paced, correlator accumulating, no
       cancellation
   * - track
     - end of the search, or enable with ``CTRL.SEARCH`` = 0
     - reconstruction, subtraction, LMS and tracker running

The operating values of ``LEAD``, ``D_NOM``, ``CTRL.ANT_SEL``,
``CTRL.SEARCH``, ``MU_SHIFT``, ``TRK_SHIFT`` and ``MU_INIT`` are taken when an
enable takes effect. A write to them while enabled is stored and used from
the next enable, so a register write never changes a block in progress.
Writing ``CTRL.ENABLE`` = 0 while enabled disables the block at once and
starts a buffer clear.

Memories and port schedule
--------------------------

Each slice's single port serves, per round, one subtractor read and one
clearing write, and one overlap-add read and write for each released word (a
second write, without a read, at a block boundary). That is at most five
accesses in 16 cycles. The subtractor has priority and the overlap-add waits.
The design never uses read data from a write cycle, and the wrapper's
simulation model returns unknown there.

Timing budgets
--------------

The overlap-add read-modify-write closes in one cycle at SS, 0.63 V, 100 C,
with the typical-only macro derated by 10%:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - macro clock to read data
     - 240
   * - wire to the adder, 20 um at most
     - 15
   * - 16-bit complex add with saturation
     - 180
   * - forwarding mux
     - 35
   * - wire to the write data pins
     - 15
   * - macro setup
     - 55
   * - setup uncertainty
     - 30
   * - total, of 1,000
     - 570

Launch and capture share the macro's clock pin, so skew does not enter. The
path closes only if the adder sits within about 25 um of its macro's pins,
which fixes each slice beside its macro. The macro needs 50 ps of hold on
every input at every corner. Its clock is therefore tapped from the register
tree so that it leads its slice's registers by at least 30 ps at FF after
derating (about 65 ps at SS).

Crossings between the clocks are bounded by ``set_max_delay 1.0
-ignore_clock_latency`` with ``set_false_path -hold``. Port budgets count from
the mean clock arrival over all registers of the clock, the SRAMs left out,
and every port is registered
within a few microns of its pin.

Clock trees
-----------

Both clocks enter in the middle of the north edge and are carried along the
strip by trunks that the flow builds before the tree builder runs
(flow/clock_trunks.tcl). Each trunk is a line of BUFx24 buffers placed by
script, with no wire longer than 62 um between two buffers, and the builder
builds and balances the trees below its taps and below each clock gate.

- ``core_clk`` has a buffer at the port and a binary tree along the strip: a
  root at the middle, then halves, quarters and eighths, to eight taps of equal
  wire length and depth, each serving a 61 um band of the strip. Every load of
  the port (6,674 registers and 156 clock gates) hangs on the tap of its band.
  The clock gates are ICGx4, so that each drives its own subtree's root without
  the slew of the smallest gate.
- ``fe_clk`` has a buffer at the port, a root midway between the ends, and two
  lines of equal length to taps 20 um inside the west and east core edges,
  which carry the uplink and cleaned port groups. The few registers between the
  ends hang on side taps beside the nearest trunk buffer.
- Each SRAM clock pin is taken off the tree before the builder runs and hung
  back on the core tree net that gives it a lead of 40 to 80 ps over its
  slice's register mean at FF.
- Below the taps, every register is held within 30 um (x plus y) of its leaf
  buffer (flow/clock_leaves.tcl): a leaf buffer moves to the median of its
  registers, a far register moves to a nearer leaf of the same branch (same
  clock gate, depth and polarity), and registers that no leaf reaches get a
  copy of their leaf buffer. The leaf wire sets the registers' clock slew at
  every corner alike.

Measured on full run 5's final layout (release 1.0, commit 1b0b911) by the
sign-off run (mean arrival over the registers, and the largest distance of a
port register from it):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS, TT, FF (ps)
     - Port register skew SS, TT, FF (ps)
     - Limit (ps)
   * - ``core_clk``
     - 456.8, 356.0, 298.4
     - 15.5, 15.2, 14.8
     - 50
   * - ``fe_clk``
     - 334.4, 262.1, 220.8
     - 18.1, 6.0, 5.9
     - 101.7

The worst clock slew is 86.3 ps at SS against the SDC's 90 ps, at an SRAM
clock buffer's output. At the registers the worst is 29.7 ps at TT against
60 ps.

Floorplan
---------

The outline is 5:1 at 52% starting utilization (cells and macros over the
core, from the synthesized netlist with scan flops). The eight macros stand in
one row along the south edge, flush with the core edge, in R0 orientation
with their pins facing west, antenna 0 in the west. The row starts 30 um from
the west core edge and spreads evenly so that the last macro ends 40 um from
the east core edge, a pitch of about 57 um. Each slice sits in the gap west of its macro. The north channel
holds the reference units at the west end and the correlator in the east
half, and carries the eastbound buses. Uplink pins are on the west edge,
cleaned pins on the east, reference and status pins on the north edge near
the west end, clocks and resets in the middle of the north edge, and test
pins in its east half. Signals route on M1 to M7; M8 and M9 carry power only.
The die size is fixed at RTL freeze from the measured netlist.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 72292f4, the last change to ``rtl/``. Its
synthesis gives 126,220 cells, of which 19,809 are flops, and with every flop
taken as a scan flop the cells and macros need 23,732 um2. At 52% starting
utilization and 5:1 the die is 491.616 x 98.280 um (48,316 um2), rounded to
whole rows and to the M5 track pitch, for a starting utilization of 51.83%. A
change to the RTL after the freeze needs a new complete run.

One fix followed the freeze: the pacer's look-ahead for ``ref_ready``, which
a sharper bench check caught (design review N7), three lines of
``clic_pacer.sv``. Synthesis now also keeps every state register in its
written encoding and every register copy that the RTL marks to be kept, so
that the netlist's registers pair with the RTL's. With both, synthesis gives
126,293 cells, of which 19,781 are flops. The die stays as fixed at the
freeze.

Sizing
------

``LANES`` sets the size: 8 to 32 lanes. A full search takes
ceil(1024 / ``LANES``) blocks. It was set after the first synthesis so that
the synthesized cell count comes nearest 50,000. That synthesis counted
161,046 cells at 16 lanes and 155,043 at 8, about 560 cells a lane, so
``LANES`` is 8 and a search takes 128 blocks. After the slice rework the
count is 123,561 (trial 2 in the run records), still well above the plan's
estimate.
