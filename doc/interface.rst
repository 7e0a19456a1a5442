Modra-DBF interface
===================

Registers
---------

The registers are 32 bits wide on a 12-bit AXI4-Lite address. Reserved bits
read as 0 and ignore writes. Byte strobes are honoured.

======= ==================== ====== ======= =====================================================
offset  name                 access reset   fields
======= ==================== ====== ======= =====================================================
0x000   ID                   RO     0x4D444246 constant
0x004   CONTROL              WO     0       bit 0 START: writing 1 starts a picture; reads as 0
0x008   STATUS               RO     0       bit 0 BUSY: a picture is started and its done event
                                            has not been taken into IRQ_STATUS yet
0x00C   IRQ_STATUS           W1C    0       bit 0 DONE: set by the done event
0x010   IRQ_ENABLE           RW     1       bit 0 DONE_ENABLE
0x014   PICTURE_SIZE         RW     0       bits 6:0 WIDTH_CTUS_MINUS1 (stored as at most 119),
                                            bits 25:16 HEIGHT_ROWS8_MINUS1 (stored as at most 539)
0x018   CHROMA_QP_OFFSET     RW     0       bits 4:0 CB_QP_OFFSET, bits 12:8 CR_QP_OFFSET,
                                            two's complement
0x01C   TILE_BASE            RW     0       sector address of tile 0 of CTU 0
0x020   HEADER_BASE          RW     0       sector address of header sector 0 of CTU 0
======= ==================== ====== ======= =====================================================

``irq`` is ``IRQ_STATUS.DONE and IRQ_ENABLE.DONE_ENABLE``. A write to ID or
STATUS returns SLVERR and changes nothing. An access to any other unlisted
offset returns DECERR; a read of it returns 0. A write of START = 1 while
STATUS.BUSY is 1 returns SLVERR and is ignored. The core copies PICTURE_SIZE,
CHROMA_QP_OFFSET, TILE_BASE and HEADER_BASE when a start is accepted, so later
writes affect only the next picture.
