Modra-DBF interface
===================

Modra-DBF is seen by the rest of the SoC through three interfaces: the input
stream of reconstructed 4x4 blocks on the west side, the 256-bit write stream
to memory on the east side, and a 32-bit AXI4-Lite register port with a
picture-done interrupt on the south side. Both streams run on ``core_clk`` at
1.0 GHz. The register port and the interrupt run on ``axi_clk`` at 500 MHz.
``axi_clk`` is synchronous to ``core_clk`` at half its rate, and every rising
edge of ``axi_clk`` coincides with a rising edge of ``core_clk``.

A driver programs the picture's geometry, chroma QP offsets and base
addresses, then writes START. The block accepts the picture's beats, writes
every tile and header sector once and raises ``irq`` after the last sector has
been accepted. The content and order of the beats, the tile format and the
sector addresses are given in the specification. This manual gives what is
seen at the ports and in the registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - clock of the streams and the datapath, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - clock of the register port, 500 MHz, synchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - reset of the ``axi_clk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - the block takes the offered beat at the next rising edge
   * - ``in_data``
     - in
     - 160
     - core_clk
     - the 16 samples of one 4x4 block
   * - ``in_bs_v``, ``in_bs_h``
     - in
     - 2 each
     - core_clk
     - boundary strength of the block's left and top edge
   * - ``in_qp``
     - in
     - 7
     - core_clk
     - QpY of the block, two's complement
   * - ``in_beta_offset``, ``in_tc_offset``
     - in
     - 4 each
     - core_clk
     - slice offsets divided by 2, two's complement
   * - ``wr_valid``
     - out
     - 1
     - core_clk
     - a sector is offered
   * - ``wr_ready``
     - in
     - 1
     - core_clk
     - the fabric takes the offered sector at the next rising edge
   * - ``wr_addr``
     - out
     - 32
     - core_clk
     - sector address, in units of 32 bytes
   * - ``wr_data``
     - out
     - 256
     - core_clk
     - sector contents
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - write address, in bytes
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1 each
     - axi_clk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes of the write data
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1 each
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1 each
     - axi_clk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - read address, in bytes
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1 each
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1 each
     - axi_clk
     - read data handshake
   * - ``irq``
     - out
     - 1
     - axi_clk
     - picture-done interrupt, a level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in the scan modes, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, driven low until the chains are inserted

The AXI4-Lite port has no protection signals. Every handshake output of the
block (``in_ready``, ``wr_valid``, and the AXI ready and valid outputs) comes
from a register and the domain's reset, and never depends on a valid or
ready input in the same cycle.

Input stream
------------

A beat is transferred at a rising edge of ``core_clk`` at which ``in_valid``
and ``in_ready`` are both high. Once ``in_valid`` is high, it must stay high,
and every input of the stream must stay unchanged, until the beat has been
transferred or the ``core_clk`` domain enters reset. The source may leave
``in_valid`` low between beats for any number of cycles. The order of the
beats and the meaning of their fields are given in the specification
(section Input stream), where a full CTU takes 384 beats and a CTU of a cut
bottom row takes fewer.

``in_ready`` is low in the following cases, and a beat that is offered then
simply waits:

* no picture has been started, or every beat of the started picture has been
  transferred, so a beat offered before START is taken only once the picture
  has started,
* the ``core_clk`` domain is in reset,
* the block withholds input because its compressor queue or its right-edge
  tile store has more work queued than the tile latency bound allows, which
  includes the case of writes held back by ``wr_ready``,
* in the picture's last unit row, between the blocks of a unit, where the
  tiles that the unit finishes would otherwise miss the latency bound.

The tile latency bound of the specification holds only while ``in_valid``
and ``wr_ready`` stay high.

Write stream
------------

A sector is transferred at a rising edge of ``core_clk`` at which
``wr_valid`` and ``wr_ready`` are both high. Once ``wr_valid`` is high, the
block holds it high and holds ``wr_addr`` and ``wr_data`` unchanged until the
sector has been transferred. The only exception is a reset of the
``core_clk`` domain, which withdraws the sector. The fabric may hold
``wr_ready`` low for any number of cycles, and no sector is lost. Every
sector of a picture is written exactly once. The order of the writes is free,
except that the sectors of one tile are written in ascending order.

Registers
---------

The registers are 32 bits wide on a 12-bit byte address. Reserved bits read
as 0 and ignore writes. A byte of a register is written only where its bit
in ``s_axi_wstrb`` is 1, and a field limit applies to the field after the
bytes have been merged.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 13 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D444246
     - identifier, "MDBF" in ASCII
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0 START: writing 1 starts a picture. Reads as 0.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 BUSY: a picture has been started and its done event has not yet
       been taken into IRQ_STATUS
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 DONE: set by the done event, cleared by writing 1
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 1
     - bit 0 DONE_ENABLE
   * - 0x014
     - PICTURE_SIZE
     - RW
     - 0
     - bits 6:0 WIDTH_CTUS_MINUS1, the width divided by 64, less 1 (values
       above 119 are stored as 119). Bits 25:16 HEIGHT_ROWS8_MINUS1, the
       height divided by 8, less 1 (values above 539 are stored as 539).
   * - 0x018
     - CHROMA_QP_OFFSET
     - RW
     - 0
     - bits 4:0 CB_QP_OFFSET and bits 12:8 CR_QP_OFFSET, two's complement
       (-16 to 15), the cQpPicOffset of each chroma component
   * - 0x01C
     - TILE_BASE
     - RW
     - 0
     - sector address of tile 0 of CTU 0
   * - 0x020
     - HEADER_BASE
     - RW
     - 0
     - sector address of header sector 0 of CTU 0

Every other address is unmapped, and so is any address whose two low bits are
not 0.

.. list-table::
   :header-rows: 1
   :widths: 55 12 33

   * - Access
     - Response
     - Effect
   * - read of a listed register
     - OKAY
     - its value (CONTROL reads 0)
   * - write of IRQ_STATUS, IRQ_ENABLE, PICTURE_SIZE, CHROMA_QP_OFFSET,
       TILE_BASE or HEADER_BASE
     - OKAY
     - the strobed bytes are written
   * - write of CONTROL with START = 1 in a strobed byte while BUSY is 0
     - OKAY
     - a picture is started
   * - write of CONTROL with START = 1 in a strobed byte while BUSY is 1
     - SLVERR
     - none
   * - any other write of CONTROL
     - OKAY
     - none
   * - write of ID or STATUS
     - SLVERR
     - none
   * - read of an unmapped address
     - DECERR
     - read data 0
   * - write of an unmapped address
     - DECERR
     - none

When the block takes a start, its ``core_clk`` domain copies PICTURE_SIZE,
CHROMA_QP_OFFSET, TILE_BASE and HEADER_BASE. The picture runs on that copy,
so these registers may be written while BUSY is 1 and then affect only the
next picture.

Transactions
~~~~~~~~~~~~

The port takes one write and one read at a time, and the two are
independent. The write address and the write data can be transferred in
either order or on the same edge. A write takes effect at the first rising
edge of ``axi_clk`` after both have been transferred, and ``s_axi_bvalid``
rises after that edge. From its own transfer until the write response has
been transferred, ``s_axi_awready`` is low, and likewise ``s_axi_wready``.
While only one of the two has been transferred, the ready of the other
channel stays high.

A read samples its register at the first rising edge of ``axi_clk`` after
the read address has been transferred, and ``s_axi_rvalid`` rises after that
edge. ``s_axi_arready`` is low from the read address transfer until the read
data has been transferred. Write and read responses are held until
``s_axi_bready`` and ``s_axi_rready`` take them.

Starting a picture
~~~~~~~~~~~~~~~~~~

The driver writes PICTURE_SIZE, CHROMA_QP_OFFSET, TILE_BASE and HEADER_BASE,
clears IRQ_STATUS.DONE if it is set and writes CONTROL with START = 1. BUSY
reads 1 from the edge at which the START write takes effect. A read sampled
at that edge returns BUSY = 0. The ``core_clk`` domain takes the start one
``core_clk`` cycle later and then admits the picture's beats, and the
picture's first beat can be transferred two ``core_clk`` edges after the take
at the earliest. When the last sector of the picture has been
transferred, the done event sets DONE, and BUSY returns to 0 one
``core_clk`` cycle after that. Unless the ``core_clk`` domain is reset, a
read sampled after the edge at which a START takes effect therefore never
returns BUSY = 0 and DONE = 0 until DONE is cleared. The next START can be written as soon as BUSY is 0.

Interrupt
---------

``irq`` is high while IRQ_STATUS.DONE and IRQ_ENABLE.DONE_ENABLE are both 1
and the ``axi_clk`` domain is out of reset. DONE is set at most four
``core_clk`` cycles after the transfer of the picture's last write beat.
Writing 1 to DONE, or 0 to DONE_ENABLE, takes ``irq`` low at the edge at
which that write takes effect. DONE_ENABLE does not stop DONE from being set.

Collisions and ordering
-----------------------

Edges below are rising edges of ``axi_clk`` unless they are named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - write address and write data transferred on the same edge
     - The write takes effect at the next edge.
   * - write address before write data
     - The address is held and ``s_axi_wready`` stays high. The write takes
       effect at the edge after the data transfer.
   * - write data before write address
     - The data is held and ``s_axi_awready`` stays high. The write takes
       effect at the edge after the address transfer.
   * - a read and a write of one register, with the read address transferred
       on the same edge as the later of the write's two transfers, or earlier
     - The read returns the value before the write.
   * - the same, with the read address transferred on a later edge
     - The read returns the value after the write.
   * - a write and a read of different registers
     - Independent, in any order.
   * - START while BUSY is 1
     - SLVERR. No picture is started, and the running picture is not
       affected.
   * - PICTURE_SIZE, CHROMA_QP_OFFSET, TILE_BASE or HEADER_BASE written while
       BUSY is 1
     - OKAY. The register changes, and the running picture keeps its copy.
   * - the done event and a write of 1 to DONE taking effect on the same edge
     - DONE stays 1, so the event is never lost.
   * - a done event while DONE is still 1
     - DONE stays 1, and the two pictures cannot be told apart. The driver
       clears DONE before writing START to avoid this.
   * - START written while the ``core_clk`` domain is in reset
     - OKAY, and BUSY reads 1. The start is held and is taken at the first
       ``core_clk`` edge after the core reset ends, with the registers as
       they are before that edge.
   * - ``in_valid`` high while ``in_ready`` is low
     - The source holds the beat, and it is transferred at the first
       ``core_clk`` edge with ``in_ready`` high.
   * - ``wr_valid`` high while ``wr_ready`` is low
     - The block holds the sector until the first ``core_clk`` edge with
       ``wr_ready`` high.
   * - a reset of either domain in the middle of a transfer
     - See the next section.

Resets
------

Each domain has its own reset pin, and either can be asserted alone at any
time. The pins can change asynchronously. Both edges pass a two-stage
synchronizer in the domain, and the domain's ports and logic enter and leave
reset together. Counting the first rising edge of the domain's clock after
the pin changes as edge 1, the domain is in reset after edge 2 following the
falling edge of the pin, and out of reset after edge 2 following its rising
edge. No transfer takes place at any edge while the domain is in reset. A
transfer at an earlier edge is an ordinary transfer, although the reset can
then drop its effect. The minimum length of a reset pulse is given in the
integration notes (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During a core reset alone
     - During an AXI reset alone
   * - ``in_ready``
     - low
     - unaffected
   * - ``wr_valid``
     - low
     - unaffected
   * - ``wr_addr``, ``wr_data``
     - not defined
     - unaffected
   * - AXI ready and valid outputs
     - unaffected
     - low
   * - ``s_axi_bresp``, ``s_axi_rdata``, ``s_axi_rresp``
     - unaffected
     - not defined
   * - ``irq``
     - unaffected
     - low

Core reset alone
~~~~~~~~~~~~~~~~

The picture in progress is abandoned. A beat being offered is not taken, and a
sector being offered is withdrawn without a transfer. The sectors already
written stay in memory, and the picture must be started again and sent again
from its first beat. No done event is raised for the abandoned picture, and a
done event that the ``axi_clk`` domain had not yet taken is dropped. The
registers keep their values, and STATUS.BUSY reads 0 unless a START is being
held (see the table above).

After the reset ends, ``in_ready`` stays low and ``wr_valid`` stays low until
a picture is started. A START that was held through the reset, or one that
takes effect later, is taken at the first ``core_clk`` edge at which the
domain is out of reset, and the picture's first beat can be transferred two
``core_clk`` edges later at the earliest. The register port can be used
throughout.

AXI reset alone
~~~~~~~~~~~~~~~

Every register returns to its reset value except STATUS.BUSY, which reflects
the ``core_clk`` domain. A transaction in progress is dropped: a write
address or write data already transferred is discarded, the write does not
take effect if it had not already, and a write or read response not yet
transferred is withdrawn. The master must not complete a transaction that was
in progress when the reset began, because a lone write data or write address
transferred afterwards is paired with the next transfer of the other channel.

A picture in progress continues on the copy of its configuration, and BUSY
reads 1 after the reset until its done event is taken, so a START written
then returns SLVERR. A done event that occurs during the reset is held in the
``core_clk`` domain and is taken into DONE at the first ``axi_clk`` edge at
which the domain is out of reset. Since DONE_ENABLE resets to 1, ``irq`` then
rises. A done event that was taken before the reset is lost with DONE. A
START whose write took effect just before the reset still starts its picture,
unless the ``core_clk`` domain is also in reset and has not yet taken it.

The first access after the reset ends is an ordinary one. The three ready
outputs are high in the first cycle after the domain leaves reset, so a
write address, write data or read address that is offered then, or that was
held through the reset, is transferred at the next edge.

Both resets together return the block to its state after power-up.
