Jasper-JTP datapath
===================

The QR array turns the channel of a tone group, held in place in its COMPUTE buffer as
``A = H^H``, into the zero-forcing weights ``W = A (A^H A)^-1``, in the same addresses. It runs
modified Gram-Schmidt on the columns and then a triangular solve, and the only division it needs
is the reciprocal square root of a column's squared norm. The reciprocal square root unit
(``jtp_rsqrt``) is shared with the power scaler.


Interface
---------

``jtp_qr`` takes a tone group from the sequencer, works on it in place through the compute port,
and reports it solved. It is a client of ``jtp_rsqrt`` (section *Reciprocal square root*), which is
instantiated beside it. Every port is on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset, active low
   * - ``slot_start``
     - in
     - 1
     - High in the first cycle of every compute port slot
   * - ``job_valid``
     - in
     - 1
     - A written tone group is waiting
   * - ``job_accept``
     - out
     - 1
     - The QR array takes the job in this cycle (with ``job_valid``)
   * - ``job_buffer``, ``job_tg``, ``job_active``
     - in
     - 2, 5, 8
     - Buffer, tone group and active columns of the job
   * - ``done_valid``
     - out
     - 1
     - One-cycle pulse, a tone group is solved and written
   * - ``done_buffer``, ``done_tg``, ``done_singular``
     - out
     - 2, 5, 8
     - Buffer and tone group of the solved tone group, and its singular columns
   * - ``cp_req``
     - out
     - 1
     - Compute port request, only in a cycle with ``slot_start``
   * - ``cp_grant``
     - in
     - 1
     - Grant in the same cycle, always given to the QR array
   * - ``cp_yield``
     - in
     - 1
     - The last slot start refused a scaler request, so the solve leaves the next slot free
   * - ``cp_buffer``, ``cp_addr``, ``cp_write``
     - out
     - 2, 8, 1
     - Buffer, address ``8 tg + column``, and whether the slot writes back
   * - ``cp_rvalid``, ``cp_rdata``
     - in
     - 1, 256
     - Read words, half 0 in cycle ``t + 3`` and half 1 in ``t + 4``
   * - ``cp_wdata``
     - out
     - 256
     - Write words, half 0 in cycle ``t + 11`` and half 1 in ``t + 12``
   * - ``rsqrt_req``, ``rsqrt_operand``
     - out
     - 1, 40
     - Request to the QR port of ``jtp_rsqrt``
   * - ``rsqrt_valid``, ``rsqrt_scaler``, ``rsqrt_mant``, ``rsqrt_shift``
     - in
     - 1, 1, 18, 5
     - Result of ``jtp_rsqrt``, used when ``rsqrt_valid`` is high and ``rsqrt_scaler`` low
   * - ``busy``
     - out
     - 1
     - The QR array or the solve holds a tone group, for the root clock gate

``job_accept`` is high only in a ``slot_start`` cycle. The sequencer must keep ``job_buffer``,
``job_tg`` and ``job_active`` stable while ``job_valid`` is high. ``done_valid`` rises one cycle
after the last write word of the tone group has been presented, so the scaler may read it from the
next slot on.

A reset drops every tone group that was taken and not yet reported. ``job_accept``,
``done_valid`` and ``cp_req`` are low from the first edge at which ``rst_n`` is sampled low, and
``busy`` is low after it until the next job. Only control state is reset. The lanes, the
coefficient banks and the exponents are written before they are read in every tone group, so they
are not. The words of a dropped tone group are left partly processed in the buffer.

The QR array assumes that a read slot that starts 14 or more cycles after a write slot to the same
address returns the written data. The solve keeps that distance between the write of a weight
column and every later read of it.

Arithmetic
----------

All numbers are two's-complement integers. Buffer parts are 16-bit, and the value of an element is
its integer part pair in units of one LSB. Every right shift is arithmetic and rounds toward minus
infinity, and that is the only rounding in the QR array and the solve. The model in
``model/jtp_qr.py`` (``qr_phase`` and ``solve_phase``) is the reference for every bit.

The channel is ``A``, eight columns ``a_j`` of 16 rows. The ingest keeps each column's norm below
``2^15`` LSB, so every element of a column and of every residual of it lies within 16 bits in
exact arithmetic. The QR array forms an orthogonal basis ``u_k`` without normalizing it, so that
``A = U C`` with ``C`` unit upper triangular, and ``c_kj = u_k^H v_j / |u_k|^2``. The weights
follow from ``W = U D^-2 C^-H`` with ``D = diag(|u_k|)``, so column ``k`` is

.. math::

   w_k = u_k / |u_k|^2 - \sum_{j > k} w_j \overline{c_{kj}}

which the solve forms from column 7 down to column 0. The only division is
``1 / |u_k|^2 = y_k^2``, with ``y_k`` from the reciprocal square root.

Gram-Schmidt windows
~~~~~~~~~~~~~~~~~~~~

The QR array runs eight windows, ``w = 0`` to ``7``. Window ``w`` reads columns ``w`` to ``7``,
updates each one with the coefficients of window ``w - 1`` and writes it back in the same slot.
The updated column ``w`` is ``u_w``. Its squared norm ``n_w`` and the dot products
``d_wj = u_w^H v_j`` of the other updated columns go to the coefficients of window ``w + 1``.
Window 0 uses coefficients of zero, so it writes the columns back unchanged, except that an
inactive column is read as zero and written as zero.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Width
   * - Update
     - ``v' = sat16(v - (c~ * u~ >> 16))``, complex, each part saturated to -32768 to 32767
     - product 35 bits
   * - Dot product
     - ``d_wj = sum over 16 rows of conj(u_w) v'_j``, exact
     - 37 bits a part
   * - Norm
     - ``n_w = sum over 16 rows of |u_w|^2``, exact
     - 36 bits
   * - Regular pivot
     - ``n_w >= 2^18``
     -
   * - Root
     - ``(mant_w, sh_w) = rsqrt(n_w)``
     - 18 and 5 bits
   * - Lane shift
     - ``z_w = max(0, 14 - sh_w)`` for a regular pivot, else 0
     - 0 to 5
   * - Pivot held in the lanes
     - ``u~_w = u_w << z_w``
     - 16 bits a part
   * - Coefficient
     - for each part ``d`` of ``d_wj``: ``a = sat26(d >> (sh_w - 8))``,
       ``q = (a mant_w) >> 20``,
       ``c~ = sat19((q mant_w) >> (20 + max(0, sh_w - 14)))``, and 0 for an irregular pivot
     - 19 bits a part
   * - Square for the solve
     - ``g_w = mant_w^2 >> 17`` for a regular pivot, else 0
     - 18 bits

``satN`` limits to ``-(2^(N-1) - 1)`` to ``2^(N-1) - 1``, so a coefficient can be negated without
overflow. The scaled coefficient is ``c~_wj = c_wj 2^(16 - z_w)``, and ``c~ u~ = c u``, because
``u~`` carries the factor ``2^z_w`` that keeps the pivot's largest part near full scale. That
keeps ``|c~|`` below 2 for every regular pivot and gives the update a coefficient error below one
LSB. The coefficient is formed from ``y`` twice instead of ``y^2`` once, so that each product has
an 18-bit factor, and each of the two products is built from six pieces of about 13 by 7 bits.

Where a bound holds only in exact arithmetic, the result saturates. That applies to the update
(truncation can lift a residual part past full scale by a few LSB), to ``a`` and to ``c~``. The
dot products and norms are exact and cannot overflow their widths.

A pivot with ``n_w < 2^18`` (a residual norm below ``2^-6`` of full scale) is irregular. Its
coefficients are zero, so no later column is projected on it, and ``g_w`` is zero, so its weight
column comes out zero. The other columns are then the zero-forcing weights of the remaining users.
An active column with an irregular pivot is reported in ``done_singular``. The threshold is set
where the residual has kept at most 9 significant bits of its 16, so its weights would carry
errors of more than ``2^-8`` of their size, and the user would cost at least 36 dB more transmit
power than a column of full norm. An inactive column reads as zero and is never reported.

Solve
~~~~~

The solve holds each finished weight column as 16-bit parts ``w^_j`` with a column exponent
``E_j``, so that ``w_j = w^_j 2^E_j``. The terms of column ``k`` are

.. list-table::
   :header-rows: 1

   * - Term
     - Element
     - Factor
     - Exponent ``X``
   * - Own
     - ``u_k`` from the buffer
     - ``g_k``
     - ``X_u = -(17 + 2 sh_k)``
   * - Earlier weight ``j >= k + 2``, from 7 down
     - ``w^_j`` from the buffer
     - ``-conj(c~_kj)``
     - ``E_j + z_k - 16``
   * - Last weight ``j = k + 1``
     - ``w^_(k+1)`` held in the lanes
     - ``-conj(c~_k(k+1))``
     - ``E_(k+1) + z_k - 16``

A weight column that came out zero has no exponent and gives no term. The running sum uses the
exponent ``B_k``, the largest ``X`` of the own term and the earlier weights, and adds each product
``P`` as ``P >> min(B_k - X, 63)``. Every product is below ``2^34``, so eight terms fit a 38-bit
sum. The last term is added when its exponent is known, at the end of the column, as

.. math::

   F_k = \max(B_k, X_{k+1}), \quad
   s = (\mathrm{sum} \gg \min(F_k - B_k, 63)) + (P \gg \min(F_k - X_{k+1}, 63))

in 39 bits. Because each exponent is the largest of its terms, the largest term is never shifted,
and no exponent is an estimate. The total is then normalized. ``L`` is the bit length of a part
without its sign (of ``x`` for ``x >= 0`` and of ``-x - 1`` otherwise), and ``L_max`` the largest
over the 32 parts. The stored column is ``s >> (L_max - 15)`` or ``s << (15 - L_max)``, and
``E_k = F_k + L_max - 15``. Every part then lies in -32768 to 32767, and at least one has a
magnitude of ``2^14`` or more. A column with ``L_max = 0`` is written as zero. ``L_max`` is at
most 38 and ``X_u`` lies within -51 to -35 for a regular pivot, so each column's exponent is at
most 12 above the largest earlier one, and every exponent lies within -65 to 72. Exponents are
kept in 8 bits.

Accuracy
~~~~~~~~

The weights are compared with floating-point zero forcing on the same 16-bit channel by
``tests/unit/qr/check_model.py``. The tables give, for the channels of that check, the largest
interference term of ``H W`` against the wanted gain of its column, and the largest direction
error of a weight column, which is the sine of the angle between that column and the exact
zero-forcing column. The figures are measurements of these channels only, because other random
channels of the same condition number can give larger errors. The check fails when one of its
channels of condition number ``k`` exceeds an interference of ``k^2 2^-13`` or a direction error
of ``k 2^-11``, or when a column's norm is not within ``2^0.5`` of the exact one, which a wrong
column exponent would miss by a whole octave. The error comes from the 16-bit basis in the
buffer, so it grows with the conditioning and not with the solve.

.. list-table::
   :header-rows: 1

   * - Channels (40 tone groups each)
     - Condition number
     - Largest interference
     - Largest direction error
   * - Independent users
     - 2.6 to 4.8
     - -54.1 dB
     - 0.0020
   * - Correlated users
     - 27 to 134
     - -16.2 dB
     - 0.010

The check also holds four directed channels whose R factor has a weak column next to a strong
coupling, for example ``r_66 = r_67 = 1/2`` and ``r_77 = 1/64``. There ``w_7`` carries an exponent
six above the others, and ``w_6`` needs ``w_7`` at that exponent, or user 7 would receive
``1 - 1/64`` of stream 6.

.. list-table::
   :header-rows: 1

   * - Directed channel
     - Condition number
     - Largest interference
     - Largest direction error
   * - ``r_77 = 1/64``
     - 64
     - -17.7 dB
     - 0.0074
   * - ``r_55 = 1/64``
     - 64
     - -27.2 dB
     - 0.0032
   * - ``r_55 = 1/64``, ``r_66 = 1/8``, unscaled
     - 136
     - +6.8 dB
     - 0.050
   * - ``r_33 = r_77 = 1/64``
     - 64
     - -15.8 dB
     - 0.0095

The unscaled channel of condition number 136 leaves interference stronger than the wanted
signal, because such a channel has lost most of its 16 bits to the conditioning.

Schedule
--------

Every step of the QR array has a fixed latency, and the windows always win the compute port, so
they run on a fixed program. The solve of the previous tone group takes every slot that the
program leaves free, as soon as its own dependencies allow, except that it gives a slot up to the
scaler. When a slot start refuses a scaler request, the compute port raises ``cp_yield`` for the
next slot, and the solve issues no operation that reads or writes the buffer there. The last term
of a column uses no slot and goes ahead. Without this rule the scaler found too few free slots
and fell behind the QR array in a long frame (*Jasper-JTP power scaler*, section *Buffer
access*). The two share the lanes slot by
slot, and each keeps its own lane state (the pivots for the windows, the sums and the last weight
column for the solve) and its own coefficient bank.

Lane pipeline
~~~~~~~~~~~~~

A slot starts in cycle ``t``. Lane ``i`` takes row ``i`` of half 0 and then row ``8 + i`` of
half 1, one cycle apart. The table gives the cycle in which each stage holds the half-0 element.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``t + 3``
     - Read word on ``cp_rdata``. Scalars for the slot (coefficient, shifts) in the central register
   * - ``t + 4``
     - Lane input register
   * - ``t + 5``, ``t + 6``
     - Complex product ``c~ u~`` (windows) or element times factor (solve), two stages. The
       first holds twelve pieces of 16 by 7 bits, with the factor split at bits 12 and 6
   * - ``t + 7``
     - Windows: updated element ``v'``. Solve: shifted product
   * - ``t + 8``
     - Windows: dot and norm products in pieces of 8 or 9 by 8 or 9 bits. Solve: sum, or total
       at the last term
   * - ``t + 9``
     - Windows: the four real products of the dot
   * - ``t + 10``
     - Lane output register, the dot or norm product summed. Solve: bit length ``L`` of the four
       total parts, largest in the lane
   * - ``t + 11``
     - Write word on ``cp_wdata`` (half 0). Tree input register
   * - ``t + 12``
     - Dot tree, first stage. Solve: largest ``L`` over the lanes
   * - ``t + 13``
     - Dot tree, second stage. Solve: shift and ``E_k`` in the central register
   * - ``t + 14``
     - Half 1 added to half 0. Solve: shift in the lane input register
   * - ``t + 15``
     - Dot product or norm of the column. Solve: normalized half 0 of the weight column
   * - ``t + 16``
     - Solve: normalized half 1, through the same shifters

The central register that feeds the lane input register is loaded in cycle ``t + 2`` for half 0
and ``t + 3`` for half 1. Its coefficient and shifts come from the coefficient pipeline for a
window slot and from the solve's scalar stages for a solve slot, and they stay for both halves.

Windows
~~~~~~~

Window ``w`` starts at cycle ``T_w = T_0 + 30 w`` and uses the ``8 - w`` slots from ``T_w``, one
per column. The window loop is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``T_w``
     - Slot for column ``w``
   * - ``T_w + 15``
     - ``n_w`` complete, request to ``jtp_rsqrt``. ``sh_w`` is taken from the leading one of
       ``n_w`` here, since it equals the root's shift, so the coefficient pipeline needs only the
       mantissa from the root
   * - ``T_w + 2 i + 15``
     - ``d_w(w+i)`` complete
   * - ``T_w + 27``
     - ``mant_w`` and ``sh_w`` back from ``jtp_rsqrt``
   * - ``T_w + 28`` to ``T_w + 33``
     - Coefficient pipeline: ``a``, two stages for ``q``, two for ``q mant``, then shift and
       saturation. ``c~_w(w+1+i)`` is in the central register at ``T_w + 33 + 2 i``
   * - ``T_w + 30``
     - ``T_(w+1)``. The lanes replace their pivot by ``u_w << z_w``
   * - ``T_w + 34 + 2 i``
     - ``c~_w(w+1+i)`` meets column ``w + 1 + i`` in the lane input register

The program ends at ``T_0 + 240``, after ``g_7`` has been stored, and the next tone group's program
may start in that cycle. Each write of window ``w`` is read again by window ``w + 1`` 17 cycles
after its data.

Solve operations
~~~~~~~~~~~~~~~~

The solve issues these operations in order, one in each slot that the windows leave free and in
which its condition holds.

.. list-table::
   :header-rows: 1

   * - Operation
     - Slot
     - Issued when
   * - Own term ``U_k``
     - read column ``k``
     - always. It is the first term of column ``k``, and the last one of column 7
   * - Earlier term ``R_j``, ``j = 7`` down to ``k + 2``
     - read column ``j``
     - at least 14 cycles after the last write operation
   * - Write ``W_(k+1)``
     - write column ``k + 1``
     - at least 6 cycles after the last term of column ``k + 1``
   * - Last term ``L_(k+1)``
     - no port access, the lanes feed ``w^_(k+1)``
     - at least 12 cycles after the last term of column ``k + 1``

Column ``k`` (from 6 down to 0) is ``U_k``, its ``R_j``, ``W_(k+1)`` and ``L_(k+1)``. Column 7 is
``U_7`` alone, and a final ``W_0`` follows column 0. Half 0 of the normalized column ``k + 1`` is
in the lanes 15 cycles after its last term and half 1 a cycle later, so ``W_(k+1)`` presents it
at ``t + 11`` and ``t + 12`` and ``L_(k+1)`` reads it at ``t + 3`` and ``t + 4``. ``E_(k+1)`` is in its register 13 cycles after the last term, and the
solve reads a term's exponent in cycle ``t + 1``, so ``L_(k+1)`` gets the new value. A slot of
``L_(k+1)`` makes no port request, and the scaler may use the port in it.

Each operation passes two scalar stages before the central register. In cycle ``t`` the solve
forms ``B_k`` (for ``U_k``) from the own exponent and the largest earlier exponent, which it
prepares in every cycle for the current column by a balanced tree of three comparisons, with the
column's ``z_k - 16`` added beside it, and reads the factor from the coefficient bank. In cycle ``t + 1`` it
reads the term's exponent and forms the shifts ``min(B_k - X, 63)`` or, for ``L_(k+1)``, ``F_k``
and both alignment shifts. ``B_k`` only needs ``E_(k+2)`` and older exponents, which are known by
then because ``U_k`` follows ``L_(k+2)``.

Throughput
~~~~~~~~~~

A tone group's windows take 240 cycles and use 36 slots. The solve needs 44 operations, 37 of
them port slots. It takes 154 cycles from its start to ``done_valid`` when it has the port to
itself and 216 cycles beside the windows of the next tone group, so the windows set the rate. The
QR array takes the next job in cycle ``T_0 + 238`` of the running program, and the next program
starts at ``T_0 + 240``. With jobs always waiting it solves one tone group every 240 cycles,
against the 256 of 2,048/``LANES``. Each slot that the solve gives up to the scaler delays it by
one slot of two cycles. A scaler job reads and writes 16 slots, so if every one of them fell on a
solve slot, the solve would take 248 cycles beside the windows and set the rate. In the bench's
1,000-tone-group frame, with the scaler at four passes, the QR array keeps to 240 cycles a tone
group (commit fde44b4).

Two coefficient banks alternate between tone groups. A job is taken when the bank that it will
use is free, which is when the solve of the tone group two before it has ended. A solve starts
when its tone group's windows have ended and the previous solve has ended. Tone groups in
different buffers overlap in the same way, because each program and each solve carries its own
buffer and tone group. A tone group that arrives while the QR array is idle reaches
``done_valid`` about 400 cycles after its job is taken.

Four lanes
~~~~~~~~~~

With ``LANES`` = 4, lane ``i`` takes rows ``i`` and ``i + 4`` of each half, so an operation feeds
four elements to each lane, one a cycle, and the lanes keep four elements of state instead of
two. The second element of each word is taken from a copy, because the bus carries the next word
by then. Every operation therefore occupies the lanes for four cycles, and operations start only
on the first slot of a frame of two slots. The port timing is unchanged, and the write words
are still presented at ``t + 11`` and ``t + 12``.

The depths that change are these. With ``E`` elements an operation (2 at eight lanes, 4 at
four), a column value leaves the tree at ``t + 13 + E``, a window takes ``28 + E`` cycles and the
program ``8 (28 + E)``, the root returns at ``T_w + 25 + E``, element ``e`` of a normalized weight
column is in the lanes at ``t + 13 + E + e``, and the solve issues ``W_(k+1)`` at least ``2 E + 2``
cycles and ``L_(k+1)`` at least ``10 + E`` cycles after the last term of column ``k + 1``. At four
lanes the program takes 256 cycles and the solve 224 cycles alone and 352 beside the windows, so
the QR array solves one tone group every 352 cycles against the 512 of 2,048/``LANES``.

Reciprocal square root
----------------------

``jtp_rsqrt`` takes a 40-bit unsigned operand ``N`` and returns an 18-bit mantissa ``mant`` and a
5-bit ``shift`` that together stand for

.. math::

   y = \mathrm{mant} \cdot 2^{-(17 + \mathrm{shift})} \approx 1 / \sqrt{N}

For ``N > 0``, ``mant`` lies in ``[2^16, 2^17]`` (0.5 to 1.0 in Q1.17) and ``shift`` in 0 to 19.
``N = 0`` gives ``mant = 0`` and ``shift = 0``. The result never exceeds the exact value, so a
gain or a coefficient built from it never rounds up, and its relative error is below ``2^-14``
(a sweep of every segment in the model finds at most ``2^-15.6``).

The function below defines every bit of the result, and ``model/jtp_qr.py`` implements it as
``rsqrt(n)``. All shifts of products are floor shifts, and every ``+ 1`` rounds an
intermediate away from the root so that the single Newton step stays below it.

1. Normalize. With ``p`` the index of the leading one of ``N``, ``shift = floor(p / 2)`` and
   ``x = N << (38 - 2 shift)``, so ``x / 2^38`` lies in ``[1, 4)``. No bit of ``N`` is lost.
2. Seed. Bit 39 of ``x`` selects the octave ``o``. The segment index is
   ``i = 8 o + x[37+o:35+o]`` and the offset within the segment is ``d = x[34+o:27+o]`` (8 bits).
   The seed is ``y0 = A_i - floor(B_i d / 2^8)`` in Q1.17.
3. Newton step. ``m = floor(x / 2^20) + 1`` (Q2.18, up to 21 bits),
   ``s = floor(y0^2 / 2^14) + 1`` (Q1.20), ``t = floor(m s / 2^20) + 1`` (Q2.18),
   ``r = 3 * 2^18 - t`` and ``y1 = floor(y0 r / 2^19)`` (Q1.17).
4. Clamp. ``mant = max(y1, 2^16)``.

The seed line of segment ``i`` runs between the exact values at its ends, with
``M_i = 2^o (8 + f) / 8`` for ``f = i mod 8``:

.. math::

   A_i = \lfloor 2^{17} / \sqrt{M_i} \rfloor , \qquad
   B_i = A_i - \lfloor 2^{17} / \sqrt{M_i + 2^o / 8} \rfloor

.. list-table:: Seed table
   :header-rows: 1

   * - ``i``
     - ``A_i``
     - ``B_i``
     - ``i``
     - ``A_i``
     - ``B_i``
   * - 0
     - 131072
     - 7497
     - 8
     - 92681
     - 5300
   * - 1
     - 123575
     - 6341
     - 9
     - 87381
     - 4484
   * - 2
     - 117234
     - 5456
     - 10
     - 82897
     - 3858
   * - 3
     - 111778
     - 4759
     - 11
     - 79039
     - 3365
   * - 4
     - 107019
     - 4198
     - 12
     - 75674
     - 2969
   * - 5
     - 102821
     - 3740
     - 13
     - 72705
     - 2645
   * - 6
     - 99081
     - 3360
     - 14
     - 70060
     - 2375
   * - 7
     - 95721
     - 3040
     - 15
     - 67685
     - 2149

Why the result stays below the root. For any ``y > 0`` the exact Newton step
``y (3 - M y^2) / 2`` is at most ``1 / sqrt(M)``, because ``sqrt(e) (3 - e) / 2 <= 1`` for every
``e = M y^2 >= 0``. The step above uses ``m >= M`` and ``s >= y0^2``, so ``t >= M y0^2`` and ``r``
is at most ``3 - M y0^2``, and the last product is truncated. The seed is within ``2^-9.3`` of the
root, so ``r`` stays positive. The clamp never raises ``mant`` above the root, because
``x < 2^40`` keeps the root above 0.5.

Ports and timing
~~~~~~~~~~~~~~~~

The unit is fully pipelined and takes one operand in every cycle. It has two request ports. The
QR array's port has priority, and the scaler's port is granted in a cycle in which the QR array
does not request. The scaler holds its request and operand until it sees its grant. The result of
an operand granted in cycle ``c`` appears in cycle ``c + RSQRT_LATENCY`` with a tag that names
the client. ``RSQRT_LATENCY`` is 12 and is a constant in ``jtp_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset, active low
   * - ``qr_req``
     - in
     - 1
     - QR array operand valid, always granted
   * - ``qr_operand``
     - in
     - 40
     - QR array operand ``N``
   * - ``scaler_req``
     - in
     - 1
     - Scaler operand valid, held until granted
   * - ``scaler_operand``
     - in
     - 40
     - Scaler operand ``N``
   * - ``scaler_grant``
     - out
     - 1
     - ``scaler_req`` and not ``qr_req``, in the same cycle
   * - ``result_valid``
     - out
     - 1
     - Result present, ``RSQRT_LATENCY`` cycles after the grant
   * - ``result_scaler``
     - out
     - 1
     - 1 when the result belongs to the scaler, 0 for the QR array
   * - ``result_mant``
     - out
     - 18
     - ``mant``
   * - ``result_shift``
     - out
     - 5
     - ``shift``

Only the valid bits of the pipeline are reset. The operand and result registers are not.

The pipeline has twelve register stages. Stage 1 holds the granted operand and its tag. The
stages then take one step each: the leading-one position (2), the normalizing shift and ``m`` (3),
the seed product ``B_i d`` (4), ``y0`` (5), the two halves of ``y0^2`` (6) and their sum ``s``
(7), the two halves of ``m s`` (8) and ``t`` with ``r`` (9), the product ``y0 (r - 2^19)`` (10),
and ``y1`` with the clamp (11). Stage 12 is the output register. For every operand but zero,
``r`` lies within ``2^19 - 806`` and ``2^19 + 5`` (a sweep of every normalized operand), so the
unit keeps only ``r - 2^19``, in 11 bits, and forms ``y1`` as
``y0 + floor(y0 (r - 2^19) / 2^19)``. The other multipliers are split into two partial products
of about 18 by 10 bits, each of which fits one cycle at 694 ps.
