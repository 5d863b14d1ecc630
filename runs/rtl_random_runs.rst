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
