rigadoon-ipm specification
==========================

The ``ipm`` block turns forward-camera luma into a top-down road image (the
bird's-eye view, BEV) for the lane detector. Camera rows arrive on a 16-bit
AXI4-Stream and are stored, with three coarser levels, in eight single-port
SRAMs. A homography maps every cell of the BEV grid into the camera image, and
a trilinear filter resamples the stored levels there. The cells leave on a
32-bit AXI4-Stream. The vision DSP programs the matrix over AXI4-Lite.

The block is one flat level on IHP SG13G2 at 115 MHz. Ports and registers are
given in :doc:`interface`, and what the chip must provide in
:doc:`integration`. This document fixes every format, rounding and clamp, and
the reference model in ``model/`` follows it bit for bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Pyramid builder
     - ``ipm_pyramid``
     - Accepts pixels, writes level 0, reads each finished row pair back and
       writes levels 1 to 3, and keeps the band ring
   * - Bank arbiter
     - ``ipm_bank_arbiter``
     - Grants the eight banks to the builder and the gather, keeps the replay
       register and raises the stall
   * - Projection
     - ``ipm_projection``
     - Steps the homography, takes the reciprocal, yields 10.6 coordinates,
       level and blend, and waits for the rows each output row needs
   * - Gather
     - ``ipm_gather``
     - Maps two quads per cell to banks and addresses, issues the reads and
       tracks eight cells in flight
   * - Filter
     - ``ipm_filter``
     - Bilinear at two levels and the level blend
   * - Output
     - ``ipm_output``
     - 16-cell buffer, packs four cells a beat, AXI4-Stream master
   * - Registers
     - ``ipm_regs``
     - AXI4-Lite slave, shadow set, pending mark, the waiting frame set and
       status
   * - Wrappers
     - ``ipm_sram``, ``ipm_clock_gate``, ``ipm_reset_sync``
     - SRAM with tie-offs and gated read capture, clock gate, reset
       synchronizers

The sizing parameter is ``RECIP_WIDTH`` (R below), the reciprocal width,
accepted from 16 to 20 and planned at 18. The first synthesis gave these
counts (cells without the mapper's buffers, from ``make synth``):

.. list-table::
   :header-rows: 1

   * - R
     - Cells
     - Flops
   * - 16
     - 41,323
     - 5,905
   * - 18
     - 43,164
     - 5,970
   * - 20
     - 45,460
     - 6,029

Every width lies above the estimate of 31,000 cells, mainly because the six
pipelined multipliers and the 64-bit setup of the projection take about
29,000 cells against the 11,000 planned. R is therefore set to 16, the width
nearest the estimate, and the test vectors are generated at that width.

Clocks, resets and modes
------------------------

``clk`` runs the core at 8.6956 ns (115 MHz). ``axil_clk`` is ``clk`` divided
by two in the chip and delivered edge-aligned on its own port (17.3912 ns).
Every ``axil_clk`` edge is therefore also a ``clk`` edge, and the two domains
are timed as one synchronous system. No synchronizer sits between them.

Each domain has its own active-low reset, ``rst_n`` for the core and
``axil_rst_n`` for AXI4-Lite. Each reset feeds two synchronizers in its own
domain:

* the *clear* reset, asserted asynchronously and released through two flops,
  which clears the ordinary logic of the domain;
* the *step* reset, which passes through two flops without clear and so
  asserts and releases on clock edges only. It resets every flop that the
  other domain reads, and the logic that feeds those flops.

Because the step reset changes only on a clock edge, a crossing flop can never
be cleared part-way through a cycle in which the other domain samples it. An
asynchronous rise of the pin can release the two synchronizers one edge apart,
in either order. A register that the clear reset clears and the step reset
loads (the frame set and ``s_axil_rdata``) therefore takes zeros while the step
reset is asserted, so it is 0 whichever synchronizer releases first.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 4 ``clk`` cycles
     - both synchronizers of the core (3 edges) and one edge to act
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - both synchronizers of the AXI4-Lite domain and one edge to act

A reset of one domain alone affects only that domain, with the exceptions
given in :doc:`interface` (registers). No port accepts a transfer while the
logic behind it is in reset. ``s_axis_pix_tready`` and ``m_axis_bev_tvalid``
are low while the core is in reset. ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low while the AXI4-Lite step reset is asserted, and from
the ``axil_clk`` edge that sees the core step reset asserted to the one that
sees it released. A transfer accepted before then completes with its response
(see :doc:`interface`, Resets).

There are two modes. In ``func`` both clocks run at the periods above with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both clock ports run at
40 ns, ``scan_en`` and ``test_mode`` are 1, every clock gate is open through
its scan enable and the reset synchronizers are bypassed by ``test_mode``.
Every clock gate is ``sg13g2_slgcp_1`` inside ``ipm_clock_gate``.

Each unit on ``clk`` (pyramid builder, bank arbiter, projection, gather,
filter and output) is clocked through a gate of its own in the top, ahead of
its stage gates. Its enable is 1 whenever any register of the unit could load
a new value at the next edge, so a unit without work sees no clock edge, and
the tree ahead of the unit gates reaches only these six gates, the SRAMs and
their capture gates, the reset synchronizers and the register block. The
register block stays on ``clk`` because it samples the ``axil_clk`` phase in
every cycle.

.. list-table:: Unit clock enables
   :header-rows: 1

   * - Unit
     - Enabled while
   * - Pyramid builder
     - ``s_axis_pix_tvalid``, a word, a held beat, a frame start or copy,
       a level 0 queue entry, an error flag, a derive pass or queued pair,
       or ``tready``, ``start_ok``, ``keep`` or ``busy`` about to change
   * - Bank arbiter
     - a gather or builder request, a replay, a sampled builder read or an
       aging builder queue head
   * - Projection
     - a window stage or flag, a row read done, a moving item or cell, a
       scale step, a nonempty datapath that is not held, a setup or end-cell
       phase, a row or cell advance, a frame take, or ``row_ready``,
       ``band_keep`` or ``busy`` about to change
   * - Gather
     - a cell in flight, a stall, a new cell that is not held, or the hold
       about to follow the output buffer's space
   * - Filter
     - a cell in flight in the gather, which counts each cell until it
       leaves the filter
   * - Output
     - a filtered cell, a frame end, or a beat in hand while ``tready`` is
       high or ``tvalid`` is low

A unit's enable is 1 only for the conditions in its row. In a cycle in which
none of them holds, the enable is 0, so a unit that waits for something
outside it sees no clock edge. For example, the pixel input that waits with
``tvalid`` low at the start of a line for ring room asks for no clock edge
until ``tready``, ``start_ok`` or ``keep`` is about to change.

``s_axis_pix_tvalid`` enters the pyramid builder's enable through one OR,
because it arrives 3.5 ns into the cycle and the unit gate's clock comes
early in the tree. Eight scan
chains are stitched by the flow, seven on ``clk`` and one on ``axil_clk``.
The SRAMs are not scanned.

Pixel input and frames
----------------------

A beat carries two pixels: bits 7:0 are the pixel at the even column 2k and
bits 15:8 the pixel at 2k+1, where k is the beat's place in its line. A line
is 512 pixels (256 beats) and ends with ``tlast``. ``tuser`` marks the first
beat of a frame. The frame height comes from ``SRC_ROWS`` of the frame's
parameter set (16 to 1023 rows; a smaller value is taken as 16).

Malformed input never stalls the block:

* A line whose ``tlast`` comes before beat 256 is padded with zero pixels to
  512. A line without ``tlast`` on beat 256 ends there, and the beats up to
  and including the next ``tlast`` are dropped. Both set ``STATUS.LINE_ERROR``.
  A ``tuser`` beat is never dropped with the tail of a line.
* A beat with ``tuser`` ends the input of the current frame, even while the
  beat itself is held. Rows that the frame has not completed by then are
  *missing*. If any row is missing, ``STATUS.FRAME_ERROR`` is set. A partly
  received line is dropped.
* Beats after a frame's last row and before the next ``tuser`` are dropped
  and set ``STATUS.FRAME_ERROR``. So are beats that arrive before the first
  ``tuser`` after reset.

A frame with ``ENABLE`` 0 sets neither flag.

Frame start
~~~~~~~~~~~

A frame starts when its first beat has been accepted and the *waiting set*
is free. The waiting set holds the parameters of a frame whose input has
started but whose projection has not. The first beat of a complete frame is
refused (``tready`` low) while the waiting set is full. A ``tuser`` beat that
arrives in mid-frame is transferred and held, and ends the frame before it at
once. The frame also waits until the derived rows of the frame before the
previous one are complete, so the builder tracks the end rows of two frames
only. On the edge after the start (the copy edge), the pending shadow set, if
any, is copied into the frame set, and the frame takes the frame set as it
then stands. A frame with no pending set
keeps the parameters of the frame before it. If the frame's ``ENABLE`` is 0,
its beats are dropped, it occupies no ring rows and produces no output, and
the waiting set stays free. Otherwise the waiting set is marked full until the
projection takes the frame. So at most two frames are in the block at a time:
the one being projected and the one waiting, and a third frame's first beat
waits.

A shadow write without ``COMMIT`` clears a set pending mark, so the commit is
withdrawn, and the frame that was to take it keeps the parameters of the
frame before it.
The sticky ``STATUS.WITHDRAWN`` records this. Its timing
against the copy edge is given in :doc:`interface` (Requests that meet). In
``ipm_regs`` a withdrawal is the single-cycle shadow-write strobe with the
mark set, without the ``COMMIT`` strobe and without a frame start in the same
cycle. The frame start stands for the copy there, because a shadow strobe
comes only while the AXI4-Lite step reset is released. The flag's flop sits
behind a clock gate of its own, which opens on a withdrawal, on the ``CLEAR``
strobe and under the core step reset. The flop then loads the withdrawal
alone (0 under the reset), so a ``CLEAR`` clears it unless its own write
withdraws.

Pyramid and storage
-------------------

Level 0 is the input. Each pixel of level L+1 is the rounded mean of a 2x2
block of level L:

.. code-block:: text

   P[L+1](j, i) = (P[L](2j, 2i) + P[L](2j, 2i+1) + P[L](2j+1, 2i) + P[L](2j+1, 2i+1) + 2) >> 2

Level L has 512 >> L columns. Within a frame, level L row k exists when both
level L-1 rows 2k and 2k+1 exist, so level L of a frame has
``SRC_ROWS >> L`` rows (fewer in a frame with missing rows).

Rows are numbered continuously across frames in a 16-bit *global* count of
level 0 rows. The first row of a frame is ``F`` (a multiple of 8), and the
next frame starts at ``F + ((SRC_ROWS + 7) & ~7)``, whether or not rows were
missing. The first frame after a core reset has ``F = 0``. Global level L row
k covers global level 0 rows ``k << L`` to ``((k + 1) << L) - 1``, which is
exact because ``F`` is a multiple of 8.

Each level keeps a ring of 32 rows: global level L row g lives in slot
``g mod 32``. A word holds eight pixels, pixel ``i mod 8`` in bits
``8 (i mod 8) + 7`` to ``8 (i mod 8)``. Word ``w = i >> 3`` of slot s lives in
bank ``2 (s mod 2) + (w mod 2)`` at these addresses:

.. list-table::
   :header-rows: 1

   * - Level
     - Banks
     - Words per row
     - Address
   * - 0
     - ``u_l0_bank[0..3]``
     - 64
     - ``(s >> 1) * 32 + (w >> 1)``
   * - 1
     - ``u_mip_bank[0..3]``
     - 32
     - ``(s >> 1) * 16 + (w >> 1)``
   * - 2
     - ``u_mip_bank[0..3]``
     - 16
     - ``256 + (s >> 1) * 8 + (w >> 1)``
   * - 3
     - ``u_mip_bank[0..3]``
     - 8
     - ``384 + (s >> 1) * 4 + (w >> 1)``

Addresses 448 to 511 of the shared banks are not used. After each level 0 row
pair completes, the builder reads the pair back and writes the level 1 row,
and so on up to level 3 whenever a pair of the level below completes. The
builder has two request queues of four entries: the *level 0 queue* of words
assembled from input, and the *derived queue* of reads and writes for levels
1 to 3.

The band ring
-------------

The builder and the projection share the ring through two 16-bit global row
numbers, compared modulo 2^16:

* ``band_done`` (builder): every level L row whose last level 0 row lies
  below it is complete, or will never be written. It advances by two after
  the derived rows of a level 0 pair are written, and jumps to the next
  frame's ``F`` once a frame's input has ended and its last pairs are
  derived.
* ``band_keep`` (projection): no row at or above it may be overwritten.

The builder accepts the first beat of global row g only when
``g - min(band_keep, band_done) < 32``. Writing level 0 row g overwrites row
g - 32, which lies below ``band_keep`` and has already been read back for the
levels above it. The derived rows that row g completes overwrite rows
at least 32 level-L rows older, which lie further below, so one comparison
protects every level.

For each output row the projection computes a *window* of frame rows, in level
0 rows, before the row's cells issue:

1. Evaluate the row's two end cells (u = 0 and u = width - 1) as described
   under Projection. If both have W > 0, take ``ylo`` and ``yhi`` as the
   smaller and larger of their y, widened by 32 (half a pixel in 10.6) on
   each side, and the fine levels ``Lmin = max(min(lod16) - 1, 0) >> 4`` and
   ``Lmax = min(max(lod16) + 1, 47) >> 4`` from their clamped ``lod16``. If either end cell has W not positive, take
   ``ylo = 0``, ``yhi = SRC_ROWS * 64 - 1``, ``Lmin = 0`` and ``Lmax = 2``.
   Clamp ``ylo`` and ``yhi`` to that same range.
2. For every level L from ``Lmin`` to ``Lmax + 1``, the rows used are
   ``min(ylo >> (6 + L), last(L))`` to ``min((yhi >> (6 + L)) + 1, last(L))``
   with ``last(L) = (SRC_ROWS >> L) - 1``. In level 0 rows these are
   ``((jlo + 1) << L) - 1`` to ``((jhi + 1) << L) - 1``. A level L row is
   counted by its last level 0 row at both ends, because it is complete only
   after that row and is overwritten only by level L row ``jlo + 32``, which
   completes at least 64 level 0 rows later.
3. The window's lower end ``lo`` is the least of these over the levels, and
   its upper end ``hi`` the greatest.
4. Raise ``lo`` to the previous row's ``lo`` of the same frame if it is below
   it. Rows are released in order.
5. Cut ``hi`` to ``lo + 30`` if it is above it. This is the window. The
   cut leaves one row spare because ``band_done`` passes ``hi`` only when
   the whole pair that holds ``hi`` is written, and that pair must not
   overwrite row ``lo``.

The row's cells issue once ``F + hi < band_done``. ``band_keep`` is formed
in this order of precedence, and so never decreases:

1. ``F + lo`` of the oldest row whose reads are not finished, of any frame;
2. if the projection has a frame, ``F + lo`` of its latest row, or its ``F``
   before its first window is formed;
3. if a frame is waiting, its ``F``;
4. otherwise the greater of ``band_keep`` and ``band_done``.

The first beat of every frame is checked against the ring before its
``ENABLE`` is known. A frame with ``ENABLE`` 0 leaves ``F``, ``rx_first_row``,
``rx_end_row`` and ``prev_end_row`` unchanged. After taking a waiting frame,
the projection ignores ``wait_full`` until the builder has cleared it, so a
grid of height 0 is not taken twice.

The end cells of row v + 1 are evaluated while row v issues, and enter the
pipeline in the two cycles before the cells of row v. A row whose rows are
present therefore starts two cycles after the last cell of the row before it,
but no sooner than 17 cycles after its own left end cell entered the
pipeline. That is the time that end cells take through the projection
pipeline and the window steps, and every cycle in which the gather holds the
projection meanwhile adds to it. A row of 16 cells or more adds only the two
cycles. A narrower row of N cells takes at least (N + 17) / 2 cycles on
average, and rows of cells that take one cycle each and meet no conflict take
exactly that (10.5, 12.5 and 14.5 cycles at 4, 8 and 12 cells).

The widening in step 1 covers the error of the fixed-point division. The
seed's relative error is below 2^-6.8, so after one Newton step the error of
r is below 2^-13.6 plus its truncation. With y below 1024 pixels and the final
floor, the computed y differs from Y/W by less than 0.13 pixel for R from 16
to 20, so an inner cell of a row lies less than 0.26 pixel outside its end
cells when W keeps its sign. The level of detail is monotonic in its
inputs except at seed-table steps, where it can move by one sixteenth.

Every cell inside the source region is checked against its row's window
after it is projected. Its level 0 rows run from the least
``((j + 1) << L) - 1`` to the greatest ``((j' + 1) << L) - 1`` over its two
levels (j and j' as in Gather below). A cell that needs a row outside the
window gets the border value and sets ``STATUS.WINDOW``. Otherwise, a cell
that needs a missing row (at or beyond the frame's received rows) gets the
border value and sets no further flag. Together with the cut, these rules make the output
independent of input timing, and no matrix and no malformed frame can
deadlock the block.

The matrix must map increasing grid rows to non-decreasing source rows, as a
grid scanned from far to near does. Rows that reach below the row before them
are given the border value by step 4.

Projection
----------

The DSP writes nine signed 32-bit coefficients ``H0`` to ``H8`` (h0 to h8).
They are integers with a common scale that cancels in the projection. For
grid cell (u, v):

.. code-block:: text

   X = h0 u + h1 v + h2
   Y = h3 u + h4 v + h5
   W = h6 u + h7 v + h8

X, Y and W are stepped by 32-bit two's-complement addition, once a cell along
a row and once a row at the row start. The DSP must scale the matrix so that
they do not overflow over the grid. For full precision W should be at least
2^16 where the grid meets the road. Because X is about x W, a source region
512 pixels wide keeps W below 2^22.

Reciprocal
~~~~~~~~~~

All shifts below are on integers, and ``>>`` is arithmetic (floor).

1. If W <= 0 the cell is *outside*. Otherwise let p = floor(log2 W), from 0
   to 30.
2. The mantissa ``m`` is the top R + 1 bits of W normalized to its leading
   one: ``m = (W << (31 - p)) >> (31 - R)``, so 2^R <= m < 2^(R+1).
3. The seed index is the six bits after the leading one,
   ``i = (m >> (R - 6)) - 64``, and the seed is
   ``r0 = SEED[i] = floor(2^17 / (129 + 2 i) + 1/2)`` (10 bits, from 1016 down
   to 514).
4. One Newton step: ``e = m * r0``, ``f = 2^(R+11) - e``,
   ``r = (r0 * f) >> 20``. Then r fits in R bits, its top bit is set for
   every mantissa but those just below 2^(R+1), and ``r / 2^(2R)`` is close
   to ``1 / m``.

Coordinates
~~~~~~~~~~~

.. code-block:: text

   x = (X * r) >> (R + p - 6)
   y = (Y * r) >> (R + p - 6)

x and y are source coordinates in 10.6 fixed point (six fraction bits). The
cell is outside unless ``0 <= x < 512 * 64`` and ``0 <= y < SRC_ROWS * 64``.

Level of detail
~~~~~~~~~~~~~~~

At the start of a frame the projection forms the cofactors, as 64-bit
two's-complement products of the frame's coefficients:

.. code-block:: text

   A1 = h0 h7 - h6 h1      A0 = h0 h8 - h6 h2
   B1 = h3 h7 - h6 h4      B0 = h3 h8 - h6 h5

so that the numerators of dx/du and dy/du are ``Na(v) = A0 + v A1`` and
``Nb(v) = B0 + v B1``. These are constant along a row and are stepped once a
row by 64-bit addition. The per-row scale is
``S(v) = max(|Na(v)|, |Nb(v)|)`` as a 64-bit unsigned number. For each cell:

1. If S = 0, ``lod16 = 0``. Otherwise let q = floor(log2 S) and
   ``s = (S << (63 - q)) >> (64 - R)``, the top R bits of S.
2. ``rr = (r * r) >> R`` and ``t = s * rr``. Let k = floor(log2 t) and
   ``frac = (t >> (k - 4)) mod 16``, the four bits after the leading one.
3. ``lod16 = 16 (k + q + 1 - 2R - 2p) + frac``, which is 16 log2(S / W^2) with
   the logarithm taken piecewise linear between powers of two.
4. Clamp ``lod16`` to 0 to 47. The fine level is ``lod16 >> 4`` (0 to 2), the
   coarse level is one more, and the blend fraction is ``lod16 mod 16``.

The frame's setup (cofactors and the end-cell offsets ``(width - 1) h0``,
``(width - 1) h3`` and ``(width - 1) h6``) uses one shared sequential
multiplier and takes at most 64 cycles. Its program has exactly 41 steps,
eight byte steps for each of the four cofactors and three for each end-cell
offset, so the multiplier runs for 41 cycles in every frame whatever the
coefficients are.

Order of work
~~~~~~~~~~~~~

The projection takes the waiting frame as soon as it has issued the last cell
of the frame before. It copies the waiting set into its active set, frees the
waiting set, runs the setup, and then, for each row v, sends the end cells of
row v + 1 into its pipeline ahead of the cells of row v. The first row's end
cells go first on their own. A grid of width or height 0 produces no output.

The window unit keeps each frame's first row, ``SRC_ROWS`` and ``BORDER`` for
its checks in two frame banks, which alternate frames use, so that the cells
of the frame before can still be checked while the next one starts. A core
reset clears the bank select, so the first frame after a reset always goes to
bank 1, whichever bank was in use when the reset came.

Multiplier and filter operands are registers that load only when their stage
holds a cell, and every pipeline stage has one clock gate, enabled by its
valid bit and the absence of the stall. The stall is a register output.

Gather and arbiter
------------------

For a cell inside the source region, the quad at level L is read as follows.
With ``xL = x >> L`` and ``yL = y >> L`` (still 10.6):

.. code-block:: text

   i  = xL >> 6              i' = min(i + 1, (512 >> L) - 1)      wx = xL mod 64
   j  = min(yL >> 6, last(L))  j' = min((yL >> 6) + 1, last(L))  wy = yL mod 64

The quad's pixels are P(j, i), P(j, i'), P(j', i) and P(j', i'), read from
global rows ``(F >> L) + j`` and ``(F >> L) + j'``. That is two banks, or four
when i and i' lie in different words, and never one bank twice. A cell whose
fine level is 0 reads its level 0 quad from ``u_l0_bank`` and its level 1 quad
from ``u_mip_bank`` in one access. A cell whose fine level is 1 or 2 reads the
fine quad and then the coarse quad in the next cycle. Outside cells and cells
that fail the window read nothing and take one cycle.

The cycles are counted from the edge that loads a cell into the gather's
input register G0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Cell in G0. Banks, addresses and word selects are formed, and the
       arbiter decides for the next edge
   * - 1
     - SRAMs sample the addresses
   * - 2
     - Read data captured beside each SRAM
   * - 3
     - Quad pixels selected and registered beside the filter
   * - 4
     - Horizontal interpolation
   * - 5
     - Vertical interpolation
   * - 6
     - Level blend gives the filtered cell
   * - 7
     - Cell enters the output buffer

A two-cycle cell's fine quad is held one cycle at edge 3 so that both quads
enter the interpolation together, so such a cell reaches the blend one cycle
later. A cell thus reaches its filtered value within eight cycles. The
tracking of cells in flight is done by the pipeline itself: each cell's
weights, blend, word selects and flags move with it through G0, the sampled
and captured stages and the quad register, and at most seven cells lie between
G0 and the output buffer. The banks, addresses and word selects are formed
from the projection's output in the cycle before edge 0 and loaded into G0
with the cell.

For each bank, the arbiter decides in cycle t who drives the access that the
SRAM samples at edge t+1, in this order:

1. the replay register, if it holds a lost access;
2. the head of a builder queue that is full, the level 0 queue first;
3. the gather, for the access of the cell in G0;
4. the head of a builder queue that is not full, the level 0 queue first.

Each queue issues at most its head in a cycle. The verdict is registered at
edge t+1. If the builder took a bank that the gather's access needed (case 2
against case 3), the whole access is copied into the one-entry replay
register, which drives it again at edge t+2. The stall register, set at edge
t+1, holds G0 and the projection pipeline at edge t+2, so the cell that G0
loaded at edge t+1 is sampled one edge late and no cell is lost. A stall lasts
exactly one cycle, and the replay cannot itself be forced.

While the stall is set, G0 drives no access of its own and only the replay
is granted. A lost access is read on the banks it won, and those captures are
never used. A two-cycle cell whose fine access is lost moves to its coarse
cycle at the verdict edge, is held by the stall, and issues its coarse access
after the replay. A two-cycle cell's fine quad waits in a staging register of
the gather, which loads only on fine quads because a replayed coarse access
arrives two cycles after the fine quad. Both quads then load into the
filter's quad register with the coarse quad, so the filter's operands change
only in the cycle in which a cell becomes valid. The head of a builder queue that has waited four
cycles counts as full, so every builder request is granted within six cycles
however busy the gather keeps its bank. A head that has waited fewer than
four cycles, in a queue that is not full, never takes a bank that the gather
wants. The pixel input holds at most three received words in the level 0
queue and drops ``tready`` before a fourth, so while the gather asks for all
four level 0 banks in every cycle, every level 0 word waits exactly four
cycles and the builder takes at most four beats in five cycles.

The capture register of each SRAM loads only in the cycle after a read of
that SRAM. Builder reads use the same capture registers, which is safe
because each read's data is taken in the cycle after its capture.

The gather loads a cell into G0 only when the output buffer has room for it
and for every cell in flight behind it, so ``m_axis_bev_tready`` low never
stalls the SRAM pipeline. A cell counts as in flight until the buffer's
registered free count includes it. The projection pipeline is held while G0 is held.

Filter
------

Every step is

.. code-block:: text

   lerp(a, b, w) = a + (((b - a) * w + 32) >> 6)

which rounds half up and stays between a and b. For each of the two levels:
``top = lerp(P(j,i), P(j,i'), wx)``, ``bottom = lerp(P(j',i), P(j',i'), wx)``
and ``value = lerp(top, bottom, wy)``. The cell is
``lerp(fine, coarse, 4 * blend)``. An outside cell, and a cell given the
border value by the window rules, is ``BORDER`` of the frame's set.

Output
------

The output buffer holds 16 cells and packs four cells a beat, the first in
bits 7:0. A grid row of width N is N/4 beats. ``m_axis_bev_tuser`` marks the
first beat of a frame and ``m_axis_bev_tlast`` the last beat of each grid
row. ``STATUS.FRAME_COUNT`` counts frames whose last beat has been accepted.

Throughput
----------

The projection issues at most one cell a cycle. A cell takes one cycle in the
gather when its fine level is 0, or when it is outside, and two cycles
otherwise. Each row adds the two cycles of its end cells, or more when it
has fewer than 16 cells (see The band ring). Each bank conflict
adds one cycle. The frame setup adds at most 64 cycles. The fill of each
frame after the first overlaps the frame before it, so in sustained operation
a frame takes

.. code-block:: text

   cycles = sum over cells (1 or 2) + 2 * rows + conflicts + setup

or the input time of its source rows (256 cycles a row), whichever is longer.

Each builder access conflicts at most once. A cell that reads both quads from
the shared banks meets only the builder's accesses to those banks. Every
level 0 row pair writes a level 1 row (32 words), every second pair also
reads 64 words and writes 16 for level 2, and every fourth pair reads 32 and
writes 8 for level 3, which is 41 accesses a source row. For the 96x160 grid
with every cell in the shared banks and 96 source rows, a frame therefore
takes at most 30,720 + 320 + 3,936 + 64 = 35,040 cycles, which lies above
33,000. The 33,000-cycle limit applies to the testbench frames, and the
workload run measures it (see Verification). The source region of a sustained
frame must be at most 120 rows, whose input takes 30,720 cycles. The
testbench geometry and its figures are given in Testbench geometry below.

Testbench geometry
------------------

The testbench frames come from a pinhole camera with a focal length of 443
pixels, mounted 1.2 m above a flat road with its optical axis level. The
camera image is 512 by 288 pixels with its principal point at column 255.5 and
row 143.5, pixel centres at integer coordinates. A pitch correction of +3
degrees (nose up) moves the road about 23 rows down the image, and -3 degrees
moves it up by the same amount. ``model/geometry.py`` computes every figure
below, and ``model/gen_vectors.py`` renders the frames from it (a textured
road with lane marks and per-pixel noise).

The BEV grid is 96 cells by 160 rows. It spans 12.8 m across the road
(-6.4 m to +6.4 m, 0.1333 m a cell) and 6 m to 46 m ahead (0.25 m a row).
Row 0 is the farthest, so source rows do not decrease from one grid row to the
next. Cell (u, v) samples the road point at the centre of its cell.

Matrices
~~~~~~~~

The matrix is ``H = s K A G``, rounded to integers, with the scale
``s = 45000``:

* ``G`` maps (u, v, 1) to the road point relative to the camera,
  (-6.4 + 0.1333 (u + 0.5), -1.2, 46 - 0.25 (v + 0.5)) in metres;
* ``A`` holds the camera's right, down and forward axes as rows, for the
  pitch of the frame;
* ``K`` is the camera matrix with the crop folded in,
  ``[[443, 0, 255.5], [0, 443, 143.5 - c], [0, 0, 1]]``, where c is the first
  camera row of the crop.

W is then 45,000 times the depth in metres, from 272,355 to 2,064,375
(2^18.06 to 2^20.98) over the grid. H3 and H6 are 0, so W is constant along a
row and every cell of a row has the same level of detail.

The DSP crops the source region to the rows that the grid reads. The crop
starts at the first row read, rounded down to a multiple of 8 so that the
levels keep the alignment of the camera image, and SRC_ROWS is the number of
rows read, rounded up to a multiple of 8.

.. list-table:: Matrices and crops
   :header-rows: 1

   * - Item
     - -3 degrees
     - 0 degrees
     - +3 degrees
   * - Crop (camera rows)
     - 128 to 215
     - 152 to 239
     - 176 to 263
   * - ``SRC_ROWS``
     - 88
     - 88
     - 88
   * - ``H0``
     - 2658000
     - 2658000
     - 2658000
   * - ``H1``
     - -2870436
     - -2874375
     - -2870436
   * - ``H2``
     - 401192043
     - 401192812
     - 399747884
   * - ``H3``
     - 0
     - 0
     - 0
   * - ``H4``
     - 86693
     - 95625
     - 104295
   * - ``H5``
     - 8024801
     - 6374813
     - 4843006
   * - ``H6``
     - 0
     - 0
     - 0
   * - ``H7``
     - -11235
     - -11250
     - -11235
   * - ``H8``
     - 2064372
     - 2064375
     - 2058720

Every frame needs 88 source rows, well within the 120 rows that the input
rate allows. The widest window of an output row is 24 rows, against the
32-row ring, and no cell of these frames fails the window check.

Cycle figures
~~~~~~~~~~~~~

The figures follow the Throughput section: one cycle for a cell at fine
level 0 or outside, two cycles for a cell at fine level 1 or 2, two cycles a
row and 64 cycles of setup. Bank conflicts are left out, so a measured frame
exceeds these figures by its conflict stalls. A sustained frame takes
the longer of this count and its input time (88 rows at 256 cycles). The first
frame after reset adds the fill of the rows that its first output row needs,
at 256 cycles a row.

.. list-table:: Sustained 96x160 frame
   :header-rows: 1

   * - Item
     - -3 degrees
     - 0 degrees
     - +3 degrees
   * - Cells at fine level 0
     - 6,336
     - 6,336
     - 6,240
   * - Cells at fine level 1 or 2
     - 8,585
     - 8,579
     - 8,661
   * - Cells outside
     - 439
     - 445
     - 459
   * - Projection cycles
     - 24,329
     - 24,323
     - 24,405
   * - Input cycles
     - 22,528
     - 22,528
     - 22,528
   * - Frame cycles (limit 33,000)
     - 24,329
     - 24,323
     - 24,405
   * - Rows for the first output row
     - 8
     - 6
     - 6
   * - First frame cycles
     - 26,377
     - 25,859
     - 25,941

The longest sustained frame is 24,405 cycles at +3 degrees, which leaves
8,595 cycles (26%) for conflict stalls against 33,000.

The 384x640 grid covers the same road at a quarter of the cell size in each
direction, so most of its cells sit at level 0. As a single frame it needs the
same crops, a window of at most 12 rows, and the cycles below against 520,000.

.. list-table:: Single 384x640 frame
   :header-rows: 1

   * - Item
     - -3 degrees
     - 0 degrees
     - +3 degrees
   * - Cells at fine level 0
     - 233,863
     - 233,528
     - 233,094
   * - Cells at fine level 1 or 2
     - 4,883
     - 5,107
     - 5,297
   * - Cells outside
     - 7,014
     - 7,125
     - 7,369
   * - Frame cycles with fill
     - 254,035
     - 253,747
     - 253,937

Floorplan
---------

The die is the L's bounding rectangle at 1.5:1, with the northeast notch
(40% of the width by half the height) left to the signal processor. The
notch holds no row, cell, grid or wire of the block. Core margins are 10.08
um in x and 11.34 um in y, whole sites and rows, so the L-shaped core is

.. code-block:: text

   A = (W - 2 mx)(H - 2 my) - 0.2 W H,   W = 1.5 H

The floorplan stage solves this for H so that the cells after scan
replacement (63.5 um2 a flop against 49.0 um2) and the macros fill 52% of A,
and rounds H to whole row pairs and W to 2.4 um. The frozen RTL at
``RECIP_WIDTH`` = 16 gave the outline below, 233 row pairs, and
``DIE_HALF_ROWS`` holds it, because the chip places the block by its
released LEF. A later netlist changes the utilization instead, which must
stay within 0.5 points of 52% (``make utilization``). The RTL with
``STATUS.WITHDRAWN`` and the reset mends fills 52.30% of the same core with
696,938 um2 of cells (41,537 cells).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after scan replacement
     - 689,194 um2 (40,868 cells)
   * - Macros
     - 1,200,819 um2 (eight SRAMs)
   * - Die
     - 2642.40 by 1761.48 um
   * - Notch
     - 1056.96 by 880.74 um
   * - L core
     - 3,628,644 um2, utilization 52.08%

The level 0 strip lies along the west edge at the north end of the vertical
arm: two facing pairs, R0 above MX, so that each pair's pins face a 100 um
channel that opens east toward the gather. The two pairs stand back to back
about 5 um apart, because the SRAMs' N-wells reach their outlines on that
side and the kit asks for 1.8 um of P-well between N-wells of different nets
(NW.b1). The shared strip lies along the
south edge at the east end of the horizontal arm, in two columns of facing
pairs. The west column's channel opens west, and the east column's opens into
a 120 um gap between the columns, toward the inner corner. A channel mouth
carries about 216 nets. Soft blockages keep logic out of the mouths, and an
early global route with the macros, the pins and one stand-in sink per SRAM
net at the inner corner is run before logic is placed. The read capture
registers are placed in the channel under their SRAM's output pins.

Pins are placed by interface: BEV output on the west edge, AXI4-Lite, scan
and test ports, ``axil_clk`` and ``axil_rst_n`` on the south edge, the pixel
input on the notch edges, and ``clk`` and ``rst_n`` beside the notch's inner
corner, so the clock tree starts near the middle of the L.

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. A macro grid crosses each SRAM's
Metal4 supply pins with Metal5. Signals route on Metal2 to Metal5, and
TopMetal2 is left to the chip.

Spare cells
-----------

Spare cells let a fix after tape-out be made in the metal layers alone. The
placement stage inserts them before global placement, in clusters over the
rows of both arms, and fixes them in place, so no later stage moves or
resizes them.

Each arm is divided into squares no wider than 200 um, and a cluster is
centred in each. A cluster is then at most 141 um from any cell of its
square, so every logic cell has spares within about 150 um. At that distance
the new wire adds about 26 fF, which an x2 gate drives with about 0.14 ns of
transition at the slow corner. A cluster that lands on an SRAM, in a channel
or within 100 um of the inner corner, where the read buses of both strips
meet, moves to the nearest free place within 50 um or is left out. This
leaves 58 clusters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
   * - ``inverter``, ``strong_inverter``
     - ``sg13g2_inv_2``, ``sg13g2_inv_4``
   * - ``and_or_invert``
     - ``sg13g2_a21oi_2``
   * - ``mux``
     - ``sg13g2_mux2_2``
   * - ``xor``
     - ``sg13g2_xor2_1``, the strongest in the kit
   * - ``buffer``
     - ``sg13g2_buf_4``
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``, the design's scan flop

A cluster is two rows high and 37.4 um wide, flops below and gates above.
Every input is tied through the cluster's own tie cells, at most eight pins
each: ``RESET_B`` high, and ``D``, ``SCD``, ``SCE`` and every gate input low.
Outputs are left open. The cells are named ``spare_<cluster>_<kind>``, with
clusters numbered from the southwest, column by column. The 580 spares are
1.1% of the logic cells and take 15,063 um2 with their tie cells.

The spare flops take ``clk`` through a clock gate of their own,
``spare_clock_gate``, and get a subtree of their own. Hung directly on the
port net, they joined the unit gates on the root and moved the mean arrival
at the slow corner from 3.22 to 3.86 ns. The gate is the unit gates' cell,
``sg13g2_slgcp_1``, placed near the middle of the clusters with its ``SCE``
tied low. Its enable comes from ``spare_clock_enable``, a scan flop on the
free ``clk`` tree whose ``D``, ``SCD`` and ``SCE`` are tied low and whose
``RESET_B`` is tied high, so the spare subtree is built and timed in both
modes but does not switch. A tie cell on the enable itself would be a
constant to the timer, which would then leave the spare flops unclocked.
Moving the enable flop's ``D`` to the high tie next to it turns the spare
clock on in metal alone. The spare flops never join a scan chain. Gates and
tie cells carry dont_touch. The flops and the clock gate do not, because the
tree builder must reconnect them and stops on a dont_touch instance
(ODB-0370).

Clock tree
----------

Both trees are built by the flow's tree builder with clusters of at most
eight sinks, the Liberty fanout limit, and trunk buffers every 200 um. The
trunk and the leaves use ``sg13g2_buf_4``, and the builder may use
``sg13g2_buf_8`` between them. Left to its defaults, the builder used
``sg13g2_buf_16`` everywhere and balanced the gated branches against the free
ones with chains of delay buffers that run at every clock edge, which made the
tree 88% of the block's power at idle on the first routed layout. The
balancing is therefore left out, and the skew between gated and free
registers is left to timing repair. The unit gates sit on the root tree, so
their clock arrives about a unit subtree earlier than the registers that
drive their enables, which every enable path must allow for.

Two unit gates have subtrees that span the die: the projection's sinks lie
from x = 171 to 2132 um, and its enable started 2.9 ns after the gate on
release 1.2. Before the tree is built, a unit gate whose sinks include stage
gates and span over 1000 um (half the perimeter) is copied for each cluster
of its sinks, a stage gate counting at the centre of its registers and
weighing as many. Clusters are cut at the weighted median of their longer
side and never below 128 registers a half. Each copy takes the original's
enable, test enable and clock, is named ``u_<unit>_gate.u_clone_<n>``, and
hangs on the free tree at its cluster. The projection gate gets five copies
and the pyramid gate two, and their enables then start 0.7 to 1.4 ns after
the gate. Each copy's branch of the free tree runs at every edge: 21 copies
of smaller clusters took idle power to 8.1% of full load, while these seven
cost 0.1 mW (6.1%). A gate enable whose gates lie more than 100 um from its
driver gets a ``sg13g2_buf_8`` beside the driver for all of them.

After the tree is built, nets that still drive more than eight sinks or
span more than 300 um, their driver included, are split by a leaf buffer at
the centre of each part. A part whose registers lie on both sides of an SRAM
is halved again, since its centre would fall on the SRAM. Each SRAM is then hung on the branch of its capture
gate, so that its clock leads its capture registers, and ``axil_clk`` gets
delay cells at its root until its registers' mean clock arrival matches that
of ``clk``.

The port budgets count from the mean clock arrival, and sign-off holds the
registers on port paths within 0.5 ns of it at every corner. Most registers
sit behind a unit gate and its subtree, but the stream interfaces' control
registers hang on the free trunk and arrived up to 1.03 ns early on
``ipm-c3``. The flow finds the registers that take data from an input or
drive an output through logic alone (clock, reset, scan-enable and
test-mode ports left out) and gives each group of early ones on a leaf net a
``sg13g2_buf_2`` of its own, then ``sg13g2_dlygate4sd3_1`` delay cells ahead
of it while the group is more than 0.5 ns early and buffers after that, until
every one is within 0.3 ns of the mean at the slow corner. A late group moves
up its branch to the first net that brings it to the mean, but never onto a
clock gate's own output, since ``sg13g2_slgcp_1`` drives it weakly (seven
groups moved there gave one gate 1.16 ns of slew). A group that stays late
behind an inner gate then moves the gate: its clock pin takes a buffer from an
earlier net of the unit's branch. The SDC is read again at that point,
so the port budgets count from the trees' mean arrival.

Repair
------

Both modes' constraints limit slew to 0.87 ns, a tenth of the ``clk``
period and well inside the cells' characterised range. Placement puts a
``sg13g2_buf_4`` beside every port except the clocks, sets the fanout limit
of eight, and repairs slew and capacitance with a 20% margin and every wire
over 1,000 um. Every repair releases ``scan_en`` and ``test_mode`` from case
analysis for its run, because it skips nets held constant and their fanout
trees would otherwise keep slow edges. The routed nets detour around the SRAMs, so
without the margins the estimate at placement left nets that the extracted
layout found over their limits. Setup repair at the clock tree and the
global route removes every string of three or more single-fanout rebuffer
cells that it leaves and repairs again without buffering. The ECO on the
routed layout times the routed nets from their extraction and the nets that
it changes from a placement estimate, raises every buffer that its repair adds
to ``sg13g2_buf_8``, and splits any net still over its slew or capacitance
limit with one ``sg13g2_buf_8`` a quarter of the way from its driver to its
loads, because the repair cannot rebuild a net's tree from extracted
parasitics. Both ECO rounds repair setup by sizing alone, because buffering and pin
swaps on the routed layout stopped the incremental global route (RSZ-0074,
GRT-0703). Both aim setup at 0.15 ns, and transfers between ``clk`` and
``axil_clk`` at 0.03 ns above the hold margin. A round does nothing only
when setup is above 0.15 ns and hold above its 0.05 ns margin. It is the
first stage that sees the coupling of long channel wires, which led the loss
from global to detailed routing on both release 1.2 and the first build of
release 1.3 (``make route-loss``), and on that build its first round took the
routed -0.098 ns to +0.125 ns. Hold repair at the tree and in the ECO never
takes setup below 0.1 ns.

Sizing cannot win back a path whose launching register is clocked later than
the capturing one. After its setup repair, the ECO therefore puts an
``sg13g2_buf_1`` ahead of the clock pin of any flop still below 0 ns, where
the flop has 0.3 ns of hold slack at its input and of setup slack behind its
output, and stops when the buffer does not gain setup within the margins.
The flow does not time the typical corner, where the chip allows 0.15 ns of
slew at a register's clock pin. The ECO raises a buffer that drives a
register clock pin over 0.2 ns at the slow corner to ``sg13g2_buf_8``,
because the edge at the slow corner is about 1.6 times the typical one.
Detailed routing starts from a global route up to 0.5 ns short of setup,
since the global-route estimate reads long on nets whose guides climb the
layers and back.

A gate is protected from antenna charge while a layer is etched only by a
diffusion, a diode's or a driver's, that the metal up to that layer joins it
to, and the router joins a net's pieces on whichever layers suit it. Each
SRAM input gate already carries up to 70 of the kit's ratio of 200 in the
macro's own wire, and a gate that an SRAM output drives is bare until the
route reaches the macro's pin, since the output's driver lies inside the
macro. The router's antenna check reads neither from the GDS as built. So
before global routing every SRAM input, and every gate that an SRAM output
drives, keeps a diffusion on its net within 30 um: its tie cell or driver
where one stands there, or else an ``sg13g2_antennanp`` in the nearest free
site (``flow/scripts/macro_diodes.tcl``). The diodes and those drivers are
held while each later legalization runs, a pin that a repair's new buffer
takes from its diode or driver gets a diode of its own, and the route, ECO
and finishing stages stop on a bare pin. ``make antenna-strict`` checks the final GDS, the SRAMs' metal and gates
included, with a diffusion counted only from the layer that joins it.

The estimates that every stage before detailed routing repairs against use
wire and layer RC fitted to the routed extraction by ``make rc-calibrate``
(``flow/scripts/rc.tcl``). Over the 50 worst setup endpoints of release 1.1
the placement estimate then agrees with the routed slack within 0.05 ns on
average, against 0.375 ns optimistic with the platform's values, though
single endpoints still miss by up to 0.36 ns.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM read
     - Clock-to-data is 6.42 to 6.60 ns at the slow corner, about 6.9 ns
       with the 5% derate. After 0.26 ns of uncertainty and the capture
       setup about 1.4 ns is left for wire and skew, so the capture flop sits
       under its pin and the SRAM clock must not arrive after the capture
       clock.
   * - Read bus to the gather
     - A full cycle from the capture register, up to about 2.1 mm of wire
       from the level 0 strip
   * - SRAM inputs
     - Setup is easy, but hold is 0.3 to 1.4 ns at the slow corner, so
       addresses and write data leave registers set back from the pins and
       hold repair adds delay in the channel
   * - Pixel inputs
     - 4.9 ns inside after 3.5 ns outside, so the first register takes the
       beat and ``tready`` comes from a flop
   * - BEV outputs
     - 4.1 ns inside after 4.3 ns outside, so every output comes from a flop
       beside the west edge
   * - AXI4-Lite
     - About 9 ns inside after 7.8 ns outside on 17.39 ns
   * - Scan
     - About 0.18 ns more on every slow-corner path
   * - ``clk`` to ``axil_clk`` and back
     - ``axil_clk`` may reach its pin from 0.3 ns before to 0.3 ns after
       ``clk``, so every transfer between the clocks carries 0.3 ns more
       uncertainty for setup and hold, and hold repair puts delay on the
       short ones (read data into the AXI4-Lite registers)

Placed timing at the slow corner with scan flops, clock gates, OCV and
uncertainty must be within 5% of the period (-0.43 ns) before the flow goes
on to the clock tree.

Protocol models
---------------

The band ring and the gather pipeline are model-checked in Murphi at reduced
sizes (``make model``, outside CI). ``model/murphi/README.rst`` gives the
sizes, what each model checks and what it leaves out, and
``model/murphi/findings.rst`` gives every counterexample with its directed
test. The rules above include what the models found: the order of precedence
of ``band_keep``, the builder's check against ``band_done``, the cut to
``lo + 30``, the fine-quad hold, the in-flight count for the credit rule and
the four-cycle aging of builder queue heads.

Verification
------------

The reference model (``model/ipm_model.py``) follows this document bit for
bit and writes the test vectors of every case into ``tests/cases``. The
self-checking testbench (``tb/ipm_tb.sv``) was written from this document and
the interface document, not from the RTL. It compares every output beat and
the final ``STATUS`` with the model, and ``STATUS.WITHDRAWN`` with its own
record of the writes that it makes. ``tb/README.rst`` lists its runs. The
runs that verification relies on for the targets are:

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Limit
   * - Sustained 96x160 frame
     - ``+test=workload`` prints ``FIGURE frame_cycles``
     - 33,000 cycles
   * - 384x640 grid
     - ``+test=grid`` (``make grid-cycles``) prints ``FIGURE grid_cycles``
     - 520,000 cycles
   * - Idle and burst power
     - ``make power-ratio`` on the workload, ``+test=idle`` and
       ``+test=burst25``
     - 7% and 35% of full load (the specification allows 15% and 40%)
   * - Power on the workload
     - ``make power-report``, typical corner
     - 34.0 mW, and 0.05 mW on the spares row
   * - Flops behind clock gates
     - ``make gated-flops``
     - 90%
   * - No unknown control output after reset
     - ``make x-check`` (Icarus, four-state)
     - none
   * - Every scan chain shifts
     - ``make scan-flush`` on the stitched netlist
     - all eight chains
   * - Multiplier and filter operands still in empty stages
     - ``make operand-check`` on the workload, ``+test=idle``,
       ``+test=burst25`` and ``+test=directed``
     - no change

The ``signoff`` command runs the bench on the RTL and the netlists, with
coverage (90% of lines and branches) and mutants, and every other sign-off
check. ``make ci`` runs the fast part of it on every landing.

RTL freeze
----------

The RTL was frozen at commit ec2a9e0. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives that reason.
