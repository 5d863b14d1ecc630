Jasper-JTP interface
====================

Jasper-JTP takes the channel of every tone group from the CSI buffer and returns the zero-forcing
transmit weights to the PHY's spatial mapper. This document gives what you see at the ports and in
the registers, which is enough to build a testbench or a driver from. The arithmetic behind the
weights is in the *Jasper-JTP specification* (sections *Ingest scaling*, *QR array and solve* and
*Power scaler*).

Ports
-----

Every input is sampled and every output is launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.44 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``aclk``
     - in
     - 1
     -
     - Register clock, ``clk`` divided by two
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - Register reset, active low, synchronous
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - Interrupt, active high, level
   * - ``csi_tvalid``
     - in
     - 1
     - ``clk``
     - CSI beat valid
   * - ``csi_tready``
     - out
     - 1
     - ``clk``
     - CSI beat accepted
   * - ``csi_tdata``
     - in
     - 64
     - ``clk``
     - Two channel elements
   * - ``csi_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a tone group
   * - ``csi_tuser``
     - in
     - 2
     - ``clk``
     - Bit 0 first beat of a frame, bit 1 last tone group of a frame
   * - ``phy_valid``
     - out
     - 1
     - ``clk``
     - Weight beat valid
   * - ``phy_ready``
     - in
     - 1
     - ``clk``
     - Weight beat accepted
   * - ``phy_data``
     - out
     - 64
     - ``clk``
     - Two weights
   * - ``phy_first``
     - out
     - 1
     - ``clk``
     - First beat of a frame
   * - ``phy_last``
     - out
     - 1
     - ``clk``
     - Last beat of a tone group
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ``aclk``
     - Write address handshake
   * - ``axil_awaddr``
     - in
     - 8
     - ``aclk``
     - Write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ``aclk``
     - Write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``aclk``
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``aclk``
     - Write byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ``aclk``
     - Write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``aclk``
     - Always OKAY (0)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ``aclk``
     - Read address handshake
   * - ``axil_araddr``
     - in
     - 8
     - ``aclk``
     - Read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ``aclk``
     - Read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``aclk``
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - ``aclk``
     - Always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

The two address buses carry byte addresses. Bits 1 and 0 are ignored, so every access is to a whole
32-bit register.

Clocks
------

``aclk`` is made outside the block by dividing ``clk`` by two, and each rising edge of ``aclk``
coincides with a rising edge of ``clk``. Both clocks are timed as one synchronous system, so no
signal between them needs a synchronizer. A signal from ``clk`` to ``aclk`` must be held for two
``clk`` cycles to be seen, and the block does that wherever it matters.

Number formats
--------------

A channel element or a weight is a complex number with a 16-bit two's-complement real part in bits
15 to 0 and a 16-bit imaginary part in bits 31 to 16. Each part is read as a fraction in Q1.15,
so full scale is just below 1.0. A 64-bit beat carries two such elements, the lower-numbered
antenna in bits 31 to 0.

CSI stream
----------

A tone group is 64 beats. Beat ``b`` carries the channel of CSI user ``u = b / 8`` to transmit
antennas ``2p`` and ``2p + 1``, where ``p = b mod 8``. Antenna ``4a + i`` is antenna ``i`` of
access point ``a``, and access point 0 is the lead. A beat is taken on a rising edge of ``clk``
with ``csi_tvalid`` and ``csi_tready`` both high.

``csi_tlast`` must be high on beat 63 of every tone group and low on every other beat.
``csi_tuser[0]`` is high on beat 0 of the first tone group of a frame. ``csi_tuser[1]`` is high on
beat 63 of the last tone group of a frame. A frame holds 1 to 1,024 tone groups, and a frame of one
tone group has both bits set on its own beats 0 and 63. ``csi_tuser`` is ignored on other beats.

The ingest checks the framing and keeps going on errors, as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``csi_tlast`` on a beat other than 63
     - The tone group is dropped. The next beat is taken as beat 0 of a tone group. ``MALFORMED`` is set.
   * - ``csi_tlast`` low on beat 63
     - The tone group is dropped, beats are dropped up to and including the next one with
       ``csi_tlast`` high, and ``MALFORMED`` is set.
   * - ``csi_tuser[0]`` on a beat other than 0
     - The tone group in progress is dropped, the beat is taken as beat 0 of a new frame, and
       ``MALFORMED`` is set.
   * - Beat 0 of a tone group without ``csi_tuser[0]`` while no frame is open
     - Beats are dropped up to and including the next beat with ``csi_tlast`` high. ``MALFORMED``
       is not set.
   * - ``csi_tuser[0]`` while a frame is open
     - The open frame ends after its last complete tone group, and a new frame starts.
   * - 1,024 tone groups without ``csi_tuser[1]``
     - The frame ends after its 1,024th tone group, and ``MALFORMED`` is set. Later tone groups are
       dropped until the next frame start.

``csi_tuser[0]`` on beat 63 starts a new frame at that beat, whatever ``csi_tlast``. While beats
are dropped, ``csi_tlast`` only ends the drop and sets no ``MALFORMED``, and ``csi_tuser[1]`` is
ignored. A ``csi_tuser[0]`` during a drop starts a frame, and sets ``MALFORMED`` unless it comes on
the beat after one with ``csi_tlast``. Dropped tone groups do not count toward the 1,024. After a
core reset the ingest starts with no frame open, at beat 0.

``MALFORMED`` is set within 16 ``clk`` cycles of the edge that takes the offending beat. While the
ingest waits for a free buffer, that beat can wait in the ingest's input queue of two beats, and
the bit is then set no later than 16 cycles after the edge that takes the second beat after it.

A dropped tone group never reaches the PHY port. Every complete tone group of a frame does, in
order, unless a core reset intervenes. A frame that ends with ``csi_tuser[1]`` or at its 1,024th
tone group counts in ``FRAME_COUNT`` and sets ``FRAME_DONE`` when its last tone group has left. A
frame that a new frame start ends sends its complete tone groups but counts in neither, because
its last tone group may already have left when the new start arrives.

The ingest takes the access-point mask and user map of the committed configuration at the frame's
first beat, and keeps them for the whole frame. The rows of an absent access point are written as
zero. Column ``j`` of the channel is filled from CSI user ``USER_MAP.USER[j]`` when
``USER_MAP.ACTIVE[j]`` is set. When two active columns name the same CSI user, only the
lower-numbered one is filled, and the other is treated as inactive. Beats of CSI users that no
active column names are taken and discarded.

PHY stream
----------

A tone group is 64 beats. Beat ``b`` carries the weights of column (user stream) ``j = b / 8`` for
transmit antennas ``2p`` and ``2p + 1``, where ``p = b mod 8``. A beat is taken on a rising edge
of ``clk`` with ``phy_valid`` and ``phy_ready`` both high. The block keeps ``phy_data``,
``phy_first`` and ``phy_last`` stable while ``phy_valid`` is high and the beat has not been taken,
and it may lower ``phy_valid`` only after a beat is taken.

``phy_last`` is high on beat 63 of every tone group. ``phy_first`` is high on beat 0 of the first
tone group of a frame that reaches the PHY. Tone groups leave in the order in which they arrived.

The weights of an inactive column, and of a singular column, are zero. Every other column holds
the zero-forcing weights after power scaling: for every access point ``a``, the sum over its four
antennas and all eight columns of the squared magnitudes of the weights, in units of the least
significant bit squared, is at most ``16 * LIMIT[a]``.

Registers
---------

The registers are in the ``aclk`` domain. A write with ``axil_wstrb`` clear in some byte leaves that
byte unchanged. Reads of addresses that are not listed return zero, and writes to them are
ignored. Bits that the table does not name read as 0, and writes to them are ignored. Every
response is OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4A545001
     - Block identifier and revision
   * - 0x08
     - ``COMMIT``
     - RW
     - 0
     - Bit 0: write 1 (with ``axil_wstrb[0]``) to commit the configuration. Reads 1 while a
       commit is pending
   * - 0x10, 0x14, 0x18, 0x1C
     - ``LIMIT0`` to ``LIMIT3``
     - RW
     - 0x04000000
     - Power limit of access points 0 to 3, in units of 16 LSB squared
   * - 0x20
     - ``AP_MASK``
     - RW
     - 0xF
     - Bits 3 to 0: access point present
   * - 0x24
     - ``USER_MAP``
     - RW
     - 0xFFFAC688
     - Bits ``3j+2`` to ``3j``: CSI user of column ``j``. Bits ``24+j``: column ``j`` active
   * - 0x28
     - ``PASSES``
     - RW
     - 4
     - Bits 2 to 0: scaler pass count. A write of 0 to these bits stores 1, and a write above 4
       stores 4. Bits 31 to 3 are ignored
   * - 0x30
     - ``STATUS``
     - R/W1C
     - 0
     - Bits 7 to 0: ``SINGULAR``, a column was singular. Bit 8: ``FRAME_DONE``, the last tone
       group of a frame has left. Bit 9: ``MALFORMED``, a CSI framing error
   * - 0x34
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable for each ``STATUS`` bit
   * - 0x38
     - ``TG_COUNT``
     - RO
     - 0
     - Tone groups sent to the PHY since the core reset, modulo 2^32
   * - 0x3C
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames whose last tone group was sent since the core reset, modulo 2^32

The reset value of ``LIMIT`` is 1.0 squared full scale, 2^30 LSB squared. The reset value of
``USER_MAP`` maps column ``j`` to CSI user ``j``, with every column active. ``PASSES`` stores the
clamped value, so a read returns what the scaler will use. ``irq`` is high while any bit is set in
both ``STATUS`` and ``IRQ_ENABLE``.

Configuration and commit
------------------------

``LIMIT0`` to ``LIMIT3``, ``AP_MASK``, ``USER_MAP`` and ``PASSES`` are a staging set. Writing 1 to
``COMMIT`` copies the whole staging set into the committed set in the ``clk`` domain in one step,
so a frame never sees part of an update. A frame takes a copy of the committed set when its first
beat is taken, and every unit uses that copy for all the frame's tone groups. The copy travels with
the buffer, so a commit never changes a frame that has already started.

``COMMIT`` reads 1 from the write until the committed set has been updated, at most eight ``aclk``
cycles later. A write of 1 while a commit is pending is ignored. A commit that completes in the same
``clk`` cycle as a frame's first beat is taken reaches that frame. A commit that completes later
reaches the next frame.

Status and interrupt
--------------------

``STATUS`` bits are set by events in the ``clk`` domain and cleared by writing 1 from the bus. A
set and a clear of one bit in the same ``aclk`` cycle leave it set. ``SINGULAR[j]`` is set when
column ``j`` of some tone group was active and its residual norm fell below the singular
threshold. ``TG_COUNT`` and ``FRAME_COUNT`` count in the ``clk`` domain and are read as they stood
at the ``aclk`` edge that takes the read. A tone group or frame shows in them, in ``FRAME_DONE``,
and in ``SINGULAR`` for its singular columns, no later than 16 ``clk`` cycles after the edge that
takes its last PHY beat.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read and a write of one register taken on the same ``aclk`` edge
     - The read returns the value from before the write
   * - A write with ``axil_awvalid`` and ``axil_wvalid`` in different cycles
     - The block waits for both, then takes them on one edge. It takes every write on the edge after
       it first sees both valids high, so a write first offered at edge ``R + 5`` of a register
       reset is taken at ``R + 6``. One write is outstanding at a time
   * - Several reads
     - One is outstanding at a time, and ``axil_arready`` stays low until its data is taken
   * - A status event and a write-1-to-clear of the same bit
     - The bit stays set
   * - A commit and a frame's first beat in the same ``clk`` cycle
     - The frame takes the new committed set
   * - A CSI beat or a PHY beat during a reset
     - See Resets

Resets
------

Both resets are synchronous and active low. Edge ``E`` is the first rising edge of the reset's
clock at which the reset pin is sampled low, and edge ``R`` is the first later edge at which it is
sampled high. A reset must be low at no fewer than four consecutive edges of its clock
(``R - E >= 4``), which covers the reset pipeline, the opening of every clock gate, and every
handshake that it clears. The two resets may overlap in any way. At power-up, ``STATUS`` can hold
events from before the first core reset, so clear it once both resets have ended.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Last transfer taken
     - Port refuses from
     - First transfer taken again
   * - ``rst_n``
     - CSI (``csi_tready``)
     - edge ``E + 1``
     - edge ``E + 2``
     - edge ``R + 5``
   * - ``rst_n``
     - PHY (``phy_valid``)
     - edge ``E + 1``
     - edge ``E + 2``
     - a new frame's first beat, no earlier than edge ``R + 5``
   * - ``aresetn``
     - AXI4-Lite (every ready and valid)
     - ``aclk`` edge ``E + 1``
     - ``aclk`` edge ``E + 2``
     - ``aclk`` edge ``R + 5``

In these rows, a port refuses by holding its ready low, or by holding its valid low. A request
that an AXI4-Lite master still offers after the edge that took it, across a register reset, is
taken again from edge ``R + 5``, so a master must drop its valids during the reset.

``rst_n`` alone clears the ingest, the buffers' roles, the QR array, the scaler, the output and the
committed set, which returns to its reset values. Beats taken during the reset are discarded, and
after it the ingest drops beats until the next frame start. A tone group that was partly sent to
the PHY is cut: ``phy_valid`` falls without ``phy_last``, and the next beat is beat 0 of a frame,
with ``phy_first`` high. A PHY port must therefore discard a partial tone group when it sees
``phy_first``. A beat that the PHY takes at edge ``E + 1`` has left the block, and when it ends a
frame, ``FRAME_DONE`` is set as for any other frame. ``TG_COUNT`` and ``FRAME_COUNT`` restart at
zero. The registers keep their values. A commit that was pending when the reset began is carried
out after it ends.

The register file is not in reset while ``rst_n`` alone is low, so it takes and answers a write of
``COMMIT`` as usual. The commit is then pending and is carried out after the reset in the same way.
The committed set first returns to its reset values and then takes the staging set, no later
than ``clk`` edge ``R + 5``, the first edge at which the ingest can take a beat again. The first
frame after the reset therefore uses the staging set that was committed, even when its first beat
is taken at ``R + 5``. ``COMMIT`` reads 1 until the copy is made and 0 no later than eight
``aclk`` cycles after ``clk`` edge ``R + 5``.

``aresetn`` alone clears the registers, the status, ``irq`` and the AXI4-Lite handshakes. A read or
write in progress is lost, with no response. The ``clk`` domain keeps running with the committed
set it holds, and a commit that had not completed is lost. The exception is a committed set whose
``COMMIT`` write was taken no later than ``clk`` edge ``R + 2`` of the last core reset, that is, a
commit pending across that reset or written during it. ``aresetn`` returns such a set to its reset
values, because the block cannot tell its request from the state that the register file holds
before its first reset. At power-up, when ``rst_n`` is released before ``aresetn`` is applied, that
state can be copied, and the register reset then removes it. A commit written after the core
reset keeps its set across ``aresetn``.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``aclk`` flip-flops. In shift mode ``scan_en`` is 1 and both clocks
run at 100 MHz. ``scan_en`` also enables every clock gate. In functional mode ``scan_en`` must be 0,
and the ``scan_out`` ports are then undefined.
