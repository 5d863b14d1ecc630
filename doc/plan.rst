Jasper-JTP specification
========================

Jasper-JTP computes the zero-forcing transmit weights that a lead access point and up to three
peers apply together. For every tone group it takes the stacked channel of four access points with
four antennas each and up to eight user streams, and returns a 16 x 8 complex weight matrix in
which no access point exceeds its power limit. The block is one hardened level, ``jtp``, with the
top module ``jtp_top``. It is built in ASAP7 on a stack cut to M7 and runs at 1.44 GHz.

The ports, registers, framing and resets are in the *Jasper-JTP interface*. The arithmetic of the
QR array and the solve is in *Jasper-JTP datapath*, and that of the scaler in *Jasper-JTP power
scaler*. The reference model in ``model/`` is bit-exact to all three.

Function
--------

The channel of a tone group is held as ``A = H^H``, 16 rows by 8 columns. Row ``r`` is transmit
antenna ``r``, so access point ``a`` owns rows ``4a`` to ``4a + 3``. Column ``j`` is user stream
``j``. The zero-forcing precoder is ``W = A (A^H A)^-1``, so that ``H W`` is diagonal. Each tone
group passes through five steps:

1. The ingest conjugates each CSI user's channel row into a column of ``A``, zeroes the rows of
   absent access points, and scales the column by a power of two so that its 2-norm lies below
   1.0 (section *Ingest scaling*).
2. The QR array orthogonalizes the columns by modified Gram-Schmidt, in place in the buffer.
3. The triangular solve forms ``W`` from the orthogonal columns and the coefficients of the
   factorization, in place, one column at a time from column 7 down to column 0. Each column of
   ``W`` is shifted to fit 16 bits.
4. The power scaler sets every column to the same power, then finds a gain for each user so that
   the power of each access point's rows stays within its limit, and writes the scaled weights
   back in place. Scaling columns keeps ``H W`` diagonal.
5. The output unit reads the weights and sends them to the PHY.

Per-column scaling by a positive number changes no direction of ``W``. Steps 1 and 3 therefore
need no record of their shifts beyond the tone group, because the scaler sets every column's
power itself.

Ingest scaling
~~~~~~~~~~~~~~

For each CSI user the ingest holds the user's eight beats, after conjugation and after zeroing
the rows of absent access points. It forms the exact energy ``E``, the sum of the squares of all
32 parts, as a 36-bit unsigned number. The shift ``s`` is the largest integer from -3 to 14 for
which ``E * 4^s < 2^30``, or 0 when ``E`` is 0. Each part ``x`` is then stored as ``x << s`` for
``s >= 0`` and as ``x >>> -s`` (arithmetic, toward minus infinity) for ``s < 0``. Conjugation
negates the imaginary part and saturates -32768 to 32767. No stored part can overflow, because a
left shift keeps every part below ``sqrt(E * 4^s) < 2^15``, and a right shift halves the range.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock gate
   * - Ingest
     - ``jtp_ingest``
     - own root gate
   * - Buffers and their ports
     - ``jtp_buffer`` (3), ``jtp_sram`` (24), ``jtp_compute_port``
     - free-running
   * - QR array and solve
     - ``jtp_qr``, ``jtp_cmac_lane`` (LANES), ``jtp_dot_tree``
     - own root gate
   * - Reciprocal square root
     - ``jtp_rsqrt``
     - with the QR array
   * - Power scaler
     - ``jtp_scaler``, ``jtp_scale_lane`` (LANES/2)
     - own root gate
   * - Output
     - ``jtp_output``
     - own root gate, port flip-flops free-running
   * - Sequencer
     - ``jtp_sequencer``
     - free-running
   * - Registers
     - ``jtp_regs``
     - free-running, on ``aclk``
   * - Clock gates and reset pipes
     - ``jtp_clock_gate``, ``jtp_reset_pipe``
     -

``LANES`` is a parameter of ``jtp_top``. Only 8 and 4 elaborate, because the buffer word carries
eight elements in four 64-bit slices, and only those two values keep every lane on its own slice
and meet 2,048/``LANES`` cycles a tone group. Any other value stops elaboration. The block is built
with 8.

Buffers
-------

There are three buffers, B0 to B2. Each has eight ``fakeram_256x64`` single-port macros and holds
32 tone groups. The macros of a buffer form two halves of four. Half ``h`` holds rows ``8h`` to
``8h + 7`` of every column. Macro ``m`` of a half holds rows ``8h + 2m`` (bits 31 to 0) and
``8h + 2m + 1`` (bits 63 to 32). The four macros of a half together form a 256-bit word, with row
``8h + i`` in bits ``32i + 31`` to ``32i``. Tone group ``t``, column ``c`` is at address
``8t + c`` in both halves.

A buffer passes through four states, and the sequencer keeps them.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Next state
   * - FREE
     - holds nothing
     - OPEN, when a frame or the continuation of a frame takes it
   * - OPEN
     - the ingest writes tone groups, and the QR array may start each one as soon as it is written
     - CLOSED, after 32 tone groups or at the end of the frame
   * - CLOSED
     - the QR array, the solve and the scaler finish its tone groups
     - DRAIN, when its last tone group is scaled
   * - DRAIN
     - the output sends its tone groups
     - FREE, when the last beat is taken

Buffers are used in the order in which they were opened, and each tone group passes every unit in
that order. The QR array may therefore work on the last tone group of one buffer and the first of
the next. A frame always opens a new buffer, so its last buffer may be partial.

Each buffer keeps the configuration record of its frame (limits, access-point mask, user map and
pass count), copied from the committed set when the frame starts, or from the previous buffer
when a frame continues into a new buffer.

Buffer ports
~~~~~~~~~~~~

Each buffer has three users: the ingest writes 64 bits into one macro at a time, the compute port
reads and writes 256-bit words of one half, and the output reads 256-bit words. A macro does one
read or one write in a cycle.

The compute port serves the QR array and the scaler in two-cycle slots. A slot starts on every
other ``clk`` cycle. In the cycle ``t`` that starts a slot, a unit requests a buffer, an address
and whether the slot writes back. The QR array has priority, and the grant is given in the same
cycle. The port reads half 0 and then half 1 of that address, and returns the words in cycles
``t + 3`` and ``t + 4`` (``READ_LATENCY`` is 3). A slot that writes back takes the new half-0 word
in cycle ``t + 11`` and the half-1 word in cycle ``t + 12`` (``WRITE_LATENCY`` is 11). Because the
write latency is odd, a write always falls on a cycle in which the other half is being read, and
two slots never write in the same cycle. Both numbers are parameters in ``jtp_pkg``.

The ingest writes a macro in any cycle in which the compute port leaves that macro's half free,
and waits otherwise. The output reads a DRAIN buffer, which nothing else touches.

Every access passes one register beside the macro (in ``jtp_sram``) and the read word one
register after it (in ``jtp_buffer``), so a macro path holds only the macro's own 218 ps
clock-to-output or its 50 ps setup. A request made in cycle ``t`` is in the macro's input
registers in cycle ``t + 1``, the macro reads at the edge that ends that cycle, and the buffer's
read register holds the word in cycle ``t + 3``. Half 0 of a slot is accessed in the even cycles
after a slot start and half 1 in the odd ones for reads, and the other way round for write-backs,
so the compute port uses each half at most once in a cycle.

The QR array and the scaler see the compute port through the signals below. ``<unit>`` is
``qr`` or ``scaler``. A unit may request only in a cycle with ``slot_start`` high, and holds
nothing after the grant, because the port carries the slot's buffer and address itself.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Description
   * - ``slot_start``
     - port
     - 1
     - High in the first cycle of every slot, every other cycle after reset
   * - ``<unit>_request``
     - unit
     - 1
     - Request for the slot that starts in this cycle
   * - ``<unit>_buffer``
     - unit
     - 2
     - Buffer (0 to 2)
   * - ``<unit>_address``
     - unit
     - 8
     - Word address, ``8 * tone group + column``
   * - ``<unit>_write``
     - unit
     - 1
     - The slot writes back
   * - ``<unit>_grant``
     - port
     - 1
     - Same cycle. ``qr_grant`` is ``slot_start`` and ``qr_request``; the scaler is granted when
       the QR array does not request
   * - ``read_data``
     - port
     - 256
     - Half 0 of the granted word in cycle ``t + 3``, half 1 in cycle ``t + 4``. Shared by both
       units
   * - ``<unit>_write_data``
     - unit
     - 256
     - Half 0 of the new word in cycle ``t + 11``, half 1 in cycle ``t + 12``, for a slot that
       writes back

The ingest sends its writes to the compute port through a queue of four entries, with one credit
returned for each entry issued. An entry that closes a buffer, or that ends a tone group, is
reported to the sequencer in the cycle after it is written into the macro's input registers, so
the QR array can never read a tone group before its last word is written.

Output port
~~~~~~~~~~~

The output reads each word of a DRAIN buffer into a queue of three words and sends it to the PHY as
four beats. The beats pass a pair of holding registers on their way to the port flip-flops
``phy_valid``, ``phy_data``, ``phy_first`` and ``phy_last``, which run on the free clock.
``phy_ready`` loads only the selects of these 67 flip-flops and one more flip-flop, ``taken``,
which records that the offered beat moved into them. The port flip-flops take the offered beat
whenever ``phy_ready`` is high or ``phy_valid`` is low.

The offered beat is the second holding register in the cycle after a beat was taken and the first
otherwise. The holding registers, the queue and its counts therefore move one cycle after the take
and never see ``phy_ready`` itself, and the port sends the 64 beats of a tone group in
consecutive cycles while ``phy_ready`` stays high. A tone group sent, a frame sent and a buffer
drained are reported in the cycle after the PHY takes the last beat.

Sequencer
---------

The sequencer hands each unit its next tone group as a valid and accept pair, and counts for
each buffer the tone groups written, solved and scaled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gets
     - May start when
     - Reports
   * - Ingest
     - a FREE buffer
     - a buffer is FREE
     - buffer opened, tone group written, buffer closed, frame end
   * - QR array
     - buffer, tone group, active columns
     - the tone group is written
     - tone group solved, with its singular columns
   * - Scaler
     - buffer, tone group, limits, pass count
     - the tone group is solved
     - tone group scaled
   * - Output
     - buffer, number of tone groups, frame start and end flags
     - the buffer is CLOSED and every tone group in it is scaled
     - tone group sent, frame sent, buffer drained

A unit takes a job in the cycle in which both its ``job_valid`` and ``job_accept`` are high,
and reports each finished tone group with a one-cycle pulse. Reports come in the order in which
the jobs were taken. The QR array reports a tone group as solved, and the scaler as scaled, only
after the last write-back of that tone group has been granted.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Description
   * - ``qr_job_valid``, ``qr_job_accept``
     - sequencer, QR array
     - 1
     - Handshake of the next tone group to solve
   * - ``qr_job_buffer``, ``qr_job_tg``
     - sequencer
     - 2, 5
     - Buffer and tone group, so its column ``c`` is at word address ``8 * qr_job_tg + c``
   * - ``qr_job_active``
     - sequencer
     - 8
     - Active columns of the frame. Inactive columns hold zeros
   * - ``qr_solved``, ``qr_singular``
     - QR array
     - 1, 8
     - Tone group solved, and its singular columns
   * - ``scaler_job_valid``, ``scaler_job_accept``
     - sequencer, scaler
     - 1
     - Handshake of the next tone group to scale
   * - ``scaler_job_buffer``, ``scaler_job_tg``
     - sequencer
     - 2, 5
     - Buffer and tone group
   * - ``scaler_job_limit``
     - sequencer
     - 4 x 32
     - ``LIMIT0`` to ``LIMIT3`` of the frame, access point ``a`` in bits ``32a + 31`` to ``32a``
   * - ``scaler_job_passes``
     - sequencer
     - 3
     - Pass count of the frame, 1 to 4
   * - ``scaler_job_active``
     - sequencer
     - 8
     - Active columns that are not singular
   * - ``scaler_scaled``
     - scaler
     - 1
     - Tone group scaled

The QR array, the reciprocal square root and the scaler take ``rst_n`` (stage 3 of the core reset,
inverted) and report ``busy`` for their root clock gates. The QR array's gate, which also clocks
the reciprocal square root, is open while either unit is busy or has a job waiting, and the
scaler's while the scaler is busy or has a job waiting. The ingest's gate is open while
``csi_tvalid`` is high or anything is in flight in it, and the output's while a buffer is in
DRAIN or a word is in flight. Every gate is also open while stage 3 holds the core in reset.

Each pointer of the sequencer (the next job of the QR array and of the scaler, the next buffer
to send and to free) moves round the buffers in the order in which they are opened, and every
buffer counts the jobs that each unit has taken from it, so a pointer that comes back to a buffer
that is still being sent finds nothing left to take.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - ``clk``
     - ``clk``
     - 694.444 ps
     - everything except the AXI4-Lite slave
   * - ``aclk``
     - ``aclk``
     - 1388.889 ps
     - AXI4-Lite slave and register file

Each reset is registered at its port (stage 1) and passes two more stages (stages 2 and 3) to the
logic, which it resets at every edge while stage 3 is high. The port handshake flip-flops reset
from stage 4 (``jtp_reset_pipe``), a flip-flop that rises with stage 1 and falls one edge after
stage 3, so a port stops one edge after the pin falls and restarts one edge after the logic is
released. Every root clock gate is open
while stage 3 holds its domain in reset, so that the synchronous reset reaches gated flip-flops.
The interface document gives the resulting edges.

Configuration crosses into ``clk`` by a request and acknowledge pair: the register file raises a
request on a ``COMMIT`` write, the ``clk`` domain copies the staging set and raises the
acknowledge, and each side lowers its signal after seeing the other's. The copy waits while any
stage of either reset is high. A request that is pending when ``rst_n`` falls is therefore carried
out after the core reset, and one written on the first edges of ``aresetn`` is cleared with the
register file before it is copied. Status events from ``clk``
are held for two ``clk`` cycles, so that exactly one ``aclk`` edge sees each one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` 694.444 ps, ``aclk`` 1388.889 ps
   * - ``shift``
     - 1
     - ``clk`` and ``aclk`` 10 ns

Every flip-flop is a scan flip-flop on one of 16 chains. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 the ``aclk`` ones. Clock gates are ICG cells behind ``jtp_clock_gate``,
and the test enable of every one is ``scan_en``.

Rates
-----

The QR array sets the rate. Its window program takes 240 cycles a tone group, and the solve of
one tone group runs in the slots that the windows of the next one leave free (*Jasper-JTP
datapath*, section *Schedule*). The scaler works one tone group behind, in the same buffer, and
takes the compute port slots that the QR array leaves. A scaler request that a slot refused makes
the solve leave the next slot to the scaler, so the scaler keeps up with the QR array while the
windows keep their program. The ingest and the output move 64 beats a tone group, so in steady
state the whole block delivers one precoder every 2,048/``LANES`` cycles or better.

The bench measures the rate in two runs. The workload run sends five full buffers (160 tone
groups) and measures 240 cycles a tone group between the first PHY tone groups of its second and
fourth buffer. The ``long_frame`` run, here on the RTL of commit fde44b4, sends 1,000 tone
groups at full CSI and PHY rate, which takes 241,225 cycles (167.5 us at 1.44 GHz) from the first
CSI beat to the last PHY beat, 240 cycles a tone group, within the 180 us of the requirements.
``make check-frame-time`` holds that run under 180 us. Without the slots left to the scaler the
same frame took 259,447 cycles (180.2 us), because the buffers drained at 263 to 266 cycles a tone
group, and the workload measures 266.

A frame shorter than a buffer still takes a whole buffer, which returns to FREE only when its
last beat has left. The last PHY beat of a frame of ``n`` tone groups with ``p`` scaler passes
leaves no more than ``2 x 256 + (64 + 32 p) + 64 n + 128`` cycles after its last CSI beat, or
after the edge that takes its first CSI beat plus ``(n - 1) x 2,048/LANES`` cycles, whichever is
later. Its terms are one pair of QR windows and solve, one scaler job, the beats of the frame at
the output, and 128 cycles of pipeline and hand-off. With ``LANES = 4``, ``2,048/LANES`` takes the
place of 256 and the scaler job takes ``2 (64 + 32 p)``. The same bound holds for the last,
partial buffer of a longer frame once the buffers before it have drained. The bench's
``csi_stall`` run holds a slow frame to this bound, and measured 1,154 cycles, and the
``long_frames`` run holds the last buffer of a 40-tone-group frame to it. With three buffers, at
most three frames shorter than a buffer are in flight at once, so such frames run at no fewer
than three per bound.

Size
----

Before the RTL, the block was estimated at about 70,000 synthesized cells. The clock tree and the
repair and hold buffers were expected to add about 30%, which gave 84,000 to 90,000 placed cells,
in line with the requirements. The figures below are measured on the netlist that synthesis makes
from the RTL of commit fde44b4, and on the final database of commit bda0add after the ECO, which
was built from that netlist. Cell counts leave out fill, tap and decap cells and the 24 SRAM
macros. The flow of commit bd25f48 (release 1.0.1) reads the same RTL with indexes cut to the
arrays' bounds: its synthesis gives 180,196 cells (1,464 more) and its final database 203,320
placed cells (closing run of that commit). After release 1.0.1 the scaler's indexes take the step
modulo the column-group count, and synthesis reads that RTL by the standard to the same netlist
of 180,196 cells. The unit table below was not made again for that netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirements
     - Estimate
     - Measured
   * - Synthesized cells
     -
     - about 70,000
     - 178,732
   * - Placed cells
     - about 84,000
     - 84,000 to 90,000
     - 202,043
   * - SRAM macros
     - 24
     - 24
     - 24

Synthesized cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens the design, so only the registers keep their hierarchical names. Each
unnamed cell is shared out among the registers, SRAM inputs and ports that it drives, in
proportion to its loads. Each of the 2,561 register clock gates that synthesis inserts is counted
with the registers that it clocks. ``scripts/cells_by_unit.py`` makes the count from the
synthesized netlist, and ``scripts/hold_sinks.py`` sorts the hold buffers of the final netlist by
what they feed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Registers
   * - QR lanes, update product (stages 0 to 3), 8 lanes
     -
     - 51,670
     - 7,440
   * - QR lanes, dot and norm product (stages 4 to 6), 8 lanes
     -
     - 33,837
     - 4,560
   * - QR lanes, element state, running sums, normalization and write word, 8 lanes
     -
     - 17,864
     - 4,320
   * - QR dot-product tree
     -
     - 3,754
     - 944
   * - QR coefficient pipeline
     -
     - 9,491
     - 1,488
   * - QR coefficient banks (two)
     -
     - 3,389
     - 2,594
   * - Block-exponent solve and window program
     -
     - 3,940
     - 438
   * - **QR array and solve**
     - 36,000
     - 123,945
     - 21,784
   * - Reciprocal square root
     - 3,000
     - 5,231
     - 626
   * - Scaler lanes (4)
     -
     - 16,833
     - 1,552
   * - Scaler ratio
     -
     - 1,193
     - 130
   * - Scaler power sums, gains and word registers
     -
     - 9,591
     - 3,202
   * - **Power scaler**
     - 12,000
     - 27,617
     - 4,884
   * - Ingest
     - 2,000
     - 6,726
     - 1,832
   * - Buffer and SRAM wrappers
     -
     - 8,471
     - 2,556
   * - Compute port
     -
     - 840
     - 501
   * - **Buffers and their ports**
     - 9,000
     - 9,311
     - 3,057
   * - Output
     - 2,500
     - 2,920
     - 1,301
   * - Sequencer
     - 1,500
     - 1,243
     - 540
   * - Registers and committed configuration
     - 3,000
     - 1,673
     - 477
   * - Root clock gates and reset pipes
     - 500
     - 66
     - 8
   * - **Total**
     - about 70,000
     - 178,732
     - 34,509

The QR array and its square root take 129,176 cells against 39,000 estimated, which is 90,000 of
the 108,700 cells above the estimate. The estimate counted one complex multiply-accumulate a
lane, but a lane forms two complex products in the same cycle. The first updates a column
element, and the second forms the dot and norm products of the updated element. Each of the
eight real products is split into partial products over two stages to meet the 694 ps cycle, and
the stages keep their own copies of the operands to limit fanout. A lane therefore takes about
12,900 cells, of which 2,040 are flip-flops. The scaler is 2.3 times its estimate, mostly in its
four lanes, each of which forms two pipelined 18 by 19 bit products and a rounding shift.

Placed cells
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized cells
     - 178,732
   * - Hold buffers
     - 12,503
   * - Setup repair buffers
     - 9,435
   * - Logic rebuilt by setup repair
     - 1,482
   * - Clock tree buffers, with the SRAM clock and ``aclk`` delay buffers
     - 1,802
   * - Port buffers
     - 255
   * - Slew and load buffers
     - 79
   * - Tie cells
     - 63
   * - Synthesized cells removed by repair
     - -2,308
   * - **Placed cells**
     - 202,043

Placement adds 13.0%, less than the 30% of the estimate. Scan adds no cells of its own, because
every flip-flop is swapped for its scan twin, but the chains take most of the hold buffers. Of the
12,503, 7,769 sit between a flip-flop and the scan input of the next one on its chain, 3,626 on
functional paths, 1,040 at SRAM inputs and 68 on shared paths or at ports.

At eight lanes release 1.0 therefore places about 203,000 cells, against the 84,000 of the
requirements (Jasper-JTP requirements, *Scope*). Four lanes would still place about 140,000 cells
and double the cycles per precoder (runs record *Sizing run at four lanes*). Release 1.1 keeps
eight lanes and makes the units smaller.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes how the arithmetic is built and leaves every result bit as it is, so the
testbench, the vectors and the model do not change. It keeps eight lanes, at most 256 cycles a
precoder sustained, a frame of 1,000 tone groups in under 180 us, 1.44 GHz at SS with the same
constraints, SLVT cells at most 28% of instances, the layer rules and a static IR drop of at most
2.5% (Jasper-JTP requirements, *Design* and *Targets*).

In release 1.0 the cells of each unit are carried as follows. Flip-flop counts are those of the
unit table above, and a lane's figures are for one of the eight.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Carried by
   * - QR lanes, update product
     - 51,670
     - One complex product a lane of a 16-bit element by a 19-bit coefficient, as four real
       16 by 19 bit products in twelve pieces of 16 by 7 bits. A lane holds 930 flip-flops: the
       operands and their copies (140), the pieces (268), the element carried to the update
       (96), the complex product (70), the solve's term and aligned sum (148) behind two
       35-bit and two 39-bit shifters, the dot's operands and their copies (128), and the
       operation's record and shifts (about 80)
   * - QR lanes, dot and norm product
     - 33,837
     - Four real 16 by 16 bit products a lane in sixteen pieces of 8 or 9 bits. A lane holds
       570 flip-flops: the pieces (268), the four products (128), the summed dot (66) and the
       write word carried from ``t + 7`` to ``t + 10`` (96)
   * - QR lanes, element state, sums, normalization and write word
     - 17,864
     - Pivot, next pivot and weight of two elements in 16-bit parts, with 38-bit running sums
       and 39-bit totals (500 flip-flops a lane), the leading-one search and the normalization
       shifters
   * - QR dot-product tree
     - 3,754
     - Input registers for two 33-bit parts of eight lanes (528 flip-flops) and two adder trees
       to 37 bits
   * - QR coefficient pipeline
     - 9,491
     - Seven held dot products of two 37-bit parts (518 flip-flops), and for each part a
       26 by 18 and a 23 by 18 bit product in six pieces each, fed by four copies of the
       mantissa
   * - QR coefficient banks
     - 3,389
     - Two banks of 28 coefficients of two 19-bit parts, with the squares and shifts of eight
       pivots (2,594 flip-flops)
   * - Block-exponent solve and window program
     - 3,940
     - Column exponents, the comparison tree of the largest exponent, counters
   * - Reciprocal square root
     - 5,231
     - Twelve stages with the products ``B_i d`` (13 by 8 bits), ``y0^2`` (18 by 18),
       ``m s`` (21 by 21) and ``y0 r`` (18 by 20), each of the last three in two pieces
   * - Scaler lanes
     - 16,833
     - Four lanes, each with two 18 by 19 bit products in two pieces, 37-bit results and two
       42-bit rounding shifters with their lost-bit detection
   * - Scaler ratio
     - 1,193
     - One 18 by 18 bit product in three pieces
   * - Scaler power sums, gains and word registers
     - 9,591
     - Read and write words (1,024 flip-flops), 32 compact partial powers (704), eight column
       powers (288), gains and squares (264), two sets of smallest factors (432) and four
       40-bit sums
   * - Ingest
     - 6,726
     - Eight beats of a user (512 flip-flops), four 16-bit squares a beat for the energy, and
       the shifters
   * - Buffers and their ports
     - 9,311
     - The registers beside the 24 macros and after each read word (2,556 flip-flops), the
       compute port
   * - Output, sequencer, registers, clock gates and reset pipes
     - 5,902
     - The output queue and port flip-flops, the buffer counts and the register file

The changes are given below. A trial synthesis takes one module alone through the project's
synthesis script with every port at 80 ps, as in *Jasper-JTP power scaler*, section *Size*.
Where flip-flops are counted, each is taken at 1.3 cells, the ratio of the coefficient banks.

What a pipeline stage costs depends on where it is added. Windows start on slot starts, which
come every other cycle. A stage on the window loop (anywhere from the lane input register, where
the coefficient meets the element, through the dot, the norm, the root and the coefficient
pipeline back to the central register) therefore turns the 30-cycle loop into 32 cycles, not 31.
The program then takes 256 cycles, and the schedule model gives 256.2 cycles a precoder at four
varied passes and 257.4 at mixed passes, over the 256 of the requirements. Release 1.1 adds no
such stage. A stage in front of the lane input delays the element and the coefficient alike, so
the loop keeps its 30 cycles, and only the events after the lane input move (section *Element
stage*).

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Saving
     - Estimated from
     - Cost in cycles and stages
   * - QR lanes, update product
     - Three real products. For the element ``a + jb`` and the coefficient ``c + jd`` the lane
       forms ``k1 = c (a + b)``, ``k2 = a (d - c)`` and ``k3 = b (c + d)``, and the product is
       ``(k1 - k3) + j (k1 + k2)``, equal bit for bit. Each lane forms the coefficient's two
       sums on the way from the central register into its input register (16 adders of
       20 bits in all), because the central register's own input path has no room for an
       adder. The element's sum is formed in the element stage's cycle. The operand copies go
     - 3,900
     - Trial synthesis of one lane: 12,659 cells in release 1.0 and 11,987 with three products
       and the coefficient's sums taken from ports, less 179 cells a lane for the two adders
       (trial synthesis of the adders alone), times eight. The same lane with both adders and
       the element stage inside synthesizes to 12,038 cells, so the figure is on the safe side
     - None in cycles (section *Element stage*)
   * - QR lanes, dot and norm product
     - Half rate, two real products a lane. An element of a column other than the pivot takes
       two cycles, the real part ``u_r v_r + u_i v_i`` and then the imaginary part
       ``u_r v_i - u_i v_r``, from the same two products with the parts of ``v`` exchanged and
       the second product subtracted. The pivot's norm has no imaginary part and keeps one
       cycle an element. The second element is read from the write word's delay registers
     - 13,500
     - Trial synthesis of one lane with three products: 11,987 cells, and 10,302 with the
       half-rate dot, times eight
     - None for the rate, which stays at 240 cycles (section *Window program at half-rate
       dot*). Dot products other than the norm leave the tree two cycles later after their
       slot
   * - QR dot-product tree
     - One 33-bit part a cycle. The sum of the two halves adds values two cycles apart, or one
       for the norm
     - 1,100
     - Trial synthesis of the tree: 3,146 cells now, 2,016
     - None
   * - QR lanes, element state, sums, normalization and write word
     - Changed only as the rows above require. The element stage's read word (32 flip-flops a
       lane) takes the place of one delay register of the write word, and the half-rate dot's
       two held operands with their phase (35) take the place of the dot's operand copies (64).
       Each lane also keeps its own copy of the operand choice (3), so that the element's sum
       starts from lane registers only
     - -30
     - The first two changes are in the trial lanes above. The operand choice is 24
       flip-flops
     - None. The write word keeps ``t + 11``, and the held weight column is ready a cycle
       later (section *Element stage*)
   * - QR lanes, solve scalars
     - The term shift and the alignment shift pass stages 0 and 1 in one central pipe and are
       loaded into a stage-2 register in each lane, instead of passing stages 0 to 2 in each
       lane. Each stage-3 select therefore still starts at a register in its own lane, and
       the broadcast from the central pipe has a whole cycle to itself
     - 220
     - 168 flip-flops
     - None
   * - QR coefficient pipeline
     - One copy of the mantissa for each product stage, shared by both parts, where each part
       has its own
     - 50
     - 36 flip-flops
     - None
   * - QR coefficient banks
     - No change. The banks hold the function's coefficients, and two are needed because the
       next tone group's windows write row ``w`` while the solve still reads the rows in the
       opposite order
     - 0
     -
     -
   * - Block-exponent solve and window program
     - The slots after the pivot move to ``T_w + 4 i - 2``, the dot tree takes one part a
       cycle with a phase count, and the central register is loaded a cycle later. The
       block-exponent solve keeps its function and its issue rules, and its scalar stages run a
       cycle later
     - -100
     - An estimate of the changed counters and comparisons against the unit's 3,940 cells, not
       synthesized
     - None. The program keeps 240 cycles (sections *Window program at half-rate dot* and
       *Element stage*)
   * - Reciprocal square root
     - ``y0^2`` is built as a square, which forms each cross product of two bit positions once
     - 300
     - Half the pieces of the 18 by 18 product, taken as a quarter of the unit's arithmetic
     - None
   * - Scaler lanes and ratio
     - No change. The 18 by 19 bit product is the narrowest that serves both ``G_j fm_a`` (16 by
       18 unsigned bits) and ``sm_j cm_aj`` (17 by 17) in one multiplier
     - 0
     -
     -
   * - Scaler power sums, gains and word registers
     - The read word's half 1 takes the part of half 0 whose elements the lanes have already
       taken. With ``E`` elements a lane and half, one element of each lane has left half 0
       when half 1 arrives, so the shared word holds ``256 + 256 (E - 1) / E`` bits: 384
       flip-flops for 512 at eight lanes, and 448 at four. A column power is held only until its
       root request is granted (two entries for eight)
     - 450
     - 344 flip-flops at eight lanes
     - None
   * - Ingest, buffers, output, sequencer, registers
     - No change
     - 0
     -
     -

The placed count adds to the synthesized count the hold buffers on the scan chains, at 0.225 a
flip-flop (7,769 for 34,509 flip-flops in release 1.0), and the other cells of the layout, at
8.7% of the synthesized count (15,542 for 178,732).

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirements
     - Release 1.0
     - Release 1.1
   * - Synthesized cells
     -
     - 180,196
     - about 160,800
   * - Flip-flops
     -
     - 34,509
     - about 31,100
   * - Placed cells
     - about 84,000
     - 203,320
     - about 181,800
   * - Cycles a precoder, sustained
     - 256 or fewer
     - 240
     - 240
   * - Frame of 1,000 tone groups
     - under 180 us
     - 167.5 us
     - about 167.5 us

The changes save about 19,400 synthesized cells and 3,400 flip-flops. Release 1.1 therefore
still misses the 84,000 placed cells, by about 98,000, and the miss stays open. Of the 160,800
synthesized cells the eight lanes still take about 85,800 and the scaler about 27,200. The SLVT
share and the timing of the smaller netlist are not yet measured. Before repair, synthesis
estimates a worst slack of -88 ps for the trial lane with three products, the half-rate dot,
the coefficient's sums and the element stage, against -87 ps for release 1.0's lane. The paths
that release 1.1 changes (the coefficient's sums into the lane input register, the element's
path and the shift selects at stage 3) are to be timed at SS on its own database. On the release
1.0.1 database the broadcast into the lane input register has 199.7 ps of slack, so a 170 ps
adder would leave only about 30 ps there.

Two steps are built so far, beside the plan's rows. The coefficient pipeline's product pieces
are cut to the widths of their operands, stage 5 keeps the 20 bits that every coefficient shift
can leave, and the bank is written without its extra stage, which takes the unit from 9,487 to
8,860 cells. The reciprocal square root forms its Newton step from the seed and the factor's
offset from 2^19, one 18 by 11 bit product in place of two of 18 by 10 and their sum, which
takes it from 5,302 to 4,485 cells. Neither changes a latency. With them, the scaler's in-range
indexes and the QR tree's registers held as words, synthesis gives 179,468 cells, 34,332 of
them registers, and an SLVT share of 27.8% (CI run of commit bc6590c), against 180,196 cells in
release 1.0.1. Synthesis varies by several thousand cells between RTL versions of equal
function, so a unit's count says more about a step than the total does.

One product a lane
^^^^^^^^^^^^^^^^^^

A lane could form its update and its dot with one complex product, because a solve slot uses
only the first of its two. Release 1.1 does not do so, because the schedule then does not keep
256 cycles with a margin.

A window slot needs each of its elements in the product twice: the update at ``t + 4``, and the
dot at ``t + 8``, once the updated element exists at ``t + 7``. A window slot therefore holds the
product for four cycles, and window slots can run only two in every four. The windows hold it
for 128 cycles of a tone group, one pass for each of window 0's eight slots (its coefficients
are zero) and two for each of the 28 slots of windows 1 to 7. The solve needs 72 cycles for its
36 terms, so 200 of the 240 cycles are taken. The window loop stays at 30 cycles (norm at
``T_w + 15``, root at ``T_w + 27``, coefficient at ``T_w + 33``), so window 1 holds the product for
28 of its 30 cycles and window 2 for 24. The solve's first columns need their terms at just that
time, each last term at least 12 cycles after the one before, and they stall. Beside a
240-cycle program the solve takes 248 cycles, which sets the rate.

Programs of up to 256 cycles shorten the solve to 230 cycles but move the limit to the scaler.
Under the present yield rule every slot that the solve gives up can cost it a term's product
slot as well, and the next free one can be 30 cycles away. If only the solve's writes, which
use no product, give way, the solve finishes in time, but the scaler waits behind the solve's
reads and falls behind at four passes once its jobs vary by a few cycles. The table below is
generated by ``scripts/schedule_model.py``, a slot-level model of the window program, the
solve's issue rules and the scaler's requests, which prints it in about two minutes. The model
gives release 1.0's 216-cycle solve and 240 cycles a precoder, and 266.8 cycles without the
yield rule, where the testbench measured 266 (section *Rates*). Variation adds 0 to 8 cycles to
each scaler job and 0 to 10 cycles to its first request, and its columns give the worst of 30
runs. The model restates the issue rules and is not checked against the RTL. Its term age
restarts at every own term, where the RTL restarts it only at ``U_7`` and the last terms, so
each write and last term waits at least as long as in the RTL.

.. list-table::
   :header-rows: 1

   * - Schedule
     - Program
     - Solve beside the windows
     - Passes 1 to 4
     - Four passes, varied
     - Passes mixed, varied
   * - Release 1.0, two products
     - 240
     - 216
     - 240
     - 240.3
     - 242.5
   * - Release 1.0 without the yield rule
     - 240
     - 216
     - 240 to 266.8
     - 280.4
     - 246.1
   * - One product, present yield rule
     - 240
     - 248
     - 252 to 262
     - 255.5
     - 257.7
   * - One product, present yield rule, windows 2 and 3 later by 4 and 2 cycles
     - 246
     - 230
     - 246 to 260
     - 261.4
     - 260.4
   * - One product, writes give way, same windows
     - 246
     - 230
     - 246
     - 272.4
     - 248.6
   * - One product, writes give way, same windows, 6 cycles at the end
     - 252
     - 230
     - 252
     - 252.1
     - 253.6
   * - One product, writes give way, 256-cycle program
     - 256
     - 232
     - 256
     - 256.2
     - 257.1
   * - Half-rate dot, with or without the element stage (release 1.1)
     - 240
     - 188
     - 240
     - 240.3
     - 241.3
   * - Half-rate dot, 32-cycle windows
     - 256
     - 198
     - 256
     - 256.2
     - 257.4

Only the 252-cycle program keeps 256 cycles in every column, by 2 to 4 cycles, and neighbouring
settings move the rate by up to 20 cycles. One product a lane would have saved about 29,000
cells (trial synthesis of one lane, 12,659 cells in release 1.0 and 9,027 with one product,
times eight). The half-rate dot and its tree save about 12,600 of them and keep 240 cycles
under the same variation.

Window program at half-rate dot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window loop stays at 30 cycles and the program at 240. Only the slots of the columns after
the pivot move apart, since each holds the dot products for four cycles. Window ``w`` starts at
``T_w = T_0 + 30 w``. The cycles below include the element stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``T_w``
     - Slot for column ``w``
   * - ``T_w + 4 i - 2``, ``i = 1`` to ``7 - w``
     - Slot for column ``w + i``
   * - ``T_w + 9``, ``T_w + 10``
     - Norm pieces of the pivot's two elements, one cycle each
   * - ``T_w + 16``
     - ``n_w`` complete, request to ``jtp_rsqrt``
   * - ``T_w + 4 i + 7`` to ``T_w + 4 i + 10``
     - Dot pieces of column ``w + i``, the real and then the imaginary part of each element
   * - ``T_w + 4 i + 16``
     - ``d_w(w+i)`` complete
   * - ``T_w + 28``
     - ``mant_w`` and ``sh_w`` back from ``jtp_rsqrt``. Entry of ``c~_w(w+1)`` into the
       coefficient pipeline
   * - ``T_w + 4 i + 26``, ``i = 1`` to ``6 - w``
     - Entry of ``c~_w(w+1+i)``, in the central register six cycles later, when its slot of
       window ``w + 1`` needs it
   * - ``T_w + 30``
     - ``T_(w+1)``. The lanes replace their pivot by ``u_w << z_w``

The slot of window ``w + 1`` that reads a column comes at least 26 cycles after the slot of
window ``w`` that wrote it. Window 0's last slot takes the pivot in cycles ``T_0 + 30`` and
``T_0 + 31``, when the pivot is replaced, which is harmless because its coefficients are zero.

The solve keeps the rules of *Jasper-JTP datapath*, section *Solve operations*, and the yield
rule (section *Element stage*). In the schedule model it takes 188 cycles beside the windows,
196 when every write gives way once, and at most 220 if all 16 of the scaler's slots fall on
solve slots, so the windows set the rate at 240 cycles. *Jasper-JTP datapath*, sections *Lane
pipeline*, *Windows*, *Solve operations* and *Throughput*, are revised with the change.

At four lanes the slots after the pivot are 8 cycles apart, and windows 0 to 3 outgrow the
32-cycle loop. The program then takes about 320 cycles against 512. The four-lane schedule has
not been modelled.

Element stage
^^^^^^^^^^^^^

Every operation passes an element stage in front of the lane input register. The read word is
registered there in cycle ``t + 4``, together with the lane's own copy of the operand choice. In
the next cycle the lane chooses the multiplier's element (the staged read element, the held
pivot or the held weight column), forms its sum ``a + b``, and loads both into the lane input
register at ``t + 5``. The path from the compute port's read mux thus ends at a register with
no adder behind it, as in release 1.0 (97 ps of slack at SS on the release 1.0.1 database), and
the sum's path starts and ends at registers in the lane. The central register is loaded a cycle
later, so the coefficient and the shifts still meet the element at the lane input.

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.0
     - Release 1.1
   * - Read word in the element stage
     -
     - ``t + 4``
   * - Held pivot or weight chosen
     - ``t + 3``
     - ``t + 4``
   * - Central register loaded, half 0
     - ``t + 2``
     - ``t + 3``
   * - Lane input register
     - ``t + 4``
     - ``t + 5``
   * - Updated element of a window slot
     - ``t + 7``
     - ``t + 8``
   * - Write word, half 0 (``WRITE_LATENCY``)
     - ``t + 11``
     - ``t + 11``
   * - Solve's scalar stages
     - ``t``, ``t + 1``
     - ``t + 1``, ``t + 2``
   * - ``E_(k+1)`` in its register, after the last term of column ``k + 1``
     - 13
     - 14
   * - Half 0 of the normalized column ``k + 1``, after its last term
     - 15
     - 16
   * - ``W_(k+1)``, after the last term of column ``k + 1``
     - 6 or more
     - 6 or more
   * - ``L_(k+1)``, after the last term of column ``k + 1``
     - 12 or more
     - 12 or more
   * - ``R_j``, after the last write
     - 14 or more
     - 14 or more
   * - Window loop
     - 30
     - 30

``WRITE_LATENCY`` stays at 11. The updated element of a window slot already waited three cycles
in the write word's delay registers, and the stage takes one of them, so the compute port, the
scaler and the distance from a write to a read do not change. The window loop keeps its 30
cycles, because the norm, the dot products and therefore the coefficients come a cycle later,
and the coefficient is needed a cycle later as well.

The solve's spacing rules do not change. ``W_(k+1)`` loads the write word from the held column
in cycle ``t + 10``, which the normalized half 0 reaches 16 cycles after the last term, so 6
cycles still suffice, now with no cycle to spare. ``L_(k+1)`` takes the held column in cycle
``t + 4`` and its exponent in cycle ``t + 2``, both a cycle later than before, so it still waits
exactly 12 cycles. The same holds at four lanes, where the rules stay at ``2 E + 2`` and
``10 + E`` cycles.

The schedule model therefore gives the figures of the half-rate dot: 154 cycles for the solve
alone, 188 beside the windows, 196 when every write gives way once, and 240 cycles a precoder at
fixed passes, 240.3 at four varied passes and 241.3 at mixed ones. That keeps 14.7 cycles of
margin against 256. If the held column had to pass the element stage, the last term would wait
14 cycles, and the model gives the same figures. Four real products in the update would need no
stage and give the same rate, but would give up the 3,900 cells of the three-product update, so
release 1.1 takes the element stage.
