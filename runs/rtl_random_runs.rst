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

The next section builds the netlist that the last paragraph of this one left out.

Third look: the cut index on a laid-out netlist, and the RTL's names
--------------------------------------------------------------------

Each run below is the check alone (signoff 1.6d, ``--only rtl -v``, its own ``--out``), with no
``[[retimed]]`` entry, on a layout that ``make eco`` (8 threads) built in a separate work tree
from the release flow with the synthesis read changed to cut indexes to the arrays' bounds.
That flow gave 208,649 cells, setup +3.8 ps and hold +3.1 ps at its last report; the
sign-off timer (``--only slack``) read setup +4.8 ps and hold +0.7 ps on it, all 36 items
passing.

.. list-table:: RTL check runs alone on laid-out netlists with the cut index, signoff 1.6d
   :header-rows: 1

   * - netlist
     - result
   * - cut index, synthesis names
     - 79 of 34,603 registers differ or pair with nothing, 1,501 s. The tree's length register
       is ``u_qr.tree_length`` in the check's reading of the RTL, where the tree drives its
       output port, and ``u_qr.u_tree.length`` in the netlist: neither side's six bits found a
       partner, nor did one input-length bit (RTL ``u_qr.u_tree.in_length[41]``, netlist
       ``[1][5]``). The QR exponents, nonzero flags and shift that the length feeds were left
       unmatched behind them. Every scaler register matched.
   * - the same layout, with those 54 flip-flops renamed after the RTL in the DEF and the
       synthesized netlist (the renaming that ``scripts/rtl_register_names.py`` now does)
     - passes, 7 of 7 items, 1,999 s: 28,412 of 34,609 registers' next states proved, 0
       differences in 64 random runs of 20,000 cycles, and a note that 6,197 of 105,665 compare
       points rest on the random cycles (multiplier products and the ingest's sums)

How the check pairs registers was not read from the command. By inference from these runs, it
pairs flip-flops by name where the names agree and otherwise by some other means, which failed
on different bits of the same registers in different netlists (two or three input-length bits in
the second look, one and the length register here). Names that are the RTL's own take the
guess away. The check's reading writes the input lengths as one word with element 0 in the
top bits: its unpaired ``[41]`` matches the netlist's ``[1][5]``, at (8 - 1 - 1) x 6 + 5.

What changed in the flow, from these runs:

- synthesis reads the RTL with the cut index (``tools/README.rst``, section *Synthesis settings
  tried for the RTL check*);
- ``scripts/rtl_register_names.py`` renames the tree's 48 input-length flip-flops to
  ``u_qr.u_tree.in_length[k]``, k = (7 - l) x 6 + b, and its 6 length flip-flops to
  ``u_qr.tree_length[b]``, right after synthesis, so every later stage carries the names.
  Only instance names change; ``tests/test_rtl_register_names.py`` (in ``make test``) checks the
  bit order by the flip-flops' connections and fails on a missing or already taken name, and it
  failed on a copy of the script with the element order turned round;
- the equivalence runs hand the checker a copy with the synthesis names back, since its hints
  from synthesis use them (``make equivalence`` proved the renamed netlist's copy in about a
  minute, where the renamed netlist itself was still being searched after 17 minutes);
- the routed proof reads its reference with the cut too. Read as the standard does, the proof
  of the cut-index final netlist found no relation for 13,370 registers and gave up after
  3,156 s (inconclusive, exit 2), so a proof of the cut against the standard by the equivalence
  checker was not obtained. With the cut, ``make equivalence-routed`` proved the final netlist
  in about 90 s;
- in its place, ``make formal-scaler-index`` proves that the scaler's two writes never pass
  their arrays' ends from reset, which is the only place where the cut and the standard differ
  (``doc/checks.rst``, section *Scaler write indexes*); it passed in 7 s at eight and at four
  lanes and failed on a copy of the RTL whose step is not cleared on the way into ROOT;
- ``signoff/jtp.toml`` has no ``[[retimed]]`` list, and the check's pending row is gone.

The check was then run alone once more on the layout that the committed flow builds (renaming
at synthesis, final DEF equal to that of the closing run): it passed, 7 of 7 items, in 2,047 s,
with 28,423 registers' next states proved and 0 differences in the random runs. The figures of
the whole run on the new flow are in its own record.
