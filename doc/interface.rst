Ports and registers
===================

``ipm`` has a pixel input stream and a BEV output stream on ``clk``, and an
AXI4-Lite slave on ``axil_clk`` through which you program the frame
parameters and read the status. This document gives what you see at the
ports: the signals, the register map, the timing of register accesses and the
outcome wherever two requests meet. Formats, rounding and the handling of
malformed input are given in :doc:`plan`.

In this document an edge is a rising edge. Because ``axil_clk`` is ``clk``
divided by two and edge-aligned with it, every ``axil_clk`` edge is also a
``clk`` edge. A ``clk`` cycle *ends on* the edge that closes it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 8.6956 ns (115 MHz)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, may be asserted asynchronously
   * - ``axil_clk``
     - in
     - 1
     -
     - Register clock, 17.3912 ns, ``clk`` divided by two and edge-aligned
       with it
   * - ``axil_rst_n``
     - in
     - 1
     -
     - Register interface reset, active low, may be asserted asynchronously
   * - ``s_axis_pix_tdata``
     - in
     - 16
     - ``clk``
     - Two pixels: bits 7:0 at the even column 2k, bits 15:8 at 2k+1, where
       k is the beat's place in its line
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - ``clk``
     - Beat accepted at an edge where ``tvalid`` and ``tready`` are both 1.
       Low while the core is in reset
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a line (beat 256)
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - ``clk``
     - First beat of a frame
   * - ``m_axis_bev_tdata``
     - out
     - 32
     - ``clk``
     - Four BEV cells, the first in bits 7:0
   * - ``m_axis_bev_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid. It rises as soon as a beat is complete and never waits
       for ``m_axis_bev_tready``. Low while the core is in reset
   * - ``m_axis_bev_tready``
     - in
     - 1
     - ``clk``
     - Beat accepted at an edge where ``tvalid`` and ``tready`` are both 1
   * - ``m_axis_bev_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a grid row
   * - ``m_axis_bev_tuser``
     - out
     - 1
     - ``clk``
     - First beat of a frame
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``axil_clk``
     - Write byte address
   * - ``s_axil_awprot``
     - in
     - 3
     - ``axil_clk``
     - Not used
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axil_clk``
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - Byte enables, bit n for bits 8n+7 to 8n
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axil_clk``
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - Write response, always 0 (OKAY)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axil_clk``
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - Read byte address
   * - ``s_axil_arprot``
     - in
     - 3
     - ``axil_clk``
     - Not used
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axil_clk``
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - Read data, 0 after an AXI4-Lite reset until the first read
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - Read response, always 0 (OKAY)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axil_clk``
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers. 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - Scan chain inputs. Chains 0 to 6 shift on ``clk``, chain 7 on
       ``axil_clk``
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - Scan chain outputs, in the same order

Register map
------------

Every register is 32 bits wide at a byte address that is a multiple of four.
Bits that no field names read as 0 and ignore writes. The shadow registers
(``CTRL.ENABLE``, ``GRID``, ``SRC_ROWS``, ``BORDER`` and ``H0`` to ``H8``)
read back the value last written, not the value in use by a frame.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read/write
     - 0x00000000
     - bit 0 ``ENABLE`` (shadow), bit 1 ``COMMIT`` (write 1, reads 0),
       bit 2 ``CLEAR`` (write 1, reads 0)
   * - 0x04
     - ``STATUS``
     - read only
     - 0x00000000
     - bit 0 ``BUSY``, bit 1 ``COMMIT_PENDING``, bit 4 ``LINE_ERROR``,
       bit 5 ``FRAME_ERROR``, bit 6 ``WINDOW``, bit 7 ``WITHDRAWN``,
       bits 31:16 ``FRAME_COUNT``
   * - 0x08
     - ``GRID``
     - read/write
     - 0x00000000
     - bits 11:0 ``WIDTH`` in cells (bits 1:0 read as 0), bits 27:16
       ``HEIGHT`` in rows
   * - 0x0C
     - ``SRC_ROWS``
     - read/write
     - 0x00000000
     - bits 9:0, source rows of a frame (16 to 1023)
   * - 0x10
     - ``BORDER``
     - read/write
     - 0x00000000
     - bits 7:0, value of a cell outside the source region
   * - 0x20 + 4n
     - ``Hn`` (n = 0 to 8)
     - read/write
     - 0x00000000
     - bits 31:0, signed coefficient hn
   * - any other
     -
     - none
     -
     - Reads return 0, writes are ignored

``WIDTH`` is stored as a multiple of four, so the two low bits of a written
width are dropped. Every response is OKAY, including those to unmapped
addresses. An address whose two low bits are not 0 is unmapped.

``STATUS`` fields
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``BUSY``
     - 1 while any unit holds work: a frame being received, a frame waiting
       or being projected, or cells on their way to the output. It follows the
       units one ``clk`` cycle late.
   * - ``COMMIT_PENDING``
     - The pending mark: a committed shadow set waits for the next frame
       start
   * - ``LINE_ERROR``
     - Sticky. A line ended early or ran past beat 256 (see Pixel input and
       frames in :doc:`plan`)
   * - ``FRAME_ERROR``
     - Sticky. A frame had missing rows, or beats arrived after a frame's last
       row or before the first ``tuser`` after a core reset
   * - ``WINDOW``
     - Sticky. A cell needed a source row outside its output row's window
       and was given the border value (see The band ring in :doc:`plan`)
   * - ``WITHDRAWN``
     - Sticky. A shadow write withdrew a pending commit, so no frame takes
       the withdrawn set (see Frame parameters). Added in release
       1.4. Before that, bit 7 reads 0
   * - ``FRAME_COUNT``
     - Output frames whose last beat has been accepted, modulo 2^16. A frame
       is counted on the ``clk`` edge after the edge that accepts its last
       beat, because the event passes one register on its way to the count

``CTRL.CLEAR`` clears the four sticky flags. It does not change
``FRAME_COUNT``. Only a core reset clears the count.

The test vectors compare ``STATUS`` under the mask 0xFFFF0070, which keeps the
error flags (bits 6:4) and ``FRAME_COUNT`` (bits 31:16). ``BUSY`` and
``COMMIT_PENDING`` depend on timing and are left out. ``WITHDRAWN`` depends on
every write that reaches the block, including those that the testbench adds
to a case, so the testbench checks it against its own record of the writes.

AXI4-Lite access
----------------

The slave takes one write and one read at a time, and serves a write and a
read side by side. The address, data and response registers sit next to the
pins, so every transfer has the fixed timing below, counted in ``axil_clk``
edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - AW and W handshakes, in either order or together
     - the later of the two is edge w
   * - The write lands (the register changes and the core sees it)
     - w + 1
   * - ``s_axil_bvalid`` is 1
     - from w + 1 until the B handshake
   * - ``s_axil_awready`` and ``s_axil_wready``
     - each is 0 from its own handshake until the edge of the B handshake
   * - AR handshake
     - edge r
   * - The register is sampled, as it stood just before the edge
     - r + 1
   * - ``s_axil_rvalid`` is 1, with ``s_axil_rdata``
     - from r + 1 until the R handshake
   * - ``s_axil_arready``
     - 0 from the AR handshake until the edge of the R handshake

The response is never given before both AW and W have been received. With
``bready`` held at 1, writes follow each other every three ``axil_clk``
cycles, and reads likewise with ``rready`` at 1.

Write strobes
~~~~~~~~~~~~~

Each byte lane whose ``WSTRB`` bit is 1 is written, and the others keep their
value. A write is a *shadow write* when it addresses a shadow register and
enables at least one byte that holds a field of it. These bytes are byte 0 of
``CTRL`` and ``BORDER``, bytes 0 and 1 of ``SRC_ROWS``, and all four bytes of
``GRID`` and ``H0`` to ``H8``. A write that enables no such byte (for example
``CTRL`` with ``WSTRB`` = 0b1110, or any write with ``WSTRB`` = 0) changes
nothing: it writes no field, does not commit, clear or withdraw, and gets an
OKAY response. ``COMMIT`` and ``CLEAR`` take effect only when byte 0 of
``CTRL`` is enabled.

Frame parameters
----------------

The parameters of a frame (``ENABLE``, ``GRID``, ``SRC_ROWS``, ``BORDER`` and
``H0`` to ``H8``) are held twice. You write the *shadow set* over AXI4-Lite.
The block uses the *frame set*, which only changes at the start of a frame, so
a write in mid-frame changes nothing before the next frame starts.

To program a new set, write the shadow registers and then ``CTRL`` with
``COMMIT`` = 1 (and ``ENABLE`` as wanted). ``COMMIT`` sets the pending mark,
which ``STATUS.COMMIT_PENDING`` shows. A frame starts on the *copy edge*,
the ``clk`` edge after the edge that transfers its first beat. If the mark is
set, the whole shadow set is copied into the frame set at the copy edge, the
mark is cleared, and the frame uses the copied set. A frame that starts with
the mark clear uses the frame set of the frame before it. A first beat that
arrives in mid-frame while another frame is still waiting for the projection
is transferred and held, and its copy edge comes when that frame has been
taken. Complete your writes before you offer a frame's first beat. After a core reset the frame set
is all zeros, so frames are dropped (``ENABLE`` = 0) until you commit a set.

Any shadow write clears the mark at the edge where it lands, unless the same
write sets ``COMMIT``. So a commit is withdrawn by a later shadow write, and
you must wait for ``COMMIT_PENDING`` to read 0 before writing the shadow
registers for the following frame. Writes to ``STATUS`` and to unmapped
addresses do not withdraw, and neither does a write that enables no field
byte. Note that a ``CTRL`` write that sets ``CLEAR`` also writes ``ENABLE``,
so it withdraws a pending commit unless it sets ``COMMIT`` too.

A withdrawal sets ``STATUS.WITHDRAWN`` on the edge where the write lands. The
flag is set only when the mark was set before that edge and no copy edge
falls on it. The frame that was to take the committed set then keeps the
frame set of the frame before it, unless you commit again before its copy
edge. A copy edge on or before the landing edge takes the committed set, and
nothing is withdrawn. An AXI4-Lite reset clears the mark without setting the
flag. The flag stays set until ``CLEAR`` or a core reset, so you can read it
after a frame to learn whether any commit before it was lost.

Requests that meet
~~~~~~~~~~~~~~~~~~

A write lands on an ``axil_clk`` edge. A copy edge can be any ``clk`` edge.
The table gives the outcome for a copy edge one ``clk`` edge before the
landing edge (-1), on it (0) and one ``clk`` edge after it (+1). On the same
edge the copy takes the shadow set as it stood before the edge, and the write
lands after it.

.. list-table::
   :header-rows: 1
   :widths: 20 10 32 22 16

   * - Write
     - Copy edge
     - Frame set of the new frame
     - Mark after both
     - ``WITHDRAWN``
   * - Shadow write, mark set
     - -1 or 0
     - the committed set, without this write
     - clear
     - unchanged
   * - Shadow write, mark set
     - +1
     - the frame before's set (the commit was withdrawn)
     - clear
     - set on the landing edge
   * - ``COMMIT``, mark set
     - -1 or 0
     - the set committed earlier, without this write
     - set (the new commit waits for the next frame)
     - unchanged
   * - ``COMMIT``, mark set
     - +1
     - the shadow set including this write
     - clear
     - unchanged
   * - ``COMMIT``, mark clear
     - -1 or 0
     - the frame before's set
     - set
     - unchanged
   * - ``COMMIT``, mark clear
     - +1
     - the shadow set including this write
     - clear
     - unchanged
   * - No shadow field, no ``COMMIT``
     - any
     - the committed set if the mark was set, else the frame before's
     - clear after the copy, unchanged otherwise
     - unchanged

Other meetings:

* ``COMMIT`` together with a change of ``ENABLE`` in one ``CTRL`` write
  commits the new ``ENABLE``.
* ``COMMIT`` and ``CLEAR`` in one write both take effect.
* ``CLEAR`` without ``COMMIT`` is a shadow write. With the mark set it
  follows the shadow-write rows above, and when it withdraws, ``WITHDRAWN``
  reads 1 after it, because the clearing write's own event is kept.
* A read and a write of one register: the read returns the register as it
  stood just before edge r + 1. If the write lands on that edge (its later
  handshake on the same edge as the AR handshake), the read returns the old
  value.
* ``CLEAR`` and a new error event in the ``clk`` cycle that ends on the
  clearing edge: the event is kept, so the flag reads 1 afterwards. An event
  one ``clk`` cycle earlier is cleared. ``WITHDRAWN`` follows the same rule,
  but because the slave takes one write at a time, the only withdrawal that
  can fall on the clearing edge is that of the ``CLEAR`` write itself. A
  withdrawal by any earlier write is cleared.
* A ``STATUS`` read returns the flags and count as they stood just before
  edge r + 1. A flag or count that changes on that edge shows in the next
  read.

Resets
------

Each reset pin feeds two synchronizers in its own domain, each of two flops.
The *clear* reset is asserted as soon as the pin falls. The *step* reset is
asserted on the second edge of the domain's clock after the pin falls, or on
the third when an asynchronous fall misses the setup time of its first flop.
When the pin's rise meets the timing of both first flops, both resets are
released on the second edge after the rise. An asynchronous rise can release
them one edge apart, in either order. The registers that one domain reads
from the other, with the logic that feeds them, use the step reset, so they
only change on clock edges. A register on a step reset takes its reset value
on the edge after the one that asserts the step reset. The minimum low times
are given in :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - State
     - ``axil_rst_n`` alone
     - ``rst_n`` alone
   * - Shadow set
     - cleared to 0
     - kept
   * - Pending mark
     - cleared without setting ``WITHDRAWN``. A copy edge on the edge that
       asserts the AXI4-Lite step reset still copies, and no copy is made
       after it while the step reset is asserted
     - cleared
   * - Frame set
     - kept, so the running and waiting frames go on unchanged
     - cleared to 0, whichever synchronizer releases first
   * - Sticky flags (``WITHDRAWN`` included), ``FRAME_COUNT``, ``BUSY``
     - kept
     - cleared
   * - Frames in the block
     - kept
     - discarded, and the first frame after the reset starts at global row 0
   * - ``s_axil_rdata``
     - 0, whichever synchronizer releases first
     - kept

Handshake signals:

* ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 from the fall of
  ``axil_rst_n`` until the AXI4-Lite step reset is released.
  ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0 while
  that step reset is asserted. A write that has not landed when it is
  asserted, a read that has not been sampled, and any response not yet taken
  are dropped. You must hold ``awvalid``, ``wvalid`` and ``arvalid`` at 0 from
  the fall of ``axil_rst_n``, as AXI4 requires of a master in reset.
* The AXI4-Lite side sees the core step reset at the first ``axil_clk`` edge
  after the edge on which it is asserted, and sees its release likewise. From
  the first of these edges to the second, ``s_axil_awready``,
  ``s_axil_wready`` and ``s_axil_arready`` are 0, so no transfer is accepted.
  Transfers accepted before complete with their responses. A write that lands
  while the core step reset is asserted still changes the shadow set, but its
  ``COMMIT`` or ``CLEAR`` has no effect.
* ``s_axis_pix_tready`` and ``m_axis_bev_tvalid`` are 0 while the core is in
  reset.

After an AXI4-Lite reset the slave is ready right after the release edge of
its step reset, and after a core reset right after the ``axil_clk`` edge that
sees the release. A request presented then is accepted on the next
``axil_clk`` edge. With both resets, the later of the two counts. In
``shift`` mode (``test_mode`` = 1) both synchronizers are bypassed and each
reset pin acts directly.
