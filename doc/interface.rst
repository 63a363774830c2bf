.. ============================================================================
.. interface.rst : ports, descriptor, literal port and registers
.. ============================================================================

=====================================
moguer-huf Interface Specification
=====================================

1 Overview
==========

moguer-huf has five interfaces: a descriptor input, an AXI4 read master, a
literal output, an AXI4-Lite register port and the scan port. All of them
except the register port run on ``clk``. The register port runs on ``reg_clk``,
which is a synchronous divide-by-two of ``clk`` with rising edges aligned at
the ports. This document gives what is seen at the ports and registers, fully
enough to verify the block from it.

2 Ports
=======

The top-level ports are listed in the following table. Directions are seen
from moguer-huf.

========================  ====  =====  =========  ===========================================
Port                      Dir   Width  Clock      Function
========================  ====  =====  =========  ===========================================
``clk``                   in    1                 Core clock, 1.05 GHz
``reg_clk``               in    1                 Register clock, ``clk`` / 2
``rst_n``                 in    1      clk        Core reset, active low, synchronous
``reg_rst_n``             in    1      reg_clk    Register reset, active low, synchronous
``desc_valid``            in    1      clk        Descriptor valid
``desc_ready``            out   1      clk        Descriptor ready
``desc_data``             in    128    clk        Descriptor (section 3)
``m_axi_arvalid``         out   1      clk        Read address valid
``m_axi_arready``         in    1      clk        Read address ready
``m_axi_arid``            out   6      clk        Read ID (section 4.2)
``m_axi_araddr``          out   40     clk        Read byte address, 32-byte aligned
``m_axi_arlen``           out   8      clk        Always 0 (one beat)
``m_axi_arsize``          out   3      clk        Always 5 (32 bytes)
``m_axi_arburst``         out   2      clk        Always 1 (INCR)
``m_axi_arlock``          out   1      clk        Always 0
``m_axi_arcache``         out   4      clk        From ``AXI_ATTR``
``m_axi_arprot``          out   3      clk        From ``AXI_ATTR``
``m_axi_arqos``           out   4      clk        From ``AXI_ATTR``
``m_axi_rvalid``          in    1      clk        Read data valid
``m_axi_rready``          out   1      clk        High whenever ``rst_n`` is not in effect
``m_axi_rid``             in    6      clk        Read data ID
``m_axi_rdata``           in    256    clk        Read data, byte b at bits [8b+7:8b]
``m_axi_rresp``           in    2      clk        Read response
``m_axi_rlast``           in    1      clk        Last beat
``lit_valid``             out   1      clk        Literal beat valid
``lit_ready``             in    1      clk        Literal beat ready
``lit_data``              out   256    clk        Literals, byte b at bits [8b+7:8b]
``lit_count``             out   6      clk        Literals in the beat, 0 to 32
``lit_last``              out   1      clk        Last beat of a block
``lit_error``             out   1      clk        Block in error (last beat only)
``s_axil_awvalid``        in    1      reg_clk    Write address valid
``s_axil_awready``        out   1      reg_clk    Write address ready
``s_axil_awaddr``         in    12     reg_clk    Write byte address
``s_axil_wvalid``         in    1      reg_clk    Write data valid
``s_axil_wready``         out   1      reg_clk    Write data ready
``s_axil_wdata``          in    32     reg_clk    Write data
``s_axil_wstrb``          in    4      reg_clk    Write byte strobes
``s_axil_bvalid``         out   1      reg_clk    Write response valid
``s_axil_bready``         in    1      reg_clk    Write response ready
``s_axil_bresp``          out   2      reg_clk    Always OKAY
``s_axil_arvalid``        in    1      reg_clk    Read address valid
``s_axil_arready``        out   1      reg_clk    Read address ready
``s_axil_araddr``         in    12     reg_clk    Read byte address
``s_axil_rvalid``         out   1      reg_clk    Read data valid
``s_axil_rready``         in    1      reg_clk    Read data ready
``s_axil_rdata``          out   32     reg_clk    Read data
``s_axil_rresp``          out   2      reg_clk    Always OKAY
``scan_en``               in    1                 Scan shift enable, 0 in function
``scan_in``               in    54                Scan chain inputs
``scan_out``              out   54                Scan chain outputs
========================  ====  =====  =========  ===========================================

Every valid/ready pair follows the AXI rule: once valid is high, it stays high
with its payload unchanged until ready is high at a rising edge, and a
transfer takes place at each rising edge at which both are high.

3 Descriptor
============

3.1 Fields
----------

One descriptor describes one Zstandard literals section of type Compressed or
Treeless. Its fields are listed in the following table.

=========  ================  ==================================================
Bits       Field             Meaning
=========  ================  ==================================================
[39:0]     ``section_addr``  Byte address of the section's first header byte
[79:40]    ``header``        Header bytes h0 to h4, h0 at [47:40]
[127:80]   ``jump_table``    Jump table bytes j0 to j5, j0 at [87:80]
=========  ================  ==================================================

Header bytes beyond the header's length are ignored, and so is the jump table
of a single-stream section. The jump table's copy in memory is never read.

3.2 Header
----------

The header is decoded as the Zstandard format defines the literals section
header (RFC 8878, section 3.1.1.3.1). ``block_type`` is h0[1:0] and
``size_format`` is h0[3:2]. The sizes are decoded as in the following table,
where ``regen`` is the regenerated size and ``comp`` the compressed size.

===========  =======  ======  ==================================  ====================================
Size format  Streams  Header  ``regen``                           ``comp``
===========  =======  ======  ==================================  ====================================
0            1        3       h0[7:4] + h1[5:0] x 16              h1[7:6] + h2 x 4
1            4        3       h0[7:4] + h1[5:0] x 16              h1[7:6] + h2 x 4
2            4        4       h0[7:4] + h1 x 16 + h2[1:0] x 4096  h2[7:2] + h3 x 64
3            4        5       h0[7:4] + h1 x 16 + h2[5:0] x 4096  h2[7:6] + h3 x 4 + h4 x 1024
===========  =======  ======  ==================================  ====================================

The jump table gives the sizes of streams 0 to 2 as little-endian 16-bit
numbers: ``s1`` = j0 + 256 j1, ``s2`` = j2 + 256 j3, ``s3`` = j4 + 256 j5.

3.3 Memory layout
-----------------

A Compressed section's Huffman tree description starts at ``section_addr`` +
header length. Its size is 1 + hb bytes when its first byte hb is below 128
(FSE-compressed weights), and 1 + ceil((hb - 127) / 2) bytes otherwise (direct
weights). A Treeless section has no tree description. The streams follow the
tree description and, in a four-stream section, the 6-byte jump table. Stream 3
holds ``comp`` - tree size - 6 - ``s1`` - ``s2`` - ``s3`` bytes. A
single-stream section's only stream runs to ``section_addr`` + header length +
``comp``.

3.4 Rejection at intake
-----------------------

A descriptor is rejected when one of the following holds. The first rule that
holds is the one applied.

#. ``block_type`` is 0 (Raw) or 1 (RLE).
#. ``regen`` is 0 or above 16,384.
#. The section has four streams and ``regen`` is below 6.
#. ``comp`` is above 16,384.
#. ``comp`` is below the smallest section: 2 for a single-stream Compressed
   section, 1 for a single-stream Treeless section, 11 for a four-stream
   Compressed section and 10 for a four-stream Treeless section.
#. The section has four streams and ``s1``, ``s2`` or ``s3`` is 0, or
   ``s1`` + ``s2`` + ``s3`` + 7 is above ``comp``.
#. The section is Treeless and no Compressed descriptor has been accepted
   without rejection since ``rst_n`` was last released.

A rejected descriptor produces exactly one literal beat, in descriptor order,
with ``lit_count`` 0, ``lit_last`` 1, ``lit_error`` 1 and ``lit_data`` 0. It
takes no slot, leaves the weight set unchanged, and sets ``ERROR.rejected``.

4 Memory reads
==============

4.1 Requests
------------

Every read is one 32-byte beat at a 32-byte aligned address (``m_axi_arlen``
0, ``m_axi_arsize`` 5, ``m_axi_arburst`` INCR). The tree description of a
Compressed section is read as exactly the lines that hold its bytes, the line
with its first byte first, and when the read of that line is in error, no
other line of it is read. Each stream is read as exactly the lines that hold
its bytes, from the line with its last byte downward, unless its lane stops
early. No other address is read.

A request carries ``AXI_ATTR`` as it stood when the request entered the
fetcher's two address slots, so the two requests held there when a write
takes effect keep the earlier value.

4.2 IDs and ordering
--------------------

Lane j of partition p reads with ``m_axi_arid`` = {0, p[1:0], j[2:0]}, and the
weight decoder reads with ID 32. The interconnect must return beats of one ID
in request order and may return beats of different IDs in any order.
``m_axi_rready`` is high whenever ``rst_n`` is not in effect, so the
interconnect never has to hold a beat. A beat with ``m_axi_rresp`` other than
OKAY, or with ``m_axi_rlast`` low, is in error.

5 Literal port
==============

5.1 Beats
---------

Blocks leave in descriptor order. A block of ``regen`` literals leaves as
ceil(``regen`` / 32) beats. Every beat but the last carries 32 literals; the
last carries the rest and has ``lit_last`` set. Byte b of beat i carries
literal 32 i + b of the block, and bytes at and above ``lit_count`` are 0. The
literals of a four-stream section are those of stream 0, then 1, 2 and 3.

5.2 Errors
----------

``lit_error`` is set only on a block's last beat, and only when the block is
in error. A block in error still leaves as exactly ``regen`` literals, but its
literal values are undefined. A block is in error when any of the following
holds.

- Its tree description is in error: a read of it is in error; hb is 0; the FSE
  table's accuracy log is above 6, or its description is malformed or gives
  a count to a symbol above 11; its weight bitstream is empty or its last
  byte is 0; more than 255 weights are decoded; a weight is above 11; the
  weights sum to 0; the table log is above 11; the remainder for the last
  weight is not a power of two; there are fewer than two, or an odd number
  of, weight-1 symbols.
- Its tree description does not fit: tree size + 7 + ``s1`` + ``s2`` + ``s3``
  is above ``comp`` (four streams), or tree size + 1 is above ``comp`` (one
  stream).
- It is Treeless and the last Compressed block before it in descriptor order
  had a tree description in error (a tree that only fails to fit does not
  count here). The weight set becomes valid again with the
  next Compressed block whose tree description is correct.
- One of its streams is in error: its last byte is 0; a read of it is in error;
  or, after the stream's literal count, the bits left are not exactly zero.

5.3 Stream decoding
-------------------

A stream is read backward from its last byte. The highest set bit of the last
byte is the end mark, and the bits below it are decoded first, most
significant first. Each step takes the next 11 bits, which are zero past the
stream's first byte, and looks them up in the block's 2048-entry table. An
entry yields one or two literals. When only one literal is still due and the
entry holds two, only the first is taken and the stream advances by the first
literal's bits. Streams 0, 1 and 2 of a four-stream section of N literals
regenerate ceil(N / 4) literals each and stream 3 the rest, which is 0 for N =
6 and N = 9. A stream with no literals is correct when it holds nothing but its
end mark.

6 Registers
===========

6.1 Map
-------

The register file is reached over AXI4-Lite on ``reg_clk`` with 12-bit byte
addresses and 32-bit data. Its registers are listed in the following table.

======  ===============  ======  ==========================================================
Offset  Name             Access  Fields (reset value)
======  ===============  ======  ==========================================================
0x000   ``ID``           RO      [31:16] 0x4846, [15:8] version 0x01, [7:0] lanes per partition
0x004   ``CONTROL``      RW      [0] ``halt`` (0): holds ``desc_ready`` low
0x008   ``STATUS``       RO      [0] ``busy``, [1] ``halted``, [6:4] descriptors queued, [15:8] slots in use, bit j for slot j (a block assigned and not yet read out of its literal buffer)
0x00C   ``ERROR``        RW1C    [0] ``rejected``, [1] ``tree``, [2] ``stream``, [3] ``axi`` (0)
0x010   ``ERROR_BLOCK``  RO      [15:0] sequence number of the first block in error (0)
0x014   ``BLOCKS``       RO      Blocks delivered since ``rst_n``, rejected descriptors included (0)
0x018   ``LITERALS``     RO      Literals delivered since ``rst_n``, modulo 2^32 (0)
0x01C   ``AXI_ATTR``     RW      [3:0] ``arcache`` (0x3), [6:4] ``arprot`` (0), [11:8] ``arqos`` (0)
======  ===============  ======  ==========================================================

Bits not listed read 0 and ignore writes. Other offsets read 0 and ignore
writes. Address bits [1:0] are ignored. Every response is OKAY. ``s_axil_wstrb`` selects the bytes written.

6.2 Fields
----------

``STATUS.busy`` is 1 while a descriptor is queued or a block is in flight.
``STATUS.halted`` is ``CONTROL.halt`` as the core sees it. A block's sequence
number counts accepted descriptors, rejected ones included, from 0 after
``rst_n``.

``ERROR`` bits are sticky. ``rejected`` is set by a rejected descriptor,
``tree`` by a tree description in error or a Treeless block on an invalid
weight set, ``stream`` by a stream in error and ``axi`` by any read beat in
error. A read in error sets ``axi`` and also ``tree`` or ``stream`` for the
block that it served. ``ERROR_BLOCK`` takes the sequence number of the block
of the first event that arrives while ``ERROR`` is 0, and holds it until an
event arrives while ``ERROR`` is 0 again. Errors are recorded in the order in
which they are found, which can differ from descriptor order: a tree error is
found when the block's table is built, a stream error when its last line is
written. A block sent to its lanes already marked bad sets ``tree`` only.

6.3 Collisions
--------------

Requests that meet on one register or resource have the outcomes in the
following table.

=========================================================  ===================================================
Case                                                       Outcome
=========================================================  ===================================================
Write of 1 to an ``ERROR`` bit in the cycle that sets it   The bit stays set, and ``ERROR_BLOCK`` takes the
                                                           event's block when the write clears every bit that
                                                           was set
Read of a register in the cycle that it is written         The read returns the value before the write
Read and write requests in the same cycle                  Both are served; their order is free
Write address and data offered in different cycles         The write waits until both are present
``CONTROL.halt`` written while a descriptor is offered     ``desc_ready`` falls within four ``clk`` cycles
                                                           of the ``reg_clk`` edge at which
                                                           ``s_axil_bvalid`` rises; a descriptor accepted
                                                           before that is decoded
Events of several blocks in one two-cycle window           All bits set; ``ERROR_BLOCK`` takes the block of
                                                           the first in the order rejected, tree, stream, axi
=========================================================  ===================================================

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is sampled at each rising edge of ``clk``. Let R be the first edge at
which it is sampled low. A descriptor transferred at R is lost together with
all queued and in-flight work. From the edge after R until ``rst_n`` is
released, ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``lit_valid`` are low, so no transfer takes place on these ports.
``m_axi_rready`` rises within three edges after the first edge at which
``rst_n`` is sampled high again. ``rst_n``
must stay low for at least 16 ``clk`` cycles. Read beats still outstanding at R
must not be returned after the reset, which holds because ``rst_n`` is also
the interconnect's ARESETn for the read port. A reset of ``clk`` logic alone
leaves ``CONTROL``, ``ERROR``, ``ERROR_BLOCK`` and ``AXI_ATTR`` unchanged and
clears ``BLOCKS``, ``LITERALS`` and the sequence number.

7.2 Register reset
------------------

``reg_rst_n`` is sampled at each rising edge of ``reg_clk``. From the edge
after the first at which it is sampled low until it is released, the AXI4-Lite
readies and valids are low. ``reg_rst_n`` must stay low for at least 4
``reg_clk`` cycles. It is the ARESETn of the AXI4-Lite port. A reset of the
register file alone returns ``CONTROL``, ``ERROR``, ``ERROR_BLOCK`` and
``AXI_ATTR`` to their reset values and leaves decoding running; events that
arrive during it are not recorded.
