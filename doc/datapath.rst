Jasper-JTP datapath
===================

The QR array turns the channel of a tone group, held in place in its COMPUTE buffer as
``A = H^H``, into the zero-forcing weights ``W = A (A^H A)^-1``, in the same addresses. It runs
modified Gram-Schmidt on the columns and then a triangular solve, and the only division it needs
is the reciprocal square root of a column's squared norm. The reciprocal square root unit
(``jtp_rsqrt``) is shared with the power scaler.

Reciprocal square root
----------------------

``jtp_rsqrt`` takes a 40-bit unsigned operand ``N`` and returns an 18-bit mantissa ``mant`` and a
5-bit ``shift`` that together stand for

.. math::

   y = \mathrm{mant} \cdot 2^{-(17 + \mathrm{shift})} \approx 1 / \sqrt{N}

For ``N > 0``, ``mant`` lies in ``[2^16, 2^17]`` (0.5 to 1.0 in Q1.17) and ``shift`` in 0 to 19.
``N = 0`` gives ``mant = 0`` and ``shift = 0``. The result never exceeds the exact value, so a
gain or a coefficient built from it never rounds up, and its relative error is below ``2^-14``
(the model's exhaustive sweep finds at most ``2^-15.6``).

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
(7), the two halves of ``m s`` (8) and ``t`` with ``r`` (9), the two halves of ``y0 r`` (10), and
``y1`` with the clamp (11). Stage 12 is the output register. Every multiplier is split into two
partial products of about 18 by 10 bits, each of which fits one cycle at 694 ps.
