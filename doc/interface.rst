Namaka-RAST interface specification
===================================

This document gives what is seen at the ports and registers of ``rast_top`` and
``rast_lane``. The record format, the arithmetic, the reset structure and the
minimum reset lengths are in the specification. All data ports are sampled and
driven at rising clock edges.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 7 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - core reset, active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is offered
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - west
     - a beat can be taken, driven from a flop
   * - ``seg_data``
     - in
     - 128
     - ``clk``
     - west
     - record beat
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - a ring word is offered
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - west
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - west
     - ring word
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in func, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in func, 1 in shift
   * - ``scan_in``
     - in
     - 6
     - see chains
     - west
     - chains 0 to 3 on ``clk``, 4 and 5 on ``ring_clk``
   * - ``scan_out``
     - out
     - 6
     - see chains
     - west
     - as ``scan_in``
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - east
     - a pixel beat is offered
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - east
     - the frame writer takes the beat
   * - ``pix_data``
     - out
     - 128
     - ``clk``
     - east
     - four RGBA8 pixels
   * - ``pix_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a tile

Every port is registered within 100 um of its pin with no logic ahead of the
register, except ``pix_ready``, which drives the pixel output register's load
enable directly.


Segment link
------------

A beat is taken at a rising edge of ``clk`` when ``seg_valid`` and
``seg_ready`` are both high. The block acts only on taken beats, so a beat that
is offered and withdrawn has no effect. ``seg_ready`` comes straight from a flop
and does not depend on ``seg_valid`` in the same cycle. It is high while a
segment-list bank is open for filling, and it may fall between the two beats of
a record. While the dispatcher is stopped, the link takes up to two banks of
records and two more. The first beat taken after a reset is beat 0 of a record
(record bits 127:0), and taken beats then alternate between beat 0 and beat 1.
Records are processed in the order taken.

``seg_ready`` is low from the edge given in the specification's reset section
while ``rst_n`` is low, and it stays low until the clear fill that follows the
reset has ended, so no beat is taken while the logic behind the port is in reset
or filling. Beats taken before ``seg_ready`` fell are discarded by the reset,
together with the rest of the segment list.


Pixel link
----------

A beat is taken at a rising edge of ``clk`` when ``pix_valid`` and
``pix_ready`` are both high. The output register (``pix_valid``, ``pix_data``,
``pix_last``) loads when ``pix_ready`` is high or ``pix_valid`` is low. The first
beat is therefore offered without waiting for ``pix_ready``, and once
``pix_valid`` is high the register holds its beat until it is taken. The frame
writer may raise ``pix_ready`` before, with or after ``pix_valid``, and may hold
it low for any number of cycles.

A tile is 512 beats. Beat n carries row n / 16 (integer division), word n mod
16, so bits 32k + 31 to 32k hold pixel (4 (n mod 16) + k, n / 16), with R in the
low byte. ``pix_last`` is high on beat 511 only. Tiles leave in the order their
tile_end records were taken.

A core reset clears ``pix_valid`` at a clock edge, at which a beat can still be
taken. The tile in progress is abandoned, and the next beat offered is beat 0 of
a later tile.


Lane ports
----------

All lane ports lie on the lane's pin edge. Every input is captured by a
register at its pin and every output is launched from one.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - distributed core reset, active low, synchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - distributed ring reset, active low, synchronous
   * - ``lane_x``, ``lane_y``
     - in
     - 2, 2
     - static
     - strap tied at the top. Lane index k = 4 lane_y + lane_x
   * - ``eval_valid``
     - in
     - 1
     - ``clk``
     - a request
   * - ``eval_quad``
     - in
     - 1
     - ``clk``
     - 1 for a quadratic, 0 for a capsule
   * - ``eval_data``
     - in
     - 213
     - ``clk``
     - bits 205:0 are record bits 205:0 (ax to half_width), 209:206 the block
       column bx, 212:210 the block row by
   * - ``cov_valid``
     - out
     - 1
     - ``clk``
     - a result
   * - ``cov``
     - out
     - 8
     - ``clk``
     - coverage, valid with ``cov_valid``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     -
     - chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``

A request with ``eval_valid`` high in cycle c gives exactly one result.
``cov_valid`` is high in cycle c + 28 for a capsule and in cycle c + 49 for a
quadratic, with ``cov`` equal to the model's coverage for lane (``lane_x``,
``lane_y``). ``eval_quad`` and ``eval_data`` matter only in the cycle with
``eval_valid`` high. The lane never stalls and returns nothing else.

The lane requires that no two quadratic requests are 7 or 14 cycles apart and
that no capsule request comes 21 cycles after a quadratic one. The top meets the
first rule by sending quadratics only in cycles where its free-running modulo-3
counter is 0, and the second by reserving that cycle. A lane assertion fails if
the point unit's input is claimed twice in one cycle, and results after a
broken rule are undefined.

A lane reset (``rst_n`` low at an edge) drops every request in flight, and no
``cov_valid`` follows for them. The lane registers ``rst_n`` and ``ring_rst_n``
at its pins like every other input, so its own reset ends one cycle after the
pin rises. A request in the first cycle after that is evaluated normally. A
request in the cycle in which the pin has just risen is dropped. The top never
sends one there, because its distributed lane reset is released before the
dispatcher's.


Register ring
-------------

A packet is two words, a header and then its data word. Each node counts valid
words from its reset. The first valid word after a reset is a header, the next
is its data, and so on. A word at ``ring_in`` in cycle c leaves ``ring_out`` in
cycle c + 35, whatever packet it belongs to, so words leave in the order they
entered with the gaps kept. The top's entry node acts on that word in cycle
c + 1 and its exit node in cycle c + 34, and the lanes lie between them. A node only sets bits 3 to 0 of a header, and the
sender sends them as 0.

Gaps of any length are allowed between words, and other packets never come
between a header and its data word. A write to CONTROL must have its data word
pass the entry node before its header reaches the exit node, which holds for a
data word that enters ``ring_in`` at most 32 ring cycles after its header (31
idle cycles between them). A CONTROL header that reaches the exit node before
its data word has passed the entry node, or in the same cycle, leaves with
refused set, its data word is ignored, and the hold keeps its state, so the
writer sends the packet again. Lane and CLEAR_COLOR writes are taken whatever
the gap.

.. list-table:: Header word
   :header-rows: 1
   :widths: 10 14 26 50

   * - Bits
     - Field
     - Set by
     - Meaning
   * - 31
     - write
     - sender
     - 1 for a write, 0 for a read
   * - 30:29
     - zero
     - sender
     - passed through
   * - 28:24
     - node
     - sender
     - 0 to 15 lane k, 16 top, 31 all lanes. Other values address no node
   * - 23:16
     - address
     - sender
     - register address in the node
   * - 15:4
     - zero
     - sender
     - passed through
   * - 3
     - blocked
     - top entry node
     - a lane or clear-color write that may not be taken now (see below). No
       node takes a blocked packet
   * - 2
     - busy
     - every lane node
     - the node's ring-to-core handshake was open when the header passed. Set
       on every packet
   * - 1
     - refused
     - addressed node
     - the node did not take the write
   * - 0
     - taken
     - addressed node
     - the node took the write or answered the read

The data word of a write carries the value. The data word of a read leaves with
the register value (top) or unchanged (lanes).

Lane registers
~~~~~~~~~~~~~~

The profile registers are core-domain registers written over the ring. They are
write-only and have no reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Address
     - Bits 31:16
     - Bits 15:0
   * - 2j (j = 0 to 15)
     - slp[j], signed, coverage 8.8 per distance unit, times 2^6
     - brk[j], signed, distance unit 1/(256 K) px
   * - 2j + 1
     - zero
     - val[j], unsigned, coverage 8.8

A lane node acts on a packet whose node field is its own index k or 31.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Packet at a lane node
     - Outcome
   * - write, address 0 to 31, not blocked, handshake idle, core out of reset
     - taken, and the register is written once through the handshake
   * - write, address 0 to 31, not blocked, handshake open
     - refused, no effect
   * - write, address 0 to 31, not blocked, core in reset
     - refused, no effect
   * - write, blocked
     - neither bit set, no effect
   * - read, address 0 to 31
     - taken, data word unchanged
   * - any access to address 32 to 255
     - neither bit set, no effect

A packet to node 31 is handled by every lane on its own, and the header leaves
with the OR of their bits. A broadcast write has reached every lane when it
leaves with taken set and refused clear. If refused is set, the whole packet is
sent again, and lanes that took it the first time are written again with the
same value.

Top registers
~~~~~~~~~~~~~

The top is node 16. Reads are answered at the entry node from ring-domain
copies.

.. list-table::
   :header-rows: 1
   :widths: 8 17 9 40 26

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - CONTROL
     - rw
     - 0 render hold. 31:1 read as 0
     - 0 on ``ring_rst_n``
   * - 1
     - CLEAR_COLOR
     - rw
     - RGBA8, R in 7:0, A in 31:24
     - ring copy 0 on ``ring_rst_n``, core copy 0 on ``rst_n``
   * - 2
     - STATUS
     - ro
     - 0 stopped, 1 core in reset, 2 hold. 31:3 read as 0
     - follows the state

STATUS bit 0 (stopped) is high when the core sees the hold set and the
dispatcher is at a path boundary with no evaluation in flight. It does not wait
for the back end, which can still be compositing, streaming or filling. Bit 1
is high while the ring side sees the core domain in reset. Bits 0 and 1 are
synchronized copies of core-domain state and lag it by up to three ring cycles.
CLEAR_COLOR reads the ring copy, which is the last value written since the last
ring reset. The core uses its own copy, which is the last value taken since the
last core reset. After one reset alone the two copies can differ.

STATUS in release 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds STATUS bit 3 (drained). Bits 0 to 2 are unchanged, and bits
31:4 read as 0 in both releases.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Bit
     - Name
     - Release 1.0
     - Release 1.1
   * - 0
     - stopped
     - as above
     - as above
   * - 1
     - core in reset
     - as above
     - as above
   * - 2
     - hold
     - as above
     - as above
   * - 3
     - drained
     - reads as 0
     - hold set, stopped seen and the back end idle
   * - 31:4
     -
     - read as 0
     - read as 0

The core sets its drained state one ``clk`` cycle after all of the following
hold together: the dispatcher is stopped under the hold, nothing is being
composited, streamed or filled, no composite, fill or refill request waits, and
the last beat of a streamed tile has been taken at the pixel link (``pix_valid``
low with no beat held in the skid buffer). The drained state reaches the ring
domain through a two-flop synchronizer. Bit 3 reads high when the ring side sees
the drained state together with the hold set, stopped seen, the core out of
reset, no clear fill and no release in flight.

A STATUS read returns the value at the cycle its data word passes the entry
node. Bit 3 rises within three ring cycles after the core sets its drained
state, and never earlier than one ring cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bit 3
   * - Hold set while a path or tile is in progress
     - low until the dispatcher has stopped and the back end is idle, then
       high within three ring cycles
   * - Tile streamed with ``pix_ready`` held low
     - low while any beat of the tile waits. Rises within three ring cycles
       after the beat with ``pix_last`` is taken
   * - Release (CONTROL write with bit 0 = 0) whose data word passes the entry
     - low from the next ring cycle on, so every STATUS read whose data word
       enters after the release's data word reads 0, whether or not the
       release is later taken. If the release is refused, bit 3 reads high
       again from the ring cycle after its header leaves the exit node
   * - ``rst_n`` alone
     - low as soon as bit 1 is high, and through the clear fill that follows
       the reset. If the hold is still set, high within three ring cycles
       after the fill ends
   * - ``ring_rst_n`` alone
     - low from the first ring cycle of the reset, because the hold is
       cleared. Stays low until a new hold is set and seen
   * - CLEAR_COLOR write taken while bit 3 is high
     - stays high. The new color takes effect as described for CLEAR_COLOR
   * - Profile write taken while bit 3 is high
     - stays high

A driver can rely on this rule: a CLEAR_COLOR write whose header enters while
bit 3 is high is taken, unless the handshake of an earlier CLEAR_COLOR write is
still open, which it is for five ring cycles after that write's data word (see
Write handshake). The rule holds if ``rst_n`` has not fallen within five ``clk``
cycles and three ring cycles before the read, and no reset and no release comes
between the read and the write. Stopped seen, in the condition for bit 3, is
STATUS bit 0, so a read with bit 3 high also has bits 0 and 2 high and bit 1
low. A release that is refused at the entry node, or whose data word enters more
than 32 ring cycles after its header, leaves bit 3 as it was. A driver that
reads bit 3 high and then sends CLEAR_COLOR with no release in between therefore
never sees it refused for a fill, a refill, a stream or a release.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Packet at node 16
     - Acts at
     - Outcome
   * - read of address 0 to 2
     - entry
     - taken, data word replaced by the register value
   * - write CONTROL with bit 0 = 1
     - entry
     - refused while a release is in flight. Otherwise the hold is set as the
       data word passes the entry node, and taken is set as the header passes
       the exit node. Refused at the exit, with no effect, if the data word had
       not passed the entry node. If the hold is already set, the write is
       taken and changes nothing
   * - write CONTROL with bit 0 = 0 (a release)
     - exit
     - refused at the entry while a release is in flight. Refused at the
       exit, with no effect, if the data word had not passed the entry node.
       Otherwise, if the header arrives at the exit with busy clear and the
       top's own handshake is idle, the hold is cleared and taken is set, and
       if not, refused is set and the hold stays set
   * - write CLEAR_COLOR
     - entry
     - blocked while the hold is clear or stopped is not seen. Otherwise
       refused while a release is in flight, the core is in reset, a clear fill
       runs or a refill is pending, or the top's handshake is open. Otherwise
       taken, and the core copy is written through the handshake
   * - write STATUS, any access to address 3 to 255
     - entry
     - neither bit set, no effect

The entry node sets blocked on a lane write (node 0 to 15 or 31) while the hold
is clear, while stopped is not seen, or while a release is in flight. A release
is in flight from the cycle in which its data word passes the entry node up to
and including the cycle in which its header passes the exit node.

Write handshake
~~~~~~~~~~~~~~~

A lane write or a CLEAR_COLOR write that a node takes reaches its core-domain
register through the node's handshake. Let d be the ring cycle in which the
data word is at the node's ring input, which is the lane's ``ring_in`` for a
lane and the top's ``ring_in`` for CLEAR_COLOR. The request rises at R, the
rising edge of ``ring_clk`` that starts ring cycle d + 2, and the handshake
then runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Clock
     - Edge
   * - request rises
     - ``ring_clk``
     - R, the start of ring cycle d + 2
   * - register written, acknowledge rises (W)
     - ``clk``
     - third rising edge after R, or the fourth if the first synchronizer flop
       resolves late
   * - request falls
     - ``ring_clk``
     - third rising edge after the acknowledge rises
   * - acknowledge falls
     - ``clk``
     - third rising edge after the request falls, or the fourth
   * - handshake closed
     - ``ring_clk``
     - second rising edge after the acknowledge falls

Each pass through the core side ends within four ``clk`` periods (3.56 ns),
which is less than one ring period, so it always ends before the next ring edge.
At the specified periods the handshake is therefore open for exactly five ring
cycles, d + 2 to d + 6, at any phase of the two clocks. With other periods
within the limit on the clock ratio (integration notes, Clocks and resets) it
is open for at most 2n + 3 ring cycles, where n is four ``clk`` periods divided
by the ring period and rounded up.

A header at the node's ring input in ring cycle d + 1 to d + 5 finds the
handshake open. A write to the node is then refused, and a lane node sets busy
on every packet. A header in cycle d + 6 or later finds it closed. A driver that
leaves at least five idle ring cycles between a write's data word and the next
header to the same node therefore never has that write refused for an open
handshake. The gaps are kept through the ring, so the rule holds at the top's
``ring_in`` for lane writes, for CLEAR_COLOR writes and for a release, whose
header must find every lane's handshake closed.

A reset never keeps a handshake open longer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset while open
     - Handshake
   * - ``rst_n``
     - closed within one ``clk`` period and three ring periods after
       ``rst_n`` falls at the lane's pin (at the top, after the core domain's
       distributed reset is asserted), and no later than without the reset.
       The one exception is a lane write whose header the node took before it
       saw the reset and whose data word comes while it sees it. Its request
       still rises at R, and the core side writes the register in reset or
       after it. If the core side is in reset for the whole request, the
       handshake is open in ring cycle d + 2 alone, so only a header in cycle
       d + 1 finds it open. Otherwise a header in cycle d + 1 finds it open,
       and one in cycle d + 2 to d + 5 finds it open or closed. Other writes
       are refused while the node sees the core in reset, with busy clear
       unless they find such a handshake open, and taken afterwards
   * - ``ring_rst_n``
     - closed before a reset of the minimum length ends, so the first write
       that the ring takes after the reset is not refused for it

Profile write timing
~~~~~~~~~~~~~~~~~~~~

A lane's profile register takes its new value at the write edge W of the table
above. The profile stage reads the registers in two cycles, counted from the
cycle c in which the request is at the lane's inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Request in cycle c
     - Breakpoints compared
     - Chosen segment's breakpoint, slope and value read
   * - capsule
     - c + 24
     - c + 25
   * - quadratic
     - c + 45
     - c + 46

The breakpoint compare is the first stage to read the registers. A read in a
cycle that starts at or after W sees the new value, and an earlier read sees
the old one. A request uses the new profile in full when its compare cycle
starts at or after W, and the old profile in full when its segment cycle starts
before W. The one request in between chooses its segment with the old
breakpoints and reads that segment's breakpoint, slope and value from the new
registers. After a write to an odd address (val[j]) this gives the new
coverage. After a write to an even address (brk[j] and slp[j]) it can give a
coverage of neither profile when the new breakpoint moves across the request's
distance.

Taking r as the last ``clk`` cycle that starts before R, W starts cycle r + 3,
or r + 4 when the first synchronizer flop resolves late. The requests on either
side of the write are then as follows, with the late case in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Request
     - New profile in full from cycle
     - Old profile in full up to cycle
   * - capsule
     - r - 21 (r - 20)
     - r - 23 (r - 22)
   * - quadratic
     - r - 42 (r - 41)
     - r - 44 (r - 43)

At the top no request meets a profile write. A lane write is taken only while
stopped is seen, when no request is in flight in any lane, and a release is
taken only once every lane's handshake has closed, which is after W. The
dispatcher sends the next request only after the core sees the release, so
every request of a path that starts after a taken release uses the new value.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Results for one block in consecutive cycles, or at any spacing within a
       path, in any order of kinds
     - the block holds the byte maximum of all the path's results for it,
       whatever their order. Consecutive updates of one block are served by
       the accumulator's forward
   * - Results for different blocks in consecutive cycles
     - each block holds its own maximum. The blocks do not interact
   * - Accumulator read port, accumulation and compositing
     - never at once. The compositor starts after the accumulator has drained
       and the next path's first request waits for the compositor
   * - Color-buffer macros, compositor reads and write-backs of horizontally
       or vertically adjacent blocks
     - never two accesses to one macro in a cycle (asserted in the compositor,
       the pixel output and the color buffer). A path's touched blocks take
       four cycles each, back to back
   * - Stream read and clear-behind write
     - the write of a word follows its read by exactly one cycle, in the same
       macro, while the next read uses the other macro. One read cycle stays
       idle at each row end
   * - Stream, compositing and fills
     - never at once. The back end composites a path, then streams the tile if
       the path ends it, then runs any refill that is due
   * - Step unit, quadratics 7 or 14 cycles apart
     - not allowed by the lane's request rule, prevented by the modulo-3 slots
   * - Point unit, a capsule 21 cycles after a quadratic
     - not allowed by the lane's request rule, prevented by the reservation
   * - Lane write while the hold is clear, before stopped is seen, or behind a
       release in flight
     - blocked, no effect
   * - Lane write under the hold with stopped seen
     - taken, unless refused as below. Every path that starts after the hold is
       released uses the new value, and no path uses a mix
   * - Lane or CLEAR_COLOR write to a node whose core domain is in reset
     - blocked while stopped is not seen, which a core reset clears, and
       refused by a node that sees its core in reset
   * - Write that reaches a node within the crossing time after ``rst_n``
       falls, before the node sees the reset
     - may be reported taken. A lane register then takes the new value. For
       CLEAR_COLOR the ring copy takes the new value, and the core copy takes
       it only if the data word passes the entry node once the node sees the
       core out of reset again. Otherwise the core copy is 0 after the reset
   * - Write to a node during ``ring_rst_n``
     - a word at one of the first five rising edges of ``ring_clk`` at which
       ``ring_rst_n`` is low can still be acted on by the entry node and the
       first lanes, so its write is made or not. A later word is lost with the
       packet, with no effect
   * - ``rst_n`` while a lane write's handshake is open
     - the write is made once, before the core reset, in it or after it
   * - ``rst_n`` while the top's CLEAR_COLOR handshake is open
     - the core copy is 0 after the reset
   * - ``ring_rst_n`` while a handshake is open
     - the write is made once or not at all
   * - Either reset, after the handshake has closed
     - no write is made again without a new packet
   * - Write to a node whose header comes 1 to 5 ring cycles after the data
       word of a write that the node took
     - refused, with busy set by a lane node, and the register holds the
       first value until the second is sent again. From 6 ring cycles on it is
       taken
   * - Release while a lane's handshake is open
     - refused at the exit node, the hold stays set. Sent again, it is taken
       once every handshake has closed. A release whose header comes 6 or
       more ring cycles after the last lane write's data word is not refused
       for an open handshake
   * - Hold set while the hold is set, before or after stopped is seen
     - taken, no effect. Stopped is reported as it would be without the
       write, and lane and CLEAR_COLOR writes right behind it are handled as
       before
   * - Hold set or second release behind a release in flight
     - refused at the entry node. The hold keeps its state until the release
       reaches the exit node, which clears it or, if it refuses the release,
       leaves it set with stopped still seen
   * - CONTROL write whose data word enters more than 32 ring cycles after
       its header, with or without other packets before or after it
     - refused at the exit node, no effect. The data word is ignored, and the
       next CONTROL write is handled on its own
   * - CLEAR_COLOR write during a clear fill, or while a refill waits
     - refused
   * - CLEAR_COLOR write while a tile is streamed
     - taken. The stream keeps the color it latched, and the new color is
       filled in when the hold is released if no path has been composited
       since the stream started
   * - CLEAR_COLOR write while the current tile holds a composited path
     - taken. The current tile keeps its old background, and the next tile
       gets the new color through the stream's clear-behind


First access after each reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Access in the first cycle after release
     - Outcome
   * - ``rst_n``
     - beat offered on the segment link
     - not taken until ``seg_ready`` rises after the clear fill, at the 262nd
       rising edge of ``clk`` at which ``rst_n`` is high, then taken as beat 0
       of a record
   * - ``rst_n``
     - ``pix_ready`` high
     - no effect, ``pix_valid`` stays low until a tile is streamed
   * - ``rst_n``
     - lane write under the hold
     - blocked while stopped is not seen, which a core reset clears, and
       refused by a node that sees its core in reset. Taken afterwards, never
       lost
   * - ``rst_n``
     - CLEAR_COLOR write under the hold
     - blocked while stopped is not seen, which a core reset clears, and
       refused by a node that sees its core in reset. Also refused until the
       clear fill has ended and the node sees it
   * - ``rst_n`` (lane)
     - request at the lane's inputs in the first cycle after the registered
       reset ends (the second cycle with the pin high)
     - evaluated normally
   * - ``ring_rst_n``
     - word at ``ring_in``
     - a word at one of the first five rising edges of ``ring_clk`` at which
       ``ring_rst_n`` is high is dropped by every node. From the sixth edge the
       first word taken is a header, at every node
   * - ``ring_rst_n`` (lane)
     - word at the lane's ring input in the first cycle after the registered
       reset ends (the second ring cycle with the pin high)
     - taken as a header
