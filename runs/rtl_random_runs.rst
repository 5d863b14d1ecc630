The RTL check's random runs
===========================

Finding
-------

The sign-off command's register-by-register RTL check compares the final netlist with the RTL.
Where synthesis moved registers, the configuration lists them under ``[[retimed]]``, and what
they feed is compared over 64 random runs of 20,000 cycles, which must move some of it. On the
layout of commit a84b3f1 the check ended in an error in the whole run and in a second run of the
check alone. The layout was rebuilt from commit 82a08f4 (the flow of a84b3f1; the ECO again
reported 207,441 cells and +4.3 ps) and the check run alone once more:

.. code-block:: text

   signoff run signoff/jtp.toml --only rtl -v --out build/signoff/rtl_diag
   OPEN  rtl          0 of 1 items passed, 3508 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_qr.u_tree.length[0],
           u_qr.u_tree.length[1], u_qr.u_tree.length[2] and 323 more); check the design's clocks
           and each reset's level
           note: compared only with scan_en = 0

The registers that did not change are the QR array's bit-length, exponent, nonzero and shift
registers and the scaler's gain and square registers: they move only while the QR array or the
scaler works on a job.

Cause, by reasoning from the RTL (not by a run)
-----------------------------------------------

A job reaches the QR array only when the sequencer holds a closed buffer with at least one
written tone group. The ingest writes a tone group only after 64 beats in one frame with
``csi_tlast`` on the 64th beat alone: a ``tlast`` before it, or a missing one at it, drops the
tone group, and a beat with the start flag (``csi_tuser[0]``) starts it again from beat 0. With
each input bit drawn at random every cycle, a tone group needs some 63 beats in a row without
``tlast`` and without the start flag, so no run of 20,000 cycles is likely to give one, and the
QR array and the scaler stay idle. The hint about clocks and resets does not apply: both resets
are listed at their active-low level, and the two clocks are the design's.

Why the same RTL, ``[[retimed]]`` list and configuration passed this check on commit bda0add was
not established. Whether the command's random runs start from reset or from a random state was
not read from the command: its report and folder give no more than the lines above.

What stands in
--------------

The check is listed in ``signoff/pending`` as a limit of the command (its reason starts with
``tool:``). The equivalence checker's proof of the final netlist against the RTL from reset
(``make equivalence-routed``) stands in. It compares every register and output with the scan
outputs removed and ``scan_en`` held at 0, and ``make test-equivalence-routed`` shows it failing
on a copy of the netlist with one gate swapped. ``make signoff`` now runs it after the project's
checks.

Second look: the register comparison without ``[[retimed]]``
--------------------------------------------------------------

The check was run again, alone, with the same command version (signoff 1.6d) on the layout that
``make eco`` rebuilds from commit da57120 (the release layout: final DEF md5 4855e8ac…), each run
with its own ``--out`` under ``build/signoff``. Where the configuration differed from
``signoff/jtp.toml``, an uncommitted copy was used; none of these copies is part of the project.

.. list-table:: RTL check runs alone, signoff 1.6d
   :header-rows: 1

   * - netlist
     - ``[[retimed]]``
     - result
   * - release layout
     - as committed
     - the same error as in the release run, after 3,890 s (the ``tool:`` row matched)
   * - release layout
     - scaler entries only
     - 399 registers differ (``u_qr.exponent``, ``nonzero``, ``norm_shift`` and the tree's
       length); 271 registers pair with nothing, 2,091 s
   * - release layout
     - none
     - 264 of 34,609 registers differ: ``u_scaler.gain`` (128 bits) and ``u_scaler.square_mant``
       (136 bits) alone; every other register is proved or left undecided (6,208 undecided,
       mostly multiplier products), 1,888 s
   * - synthesized netlist of the release, unplaced
     - none
     - 270 differ: the same scaler registers, and three bits of ``u_qr.u_tree.in_length`` pair
       with nothing, 1,998 s
   * - synthesized with the write index cut to the array's bounds, unplaced
     - none
     - 6 differ: ``u_qr.u_tree.length``, only because two bits of ``u_qr.u_tree.in_length``
       (``[23]`` and ``[41]`` in the check's reading of the RTL) pair with nothing; the scaler
       registers all match, 2,015 s
   * - synthesized with array bits named as the check names them, with and without the cut
       index, unplaced
     - none
     - 137 and 327 differ, and 141 and 135 registers of the scaler's lanes pair with nothing, so
       this naming is no remedy, about 1,600 s each

Findings, each from the runs above:

- The QR entries of the ``[[retimed]]`` list were not needed: with no list at all, no QR
  register of the release layout differs from the RTL (some are left undecided, for the random
  runs). The entries only moved the check's pairing.
- The 264 scaler registers that differ are written at the index ``step * 8 + n`` of eight-entry
  arrays. At eight lanes, ``step`` is 0 in every state that reset reaches, so the index never
  leaves the array there. From a free start state with a nonzero ``step``, the standard drops
  the write and so does the netlist, while the check's reading of the RTL evidently writes
  another word: the same registers match once synthesis also cuts the index to the array's
  bounds, which the standard does not do (inferred from the runs; the command's reading was not
  read). This part of the error is a difference in the command's reading of the
  RTL, in states that reset never reaches; the equivalence proof from reset covers it.
- The QR tree's input lengths are written as a whole array. The check reads them as one word of
  48 bits and the netlist keeps them by element; two or three of the eight bit-5 registers then
  find no partner, and the tree's length registers behind them can't be proved.
- Any ``[[retimed]]`` entry sends what its registers feed to the random runs, and those never
  start a job (the cause above). So no list of retimed registers can pass on this design, and
  with no list the two differences above remain.

The synthesis settings of these runs are in ``tools/README.rst`` (section *Synthesis settings
tried for the RTL check*). A layout of the netlist that names array bits as the check does was
also taken through ``make eco`` (8 threads) in a separate work tree: 208,624 cells, flow setup
+5.6 ps and hold -1.8 ps at its own last report. It was not signed off, and that naming is no
remedy (table above).

Not done: a netlist that cuts the write index and keeps the tree's input lengths paired was not
built, laid out or taken through a whole sign-off. Each layout change needs a whole sign-off of
about four and a half hours.
