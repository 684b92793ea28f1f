Namaka-RAST specification
=========================

Namaka-RAST is the stroke rasterizer of a vector-graphics GPU, built as one
ASAP7 hard macro with a core clock of 1.125 GHz (888.9 ps at the SS corner,
0.63 V and 100 C). It takes line capsules and quadratic Bezier segments from the
binner, computes an 8-bit coverage for every pixel of a 64x32-pixel screen tile
that a segment's stroke reaches, keeps the per-pixel maximum over each path,
composites each finished path premultiplied source-over into a tile color
buffer, and streams the finished tile to the frame writer.

The block has two levels. The lane (``rast_lane``) is hardened once and placed
sixteen times, and each lane evaluates one pixel center of a 4x4-pixel block.
The top (``rast_top``) holds the lanes, eight SRAM macros, the segment input,
the dispatcher, the accumulator, the compositor and the pixel output. The core
logic runs on ``clk``. The register ring, which loads the coverage profile and
the top registers, runs on ``ring_clk`` (250 MHz), which is asynchronous to
``clk``.

The Python model (``rast_model``) defines the arithmetic and the tile output,
and the RTL is bit-exact to it. Ports, ring packets and registers are specified
in the interface specification.


Data flow
---------

1. The segment link delivers each 256-bit record as two 128-bit beats, low half
   first. The segment input writes the records into the segment list, which has
   two ping-pong banks of 256 records. The binner fills one bank while the
   dispatcher reads the other.
2. The dispatcher reads the records in order and walks each record's block
   range. For every 4x4-pixel block it sends one evaluation request, made of the
   record's segment fields and the block position, to all sixteen lanes in the
   same cycle.
3. Lane k (k = 4 lane_y + lane_x, strapped at the top) evaluates the center of
   pixel (4 bx + lane_x, 4 by + lane_y) and returns one coverage byte after a
   fixed latency.
4. The accumulator takes the byte maximum of the returned coverage and the
   stored coverage of that block, and marks the block touched.
5. When the path has ended and all its results are in, the compositor blends
   every touched block with the path's paint into the color buffer, four pixels
   per cycle.
6. When the path also ends the tile, the pixel output streams the color buffer
   out in raster order (512 beats of four pixels) and writes the clear color
   back behind the stream.

All sixteen lanes take the same request in the same cycle and never stall. All
back-pressure is applied in the dispatcher. A capsule request can be sent every
cycle. A quadratic request can be sent every third cycle, because its three
Newton passes use the lane's single step unit.

The path end is a marker that the dispatcher handles after the path's last
record, whether or not that record walked a block. The dispatcher counts the
path's evaluations in flight, and the compositor starts only when none is left.
The next path's first request waits until the back end has finished
compositing, streaming and any clear fill. A quadratic result that returns after
a later capsule therefore still lands in its own path.


Segment record
--------------

A record is 256 bits. Beat 0 of the link carries bits 127:0 and beat 1 carries
bits 255:128. Coordinates are tile-relative, signed 16-bit with 5 fraction bits
(s10.5, unit 1/32 px).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ax, ay
     - 15:0, 31:16
     - A = P0 - 2 P1 + P2 for a quadratic, 0 for a capsule (s10.5)
   * - bx, by
     - 47:32, 63:48
     - B = 2 (P1 - P0) for a quadratic, P1 - P0 for a capsule (s10.5)
   * - cx, cy
     - 79:64, 95:80
     - C = P0 (s10.5)
   * - kaa
     - 119:96
     - signed 24-bit, (2 (ax^2 + ay^2)) >> 6
   * - kab
     - 143:120
     - signed 24-bit, (3 (ax bx + ay by)) >> 6
   * - kbb
     - 167:144
     - signed 24-bit, (bx^2 + by^2) >> 6
   * - seed_m
     - 183:168
     - unsigned 16-bit seed scale mantissa. seed_m = (2^(14 + seed_sh)) //
       \|D\|^2 with the smallest seed_sh that makes it at least 2^15, where
       D = A + B is the chord in raw units. Both are 0 for a chord of length 0
   * - seed_sh
     - 189:184
     - unsigned 6-bit seed scale shift
   * - half_width
     - 205:190
     - unsigned 16-bit, half-width x 256 x K rounded to nearest
   * - paint
     - 237:206
     - premultiplied RGBA8 (R in 7:0, G in 15:8, B in 23:16, A in 31:24)
   * - block_x0, block_x1
     - 241:238, 245:242
     - first and last block column (0 to 15)
   * - block_y0, block_y1
     - 248:246, 251:249
     - first and last block row (0 to 7)
   * - quad
     - 252
     - 1 for a quadratic, 0 for a capsule
   * - path_end
     - 253
     - last record of its path
   * - tile_end
     - 254
     - last record of its tile, which also ends the path
   * - reserved
     - 255
     - zero

A record walks the blocks (bx, by) with by from block_y0 to block_y1 in the
outer loop and bx from block_x0 to block_x1 in the inner loop. The block index
is 16 by + bx. A record with block_x0 > block_x1 or block_y0 > block_y1 walks no
block and serves as a marker. A path is painted with the paint of its last
record. The binner computes the Newton constants, the seed scale and the scaled
half-width, and the model's record builder defines them.


Arithmetic
----------

Every width, rounding and clamp below is the model's. In the tables,
``a >> n`` is an arithmetic shift right, which is the floor of a / 2^n, so
every product truncates toward minus infinity. wrap\ :sub:`n`\ (v) keeps the
low n bits of v as a two's complement number. A value without a wrap is exact
at the width given. The curve parameter t is unsigned 1.14 (0 to 16384) and is
clamped to [0, 16384] by the seed and after every Newton pass.

Seed
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Value
     - Definition
     - Width
   * - px, py
     - (4 bx + lane_x) 32 + 16, (4 by + lane_y) 32 + 16
     - unsigned 11
   * - wx, wy
     - wrap\ :sub:`17`\ (px - cx), wrap\ :sub:`17`\ (py - cy)
     - signed 17
   * - dx, dy
     - wrap\ :sub:`17`\ (ax + bx), wrap\ :sub:`17`\ (ay + by), the chord
     - signed 17
   * - dot
     - wx dx + wy dy
     - signed 35
   * - t0
     - 0 if dot <= 0, else min((dot seed_m) >> seed_sh, 16384), with the
       product formed exactly (49 bits) before the shift
     - unsigned 15
   * - aw, bw
     - ax wx + ay wy, bx wx + by wy
     - signed 34
   * - k3, k2
     - kaa, kab
     - signed 24
   * - k1
     - wrap\ :sub:`32`\ (kbb - (aw >> 5))
     - signed 32
   * - k0
     - wrap\ :sub:`32`\ (-(bw >> 6)), negated after the shift
     - signed 32

The constants k3 to k0 are the coefficients of g(t) = (B(t) - p) . B'(t) in
units of 1/16 px^2. A capsule uses t0 and ignores them.

Newton step
~~~~~~~~~~~

One pass maps t to a new t. A quadratic makes exactly three passes.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Value
     - Definition
     - Width
   * - k3d, k2d
     - wrap\ :sub:`32`\ (3 k3), wrap\ :sub:`32`\ (2 k2)
     - signed 32
   * - u3
     - wrap\ :sub:`32`\ (((k3 t) >> 14) + k2)
     - signed 32
   * - v3
     - wrap\ :sub:`32`\ (((k3d t) >> 14) + k2d)
     - signed 32
   * - u2
     - wrap\ :sub:`32`\ (((u3 t) >> 14) + k1)
     - signed 32
   * - gp
     - wrap\ :sub:`32`\ (((v3 t) >> 14) + k1), the derivative g'(t)
     - signed 32
   * - g
     - wrap\ :sub:`32`\ (((u2 t) >> 14) + k0)
     - signed 32
   * - e
     - position of the highest set bit of gp (0 to 30), used only if gp > 0
     - 5 bits
   * - m
     - gp << (15 - e) if e <= 15, else gp >> (e - 15)
     - unsigned 16, bit 15 set
   * - i, f
     - m[14:9], m[8:0]
     - 6 and 9 bits
   * - r
     - RECIP_VALUE[i] - ((RECIP_SLOPE[i] f) >> 9)
     - unsigned 16
   * - step
     - clamp((g r) >> (e + 2), -32768, 32767), with g r exact (48 bits)
     - signed 16
   * - t
     - clamp(t - step, 0, 16384), or t unchanged if gp <= 0
     - unsigned 15

The reciprocal is a 64-entry value-and-slope table on the normalized divisor m,
a piecewise linear approximation in the sense of "Desarrollo de un coprocesador
en punto flotante para la resolución de la ecuación de Poisson 1D en
estructuras SOI", section 5. With E[i] = (2^23 + 64 + i) // (2 (64 + i)) for i
from 0 to 64, which is 2^22 / (64 + i) rounded half up, the entries are
RECIP_VALUE[i] = min(65535, E[i]) (33,026 to 65,535) and RECIP_SLOPE[i] = E[i]
- E[i + 1] (258 to 1,008, 10 bits). The value r approximates 2^31 / m, so step
is the Newton step g / g' in units of t.

Curve point and offset
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Value
     - Definition
     - Width
   * - hx, hy
     - wrap\ :sub:`18`\ (((ax t) >> 14) + bx), same for y
     - signed 18
   * - qx, qy
     - wrap\ :sub:`18`\ (((hx t) >> 14) + cx), same for y
     - signed 18
   * - ox, oy
     - wrap\ :sub:`18`\ (qx - px), wrap\ :sub:`18`\ (qy - py)
     - signed 18

For a capsule A is zero, so the point is C + B t.

Magnitude
~~~~~~~~~

The vectoring CORDIC starts from x = \|ox\| << 6 and y = oy << 6 (unit
1/2048 px) in 27-bit signed registers. Iteration i, for i from 0 to 15, computes
x + (y >> i) and y - (x >> i) when y >= 0, and x - (y >> i) and y + (x >> i)
otherwise, from the values before the iteration, and wraps both to 27 bits. The
magnitude is (x + 4) >> 3 after the sixteenth iteration, in units of 1/256 px.
It keeps the gain K, the product of sqrt(1 + 2^-2i) over the sixteen
iterations, which is 1.64676.

The shifted offset is at most 2^23, so x stays below sqrt(2) x 2^23 x K < 2^25
and 27 bits hold it with the sign and one guard bit. The three fraction bits
below the magnitude's unit keep the floor of each iteration's shift from biasing
the result. With the magnitude taken at 1/256 px directly, a small negative y
floors to -1 in the late iterations and the magnitude reads up to 0.03 px long,
about eight coverage levels on a 1 px ramp. With the guard bits the error stays
below two units. Sixteen iterations stay within the rule that a word of n bits
gives at most n useful iterations, at about one bit of accuracy each
("Descripción en VHDL de arquitecturas para implementar el algoritmo CORDIC",
chapter 5).

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Value
     - Definition
     - Width
   * - distance
     - wrap\ :sub:`25`\ (magnitude - half_width), unit 1/(256 K) px
     - signed 25
   * - j
     - the highest j from 0 to 15 with brk[j] <= distance, or 0 if none
     - 4 bits
   * - delta
     - clamp(distance - brk[j], 0, 65535)
     - unsigned 16
   * - level
     - val[j] + ((slp[j] delta) >> 6)
     - signed 27
   * - cov
     - clamp((level + 128) >> 8, 0, 255), which rounds half up
     - unsigned 8

brk[j] and slp[j] are signed 16-bit and val[j] is unsigned 16-bit (coverage
8.8). The profile is a second value-and-slope table of the same kind as the
reciprocal.

Compositing
~~~~~~~~~~~

mul255(a, b) = (x + (x >> 8)) >> 8 with x = a b + 128. It is a b / 255 rounded
half up, exactly, for 8-bit operands. For each pixel of a touched block, with
the path's coverage c, the paint P and the buffer pixel D, the compositor forms
s = mul255(P, c) for each of R, G, B and A and writes
min(255, s + mul255(D, 255 - s_A)) for each channel. The sum exceeds 255 only
for a paint with a color channel above its alpha. A pixel with c = 0 keeps its
value, and blocks the path did not touch are not written.


Lane
----

The lane is a fixed pipeline with every input and output registered at its pin.
Each stage below is one register stage of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Unit
     - Stage
     - Work
   * - input
     - 1
     - pin registers of the request
   * - seed
     - s1
     - offset w = pixel - C, chord d = A + B
   * - seed
     - s2
     - k1, k0 and the projection dot = w . d
   * - seed
     - s3
     - dot x seed_m
   * - seed
     - s4
     - shift by seed_sh, clamp, t0
   * - step
     - s1
     - u3 and v3
   * - step
     - s2
     - u2 and gp
   * - step
     - s3
     - g, normalization of gp
   * - step
     - s4
     - reciprocal from the table
   * - step
     - s5
     - g x reciprocal
   * - step
     - s6
     - shift by e + 2 and clamp to 16 bits
   * - step
     - s7
     - t update and clamp
   * - point
     - p1
     - h = A t + B
   * - point
     - p2
     - offset h t + C - p
   * - point
     - p3
     - \|ox\| and oy for the CORDIC
   * - cordic
     - 16
     - one iteration each, the 6-bit pre-shift in the first and the rounding of
       the three guard bits in the last
   * - profile
     - r1
     - signed distance and the 16 breakpoint compares
   * - profile
     - r2
     - segment j and delta
   * - profile
     - r3
     - level
   * - output
     - 1
     - rounding and clamp of the coverage, pin registers of ``cov_valid`` and
       ``cov``
   * - ring
     - ring domain
     - ring node, profile registers (core domain), ring-to-core handshake

A capsule bypasses the step unit and passes 28 stages. A quadratic enters the
step unit and re-enters it D = 7 and 2 D cycles later, so it passes
28 + 3 D = 49 stages. The interface specification gives these latencies at the
lane's ports. The lane returns only ``cov_valid`` and ``cov``.

Because D mod 3 is 1, quadratics sent on cycles that are equal modulo 3 never
meet in the step unit. The dispatcher therefore sends quadratics only when its
free-running modulo-3 counter is 0. A quadratic leaving its third pass owns the
point unit's input 21 cycles after it was sent, so the dispatcher sends no
capsule in that cycle. The lane's request rules are stated in the interface
specification.

The profile registers have no reset. Each of the 32 register addresses has its
own clock gate, which opens for one cycle when the handshake writes that
address.

The step, point and CORDIC registers are placed by the slice-column script in
bit-ordered columns running west to east, and are fixed there. They must be at
least 60% of the lane's flip-flops. The step unit's recirculation mux sits in
its densest columns, so the seven stages of its loop are placed in the order 1,
7, 2, 6, 3, 5, 4, which puts the last stage next to the first, and its columns
get extra placement padding. After detailed placement every scripted register
must lie within 1 um of its site, in every lane instance.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Unit
     - Cells
     - Flops
     - Slice columns
   * - ``u_seed``
     - 6,626
     - 558
     - no
   * - ``u_step``
     - 11,145
     - 2,420
     - yes
   * - ``u_point``
     - 2,776
     - 207
     - yes
   * - ``u_cordic``
     - 5,048
     - 1,091
     - yes
   * - ``u_profile``
     - 2,657
     - 879
     - no
   * - ``u_ring``
     - 234
     - 120
     - no
   * - pin registers
     - 485
     - 229
     - no
   * - lane
     - 28,971
     - 5,504
     - 3,718 flops (67.6%)

The counts are from the first synthesis (``make synth-lane``, 2026-12-25). The
step unit holds the most flops because it carries the segment operands through
its stages and its loop. The lane placement run of 2026-12-25 (``make
check-lane``) found every scripted register 0.000 um from its site.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - segment input
     - two-beat record assembly, bank fill and ping-pong swap, ``seg_ready``
       from bank credit
   * - dispatcher
     - record prefetch, block walk, request slots, point-unit reservation,
       path and tile sequencing, render hold
   * - broadcast
     - the 215-bit request (valid, kind and data) in two register stages from
       the dispatcher to each half of the band, then one to each lane pair
   * - collector
     - two register stages of coverage return (16 x 9 bits), tag delay line
   * - accumulator
     - read, byte maximum and write on two 1R1W macros with a one-cycle
       forward, touched-block mask
   * - compositor
     - per-block blend, four pixels per cycle, write-back three cycles after
       the read
   * - pixel output
     - raster read of the color buffer, clear-behind write, two-entry skid
       buffer, output register
   * - ring node
     - top registers, the ring's entry and exit, render hold
   * - reset
     - reset synchronizers and distribution for both domains

The segment list closes a bank when 256 records are written or when a record
with path_end or tile_end is written. The dispatcher reads a closed bank in
order and then frees it. ``seg_ready`` is high while a bank is open for filling,
the core is out of reset and no reset fill runs.

A record read from the segment list in cycle r can be issued in cycle r + 2 at
the earliest, and its request then reaches the lane pins in cycle r + 5. The
table counts from the issue cycle c. Lane pair p is north lane p and south lane
15 - p, which face each other across the band, and pairs 0 to 3 are driven from
the west half of the broadcast.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - Capsule
     - Quadratic
   * - dispatcher issue
     - c
     - c
   * - broadcast launch register, one for each half
     - c + 1
     - c + 1
   * - broadcast second register, one for each half
     - c + 2
     - c + 2
   * - lane-pair register, driving the lane pins
     - c + 3
     - c + 3
   * - lane pin register
     - c + 4
     - c + 4
   * - lane result at its ``cov_valid`` pin
     - c + 31
     - c + 52
   * - collector first register
     - c + 32
     - c + 53
   * - collector second register (``acc_valid``, ``acc_block``,
       ``acc_cov``)
     - c + 33
     - c + 54

The lanes return no tag. The collector's tag delay line has 54 stages, and
quadratic tags enter it at stage 0 and capsule tags at stage 21, so every tag
leaves the line with its result. An assertion checks that every result meets a
tag and every tag a result. A path has evaluations in flight while any tag is
in the line. The dispatcher raises ``comp_start`` in the second cycle after
the path's last ``acc_valid``.

The accumulator reads both macros at the block's address, takes the byte
maximum with the returned coverage and writes the result back. A block not yet
marked touched in the current path reads as zero, so the accumulators are never
cleared. Updates of one block in consecutive cycles are served by the forward.
The compositor runs only after the accumulator pipeline has drained.

The compositor reads a touched block's four row words in consecutive cycles and
writes each back three cycles after its read. Each mul255 is split over two
register stages. Reads follow a free-running phase bit, one macro in even
cycles and the other in odd cycles, and each block's rows are read upward or
downward so that its first row lies in the macro of that phase. Since three is
odd, every write falls in the macro that is not read in that cycle.
Compositing a path with N touched blocks takes 4 N + 8 cycles.

The stream reads the color buffer in raster order and writes the clear color
into each word exactly one cycle after reading it. Word 15 of a row and word 0
of the next row lie in the same macro, so the stream leaves one idle cycle at
each row end, and with ``pix_ready`` high a tile takes 543 cycles from its first
beat to its last. A read is issued only while ``pix_valid``, the skid entries in
use and the reads in flight add up to less than 3, so every read finds room even
if ``pix_ready`` falls. ``pix_ready`` therefore reaches only the output
register's load enable and the skid pointers, about 133 flops. The clear color
is latched when the stream starts.

After every core reset the top writes the clear color into all 512 words of the
color buffer (256 cycles, both macros at once) while ``seg_ready`` is low,
because the macros power up with random contents. The same fill runs again when
the render hold is released after a clear-color write while the current tile
has no composited path (see Register ring).

The back end composites, streams and fills one at a time. A ``comp_start`` or
``refill_start`` that arrives while it is busy is held and served when it is
idle, a fill before a composite. A path that ends a tile is streamed right
after its composite. ``back_busy`` rises in the cycle after ``comp_start`` or
``refill_start`` and falls after the stream's last clear-behind write, when up
to three beats can still wait in the skid buffer and the output register. The
dispatcher starts the next path only when ``back_busy`` is low and no fill
runs. The flag ``tile_dirty`` is set when a composite is accepted, also for a
path that touched no block, and is cleared when a fill or a stream starts.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Use
     - Macro
     - Count
     - Organization
   * - segment list
     - fakeram_256x128
     - 4
     - two banks, each two macros side by side at one address (beat 0 in the
       low macro, beat 1 in the high macro)
   * - coverage accumulator
     - fakeregfile_128x64 (1R1W)
     - 2
     - address = block index. Macro m holds rows 2m and 2m + 1 of the block,
       byte 4 (row mod 2) + x
   * - color buffer
     - fakeram_256x128
     - 2
     - row y, word w (pixels 4w to 4w + 3) in macro (w + y) mod 2 at address
       8 y + w / 2 (integer division). Pixel k of a word in bits 32k + 31 to
       32k, R in the low byte

Every macro sits behind a wrapper (``rast_sram_256x128``,
``rast_regfile_128x64``). Assertions in the compositor, the pixel output and
the color buffer fail on two accesses to one color-buffer macro in a cycle. The
macros' Liberty views are typical-only, so their paths carry a 10% derate, and
every figure that rests on them is an estimate.


Register ring
-------------

The ring is a chain of registered nodes on ``ring_clk``: the ``ring_in`` pin
register, the top's entry node, lanes 0 to 15 in order, the top's exit node and
the ``ring_out`` port. A lane registers the ring at its input and output pins,
so each lane adds two ring cycles. No node holds a word back, so every word
takes the same number of cycles, whatever packet it belongs to. A packet is a
header word and a data word. Each node passes every word on and sets status
bits in headers. The latency, fields and addresses are given in the interface
specification.

A write reaches a core-domain register through a four-phase level handshake.
The ring side captures the address and data (which are not reset) and raises a
request. The core side sees the request through a two-flop synchronizer,
writes in the first cycle in which it sees it high and raises an acknowledge.
The ring side sees the acknowledge through a two-flop synchronizer and drops
the request, and the core side drops the acknowledge when it sees the request
low. A node refuses a write while its handshake is open or while it sees its
core side in reset. Either reset returns both sides to idle (see Clocks,
resets and modes). A lane node decides a write at its header and raises the
request at its data word, also when it has come to see its core in reset in
between, and a lane's core side keeps writing the held value while its core is
in reset, so a lane write that the ring has taken is never lost. The top's
core side writes CLEAR_COLOR only after it has seen the request low since its
last reset, so no write is replayed after either reset.

Lane profile writes and CLEAR_COLOR writes are taken only under the render
hold. Setting the hold acts at the entry node as the data word passes. The ring
sends the hold to the core as a level that changes only after the core has
echoed the previous level, so a ``stopped`` report left from an earlier hold is
never taken for the current one. The dispatcher stops at the next path
boundary with nothing in flight and reports ``stopped``. It does not wait for
the back end, which can still be compositing, streaming or filling. Lane and
CLEAR_COLOR writes are blocked at the entry node until the ring side sees the
hold and ``stopped``. CLEAR_COLOR writes are decided at the entry node, where
they are refused while a fill-busy flag is seen. The flag is set while a fill
runs or a refill is pending, and is synchronized into the ring domain.

Clearing the hold (a release) is decided at the exit node, after the release
has passed every lane. It takes effect only if the header arrives with the busy
bit clear, which means that no lane's handshake was open as it passed, and the
top's own handshake is idle. Otherwise the release is refused and the hold
stays set. The release is known only when its data word passes the entry node,
so the exit node finds its header by counting the CONTROL writes taken at the
entry ahead of it. This is why the interface specification bounds the gap
between the header and the data word of a top write. While a release is in
flight, the entry node blocks lane writes and refuses every CONTROL write, so
no write can follow a release into the lanes after rendering has resumed.

The profile registers hold the profile scaled by K. The model converts an
unscaled piecewise-linear profile, given as up to 16 points (d\ :sub:`j` px,
c\ :sub:`j`) with increasing distance, into register values. It pads the list
to 16 points by repeating the last coverage at 1 px steps, and sets
brk[j] = round(256 K d\ :sub:`j`), val[j] = round(256 c\ :sub:`j`) and
slp[j] = round(64 s\ :sub:`j` / (256 K)), where s\ :sub:`j` =
256 (c\ :sub:`j+1` - c\ :sub:`j`) / (d\ :sub:`j+1` - d\ :sub:`j`) and the last
slope is 0. round() is to nearest with ties to even. The binner scales the
half-width by K in the same way.

The top keeps two copies of CLEAR_COLOR. The ring copy answers reads and is
reset by ``ring_rst_n``. The core copy is reset by ``rst_n`` and is used by the
reset fill, by a refill and by the clear-behind of a stream. After one reset
alone the two copies can differ until CLEAR_COLOR is written again. A stream
latches the core copy when it starts. A fill uses it directly, since no
CLEAR_COLOR write is taken while a fill runs or waits. A refill is due when the
core sees the hold released, a CLEAR_COLOR write has been taken during the
hold, and ``tile_dirty`` is clear. It starts as soon as the back end is idle,
and the dispatcher holds the next path until it ends. A clear color written
while the tile already holds a composited path applies from the next tile,
through the stream's clear-behind.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Sinks
   * - ``clk``
     - 888.9 ps in func, 10 ns in shift
     - 25 ps and 8 ps in func, 100 ps and 8 ps in shift
     - all core logic, the SRAMs, the profile registers
   * - ``ring_clk``
     - 4.0 ns in func, 10 ns in shift
     - 100 ps and 8 ps
     - ring nodes in the top and in every lane

The two clocks are asynchronous. Each has its own active-low reset input
(``rst_n``, ``ring_rst_n``), asynchronous to both clocks. Every flip-flop is a
plain D flop with a synchronous reset or none, since ASAP7 has no scan flop with
an asynchronous reset. A reset input enters a fully synchronous three-flop
synchronizer (``rast_reset_sync``) in its own domain, so both its assertion and
its release are synchronized. The synchronizer's output clears the
``seg_ready`` and ``pix_valid`` flops at the next edge, and a registered copy of
it, the distributed reset, clears the rest of the domain one edge later.
Therefore no port takes or offers a transfer while the logic behind it is in
reset, and both ports change only at clock edges. Each reset is also crossed
into the other domain through a two-flop synchronizer (``rast_sync``), where it
returns that side of every ring-to-core handshake to idle. The ring domain takes
the core's distributed reset. The core takes the output of the ring reset
synchronizer, and while it sees the ring reset it also clears the last stage of
the render hold's synchronizer (``rast_sync_clear``), so the dispatcher sees no
hold. ``test_mode`` holds the outputs of the two reset synchronizers and of
every crossed reset inactive, so scan alone controls the flops. The handshake
synchronizers have no ``test_mode`` term, and a lane's pin-registered resets
act in every mode.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - The core domain is reset. The segment list, a partly received record,
       every evaluation in the lanes, the touched mask, a composite in progress
       and a tile being streamed are discarded, and the core copy of
       CLEAR_COLOR becomes 0. The core side of every handshake returns to idle,
       and ring nodes refuse lane and clear-color writes while they see the core
       in reset. The ring, the render hold and the lane profile registers keep
       their state. After release the color buffer is filled with the clear
       color and ``seg_ready`` stays low until the fill ends.
   * - ``ring_rst_n``
     - The ring domain is reset. Words in the ring are lost, every node expects
       a header next, the render hold and the ring copy of CLEAR_COLOR become
       0, and the ring side of every handshake returns to idle. A write whose
       handshake was open has been made in the core or has not, and is never
       made later. The core domain keeps rendering with its profile registers
       and clear color unchanged.

The lane profile registers have no reset. They keep their contents through
either reset and are undefined after power-up until written.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset input must be held low for at least 8 cycles of its own clock and at
least 3 cycles of the other clock, and both clocks must run while either reset
is low. The own-clock term covers the three synchronizer stages, the port stage
and the distributed stage, so that the input is still low when the distributed
reset reaches every flop, and three cycles for capture, a late-resolving first
flop and margin. The other-clock term covers the other domain's two-flop
synchronizer and the edge at which that side of the handshake returns to idle,
so that the idle level is in place before the reset ends and no write is
replayed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Derivation (func)
     - Minimum
   * - ``rst_n``
     - max(8 x 0.889 ns, 3 x 4.0 ns), the ring term governs
     - 12.0 ns
   * - ``ring_rst_n``
     - max(8 x 4.0 ns, 3 x 0.889 ns)
     - 32.0 ns

At power-up every flop holds an arbitrary value, and a ring node leaves that
state only when the ring reset reaches it, at the seventh rising edge of
``ring_clk`` at which ``ring_rst_n`` is low. A core reset of the minimum length
ends earlier: the core's registers act from the fifth rising edge of ``clk`` at
which ``rst_n`` is high. The ring reset synchronizer's output is low from the
third ring edge, which comes before ``rst_n`` rises because ``rst_n`` is held for
three ring cycles. Its crossing is low by the third ``clk`` edge after that, so
the core's side of the clear-color handshake is held idle and the dispatcher's
hold at 0 before the core's first active edge, and they stay so until the ring
reset ends. The core therefore acts on no power-up state of the ring nodes. A
lane's core side, which writes while its core is in reset, can still write one
profile register from its ring node's power-up state, while the profile
registers are undefined.

In simulation ``rst_n`` pulses of 5 or more own-clock cycles cleared the core
domain and pulses of 4 did not. The functional minimum of ``ring_rst_n`` is 3
ring cycles. The 8-cycle terms leave margin above both. In shift mode the
resets have no effect.

``seg_ready`` and ``pix_valid`` fall at the fourth rising edge of ``clk`` at
which ``rst_n`` is low (the fifth if the first synchronizer flop resolves
late). ``ring_out_valid`` is low from the fourth rising edge of ``ring_clk`` at
which ``ring_rst_n`` is low (likewise the fifth). The ring takes words from the
sixth rising edge of ``ring_clk`` at which ``ring_rst_n`` is high. The lane
ring resets pass one register in the top and the lane's pin register, and the
top's entry and exit nodes take their reset through two registers of the same
length (``ring_node_rst_n``), so every node leaves reset at the same edge and
counts the same words. A word offered at one of the first five edges is dropped
by every node.

After ``rst_n`` rises, the core leaves reset and runs the clear fill, and
``seg_ready`` rises at the 262nd rising edge of ``clk`` at which ``rst_n`` is
high (the 263rd if the first synchronizer flop resolves late). The four edges
of the synchronizer and the distributed reset, the fill's 256 cycles, and two
edges that start the fill and register its end make up the count.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
   * - func
     - 0, 0
     - ``clk`` at 1.125 GHz, ``ring_clk`` at 250 MHz
   * - shift
     - 1, 1
     - both at 100 MHz

A capture edge between two shifts is taken with ``scan_en`` at 0 and
``test_mode`` still at 1, on the shift clocks, and the reset inputs then have no
effect.

Clock gates (``rast_clock_gate``) use the ICG cell with its test enable tied to
``scan_en``. The flow's own constraints leave ``scan_en`` free, because a gate
whose test enable is held at 1 passes no edge in the timer and shift hold would
go unrepaired. Flops are swapped to scan flops after the floorplan and stitched
by location after global placement, at both levels. No chain mixes clock
domains, so no lockup latch is needed. In the RTL every ``scan_out`` is a wire
from its ``scan_in``. Every register in a chain inverts the scan data, so a
chain of n registers delivers its input inverted if n is odd. At the top the
lane chains come first, as the RTL wires them, and the top's own flops follow
them to the scan output, so that every lane pin keeps the driver that the RTL
gives it. No chain ends on a synchronizer's first stage. The lane counts below
are from the lane placement run of 2026-12-25.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Chain
     - Contents
   * - lane
     - 0
     - 2,695 core flops (``clk``)
   * - lane
     - 1
     - 2,694 core flops (``clk``)
   * - lane
     - 2
     - 115 ring flops (``ring_clk``)
   * - top
     - 0 to 3
     - chain c runs through lane chains 0 then 1 of lanes 4c to 4c + 3 in
       order, then through a quarter of the top's own core flops to
       ``scan_out[c]``
   * - top
     - 4, 5
     - lane chain 2 of lanes 0 to 7 and of lanes 8 to 15, then half of the
       top's own ring flops each


Floorplan
---------

Lane
~~~~

The lane is a 2:1 rectangle at 58% utilization with all its ports on one long
edge. Its outline is derived from the frozen netlist, whose cells take
4,226.1 um2. The core is the die less 0.54 um on every side, the height is a
whole number of 0.54 um row pairs and the width a multiple of 0.432 um, so that
mirrored lanes stay on the site and M5 track grids. Of the outlines on that grid
within 1% of 2:1, the one nearest 58% is 122.688 x 61.020 um (die 7,486.4 um2,
core 121.608 x 59.940 um, 7,289.2 um2), which holds the synthesized cells at
57.98%. Scan flops, buffers and taps bring the placed utilization to 67.0%.

The 306 signal pins lie on M5 along the south edge and the supply pins on M6.
Signals route on M2 to M6 and clocks on M4 to M6. The pipeline runs west to
east in the slice columns, with the step unit's folded loop in the west half
and the CORDIC columns in the east half. The request pins lie on the west half
of the pin edge and the coverage pins at its east end.

Top
~~~

Eight lanes stand in a row north of a central east-west band and eight in a row
south of it. North lanes are placed in R0 with their pin edge at the bottom,
and south lanes in MX with their pin edge at the top, so every lane faces the
band. Lanes 0 to 7 run west to east in the north row and lanes 8 to 15 east to
west in the south row. The ring therefore leaves the west edge, runs round the
band and returns to it, each column holds one lane pair, and each top core
chain takes four neighbouring lanes. The top's cells stand only in the band.
The top routes signals on M2 to M7 and clocks on M4 to M7, but M7 over the
lanes has no routing capacity, so top signals keep to the band and the channels
and none crosses a lane. The figures below are from the floorplan of the
release layout (``make floorplan-top``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die
     - 1046.304 x 226.800 um (237,301.7 um2)
   * - band
     - y from 65.34 to 161.46 um
   * - lane pitch
     - 130.704 um, with 8.016 um channels
   * - north lane row (R0)
     - lower edge at y 163.46 um
   * - south lane row (MX)
     - lower edge at y 2.32 um

Along the band, from west to east, lie the segment input and the ring node, the
four segment-list macros as two separated pairs, the dispatcher and broadcast
root at the middle, the accumulator macros and the collector beside it, the
compositor and the two color-buffer macros east of the middle, and the pixel
output at the east edge. Macros keep R0 or MY so that their M4 pins stay on
track, with the pins facing the logic that uses them. The 256x128 macros stand
with their lower edge at y 71.424 um, and the two accumulators are stacked at
the middle of the band.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Macros
     - Orientation
     - Lower-left x (um)
   * - segment list, bank 0
     - MY, R0
     - 187.52, 228.24
   * - segment list, bank 1
     - MY, R0
     - 357.52, 398.24
   * - accumulators, stacked
     - R0
     - 556.24
   * - color buffer
     - MY, R0
     - 907.584, 948.304

The macros of each pair face each other's pins across one channel. Rows stop
4 um from a memory's pin edge, and 2 um from its other edges and from the lane
pin edges. The port registers are placed in 40 um strips along their edge, so
each lies within 100 um of its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - west
     - from north to south: ``ring_in_valid`` and ``ring_in_data``,
       ``seg_valid``, ``seg_ready``, ``seg_data[127:64]``, then at the middle
       ``rst_n``, ``clk``, ``ring_clk`` and ``ring_rst_n``, then
       ``seg_data[63:0]``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``ring_out_valid`` and ``ring_out_data``
   * - east
     - the pixel link within 30 um of the middle, with ``pix_ready`` at the
       middle

Placement results
~~~~~~~~~~~~~~~~~

Both runs are at SS with scan flops, clock gates, the 5% derate and the clock
uncertainty, on ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 12 12 26

   * - Run
     - WNS
     - TNS
     - Hold
     - Overflow
     - Notes
   * - lane placement run 2026-12-25 (``make check-lane``)
     - +33.9 ps
     - 0
     - +8.7 ps
     - 0
     - SLVT 18.5% of cells
   * - top placement run 2026-12-25 (``make place-top``)
     - +59.5 ps
     - 0
     - +39.4 ps
     - 0
     - lane paths untimed, since the lane has no timing view yet

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane input is captured by a register at its pin and every output is
launched from one. The top drives each input from a register in the band and
captures each output in a band register. Budgets are counted from the mean clock
arrival at the port registers, as for the top's ports. Of each period, 30% is
given to the outside as input and output delay, which is 266.7 ps of the
888.9 ps ``clk`` period, 1.2 ns of the 4.0 ns ``ring_clk`` period and 3 ns of
the 10 ns period in shift. The outside share covers the band register's
clock-to-output, about 60 um of wire with one buffer from the lane-pair
register to the pin, and the clock skew between the two registers, and leaves
about 90 ps spare on ``clk`` (estimate). The lane keeps 70%, which is 597 ps on
``clk`` after the 25 ps uncertainty, for the path between its pin and its pin
register. The minimum input and output delays are 0.


Clock tree
----------

``clk`` and ``ring_clk`` enter at the middle of the west edge. Each has a
designed trunk that runs east along the band's middle from the strip of port
registers to the middle of the lane columns, in equal segments of at most
200 um, and then splits in halves until it reaches the eight lane columns. At
a split one buffer drives each half, so every lane pin lies behind the same
number of buffers and about the same length of wire. At each column one buffer
drives the north and south lane clock pins, and another drives the band's
registers nearest that column, which the tree builder takes from there. A
clock gate whose registers lie nearest to several columns is copied once for
each column. The SRAM clock pins are joined to the register tree of their
column after the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``clk``
     - ``ring_clk``
   * - trunk and split buffers
     - BUFx16f SLVT
     - BUFx12f SLVT
   * - trunk wire
     - M6 along the band, M7 down to the lane pins, 0.16 um wide at twice the
       spacing
     - the same, 4.32 um south of the ``clk`` trunk
   * - band taps
     - BUFx16f LVT root, tree builder below (BUFx4f to BUFx12f LVT, 30 ps
       target skew)
     - the same
   * - balance
     - up to ten rounds of BUFx2 LVT delay buffers (about 24 ps each at SS)
       ahead of the early taps
     - the same

The kit's width table has no double width on M6 and M7, so the trunk takes the
next width, 0.16 um. A 200 um segment of M6 with a BUFx16f SLVT takes about
54 ps at SS with the late derate, 27 ps per 100 um, against 36 ps per 100 um
for the BUFx16f LVT every 100 um that was first planned. The faster trunk pays
for the lane being 16 um wider than estimated, which put the farthest lane
clock pin about 130 um further from the port.

Insertion delay is measured from the clock port to every sink at every corner,
with the 5% late derate, and is at most 595 ps for both clocks. Of the 100 ps
block-wide skew, 60 ps is given to a lane's own tree and 30 ps to the spread
between lane clock pins. The limit within a lane is 80 ps. The lane pins are
reached first, and the band's registers and memories later by about the
lane's own tree delay, so that the lane flops and the band's flops see the
clock together. The measured figures are listed in the README with the runs
that gave them.

The lane outline of 122.688 um puts the farthest column's clock pins
7 x 1.728 = 12.1 um further east than the earlier 120.960 um lane did, which
adds about 3 ps of trunk at 27 ps per 100 um. The budget at SS is then the trunk
to the farthest lane clock pin, 303 ps in the layout's own report, plus the
lane's own tree, 168 ps, so 471 ps at the latest lane flop, and 481 ps at the
latest memory clock pin, against 595 ps.


Power
-----

The lane has M1 and M2 followpin rails and M5 and M6 straps, with its supply
pins on M6. The top's grid is listed below. The M7 straps join the lanes' M6
pins and the band's grid, and the M8 and M9 mesh is fed at the SoC bump pads.
The 3% static IR drop is split as 2.5% for the top and 0.5% for a lane, because
the drops of the two levels add and a small block's drop from its own pins is
a few tenths of a percent.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Layer
     - Top grid
   * - M1, M2
     - followpin rails in the band
   * - M5, M6
     - straps over the band, 0.12 um on M5 and 0.288 um on M6, at a 5.4 um
       pitch. Each memory has its own M5 straps at a 2.7 um pitch and its own
       M6 straps
   * - M7
     - 0.544 um straps at a 10.892 um pitch (a twelfth of the lane pitch) over the whole die, with one VDD
       and VSS pair in every channel
   * - M8, M9
     - 1.6 um straps at a 12.5 um pitch
   * - bumps
     - assumed 16 um square on a 25 um checkerboard of VDD and VSS, so 50 um
       between bumps of one rail, 378 bumps over the die. They are given to
       sign-off as 1,134 source points on M9, three on the strap under each
       bump

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part (TT, 1.125 GHz)
     - Estimate
     - Basis
   * - clock
     - 115 mW
     - trees and flop clock pins
   * - logic
     - 47 mW
     - datapath switching
   * - SRAM
     - 42 mW
     - 6 mW for each of six 256x128 and 3 mW for each of two 128x64
   * - leakage
     - 10 mW
     - all cells
   * - total
     - about 215 mW
     - about 0.9 W/mm2 over the 1046.304 x 226.800 um die

Counting the clock and logic power (162 mW) in the two lane rows of
1032.480 x 60.48 um gives about 1.3 W/mm2 there. The four segment-list macros
draw 24 mW, so they stand as two separated pairs. All figures are estimates,
to be replaced by the figures from the sustained workload's activity.


Lane count
----------

The lane count is a parameter (``LANES``, 16 or 12). Sixteen lanes use 4x4-pixel
blocks. Twelve use 4x3-pixel blocks, whose last block row in a 32-row tile is
masked below row 31, and stand six on each side. The first synthesis counts the
lane's cells L and the top's own cells T, and ``LANES`` is set to whichever of
16 L + T and 12 L + T lies nearer 465,000, with 16 on a tie.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (first synthesis, 2026-12-25)
     - Value
   * - L, lane cells (``make synth-lane``)
     - 28,971
   * - T, top's own cells (``make synth-top``)
     - 20,505, of which 6,163 registers
   * - 16 L + T
     - 484,041, which lies 19,041 from 465,000
   * - 12 L + T
     - 368,157, which lies 96,843 from 465,000
   * - ``LANES``
     - 16

The lane is 3.5% over its planned 28,000 cells. The top's own count is 21% over
the planned 17,000 and under the 34,000 ceiling. Most of the excess is in the
compositor's 32 blend multipliers, about 11,600 cells of the back end, and in
the broadcast's 2,562 copied registers.

Twelve lanes would change more than the count. Two 4x3 blocks share an
accumulator word, so writes would use the macros' byte masks and the forward
would compare word addresses and merge bytes. A 3-row block reads its rows in
macros a, b, a, so the compositor would need another color-buffer mapping to
keep four pixels per cycle. That change would be reviewed before ``LANES`` = 12
were chosen.


Throughput
----------

The peak rate is one evaluation per lane per cycle for capsules and one per
three cycles for quadratics. The link delivers one record every two cycles, so
the capsule peak needs records that walk at least two blocks on average.

The testbench's sustained workload measures both rates. With ``seg_valid``
offered every cycle and ``pix_ready`` high, it sends one long path of records
that each walk the same number of blocks k (k >= 3) and are all of one kind. It
counts the records accepted on the link between the acceptance of record 512,
counting from 1, and that of the last record, over the cycles between the two.
The path has a record count that is a multiple of 256, so that the window holds
whole bank periods. The rate is records x k / cycles for capsules and
records x 3 k / cycles for quadratics, as a percentage of the peak. In steady
state both banks are full, so the link accepts records exactly as fast as the
dispatcher consumes them. The bench prints ``FIGURE capsule_rate_pct`` and
``FIGURE quadratic_rate_pct``, and the specification's limit is 95% for each.
Because the window starts and ends at a record's acceptance, a figure can read
slightly over 100%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run (bench run 2026-12-25, ``signoff --only bench``)
     - Figure
     - Limit
   * - ``+test=workload_capsule``
     - 100.04%
     - 95%
   * - ``+test=workload_quad``
     - 100.10%
     - 95%


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Budget
     - Figure
     - Checked by
   * - lane size
     - 28,000 cells planned, ceiling 56,000
     - own count, sign-off size
   * - top size
     - 17,000 own cells planned, ceiling 34,000
     - own count, sign-off size
   * - insertion delay
     - at most 595 ps, both clocks, every corner (plan 471 ps at a lane flop)
     - flat insertion script
   * - skew
     - 100 ps block-wide, 80 ps within a lane (plan 60 and 30 ps)
     - flat skew script
   * - SLVT share
     - at most 32% of cells at each level
     - own script
   * - utilization
     - 58% in each lane
     - own script
   * - static IR drop
     - 2.5% top, 0.5% lane
     - ``signoff``
   * - placement
     - every scripted register within 1 um of its site, every lane
     - own script
   * - throughput
     - 95% of peak for capsules and for quadratics
     - testbench figures

The measured figures are listed in the README with the runs that gave them.
The ceilings are twice each level's estimate, because synthesis settings alone
move the count by half. The planned sizes are held by the project's own count
and by the lane-count rule.

Repair holds slew to the library's 320 ps and each pin's load to its library
limit at SS, and sets no fanout limit of its own. How far one buffer drives a
wire within the slew limit decides how many repeaters a long net needs. The
reach at SS, from the kit's layer resistance and capacitance, is:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Resistance (ohm/um)
     - BUFx4f SLVT (um)
     - BUFx8 LVT (um)
   * - M2
     - 46.2
     - 120
     - 153
   * - M4
     - 20.3
     - 184
     - 228
   * - M6
     - 11.9
     - 254
     - 314

The band's long nets run 250 to 500 um, so a broadcast bit needs one or two
repeaters a hop on M4 and M6 and three or four on M2. Repair's own wire-length
limit is 320 um, the reach of its strongest usual buffer, which these figures
cover. A fixed limit of 200 um and a layer range of M5 to M7 for every net of
60 um or more were tried and lengthened the paths without saving buffers (run
top-buffers).

The sizes count the synthesized netlist, which holds no buffers. The routed top
holds about 32,000 logic cells: the 20,447 of synthesis with its flops swapped
for scan flops, and about 11,700 buffers and inverters that the layout adds. The
largest shares are the broadcast (3,800, mostly from the half registers to the
lane-pair registers, which run up to 500 um), hold repair (2,900, mostly at the
memories, which need about 50 ps of hold at each input, and at ``seg_data``)
and the ring links between lanes (870). Repair works to the design's limits of
slew, load, fanout and timing alone: the router's own repair against crosstalk,
which no limit asks for, held the nets into the lanes near 71 ps of slew and
had put about 17,000 further buffers into the band (run top-buffers). The
lane's routed netlist holds about 32,000 cells against the 28,971 of synthesis,
most of the difference in its clock tree and repair buffers.
