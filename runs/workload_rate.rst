Sustained rate in the workload run
==================================

Finding
-------

The workload run measured 238 cycles a tone group between the ends of a two-buffer frame (64
tone groups). That interval ends on the frame's last buffer, whose scaler catches up once the QR
array has finished, so a design whose scaler falls behind still passed. With the solve's slot
rule turned off (``scaler_waiting`` held at 0 in the compute port), the old workload passed at
253, while the 1,000-tone-group frame of the ``long_frame`` run drained at 263 to 266. Only
``long_frame`` saw the slot rule, and it is not in the sign-off bench list, so a mutant that
turns the rule off survived the mutant check.

Fix
---

The workload now sends one frame of five full buffers (160 tone groups) at full CSI and PHY
rate. ``cycles_per_precoder`` is taken between the first PHY tone groups of the second and the
fourth buffer (tone groups 32 and 96), divided by 64 and rounded up, and the run fails above
2,048/LANES = 256. The first buffer's start-up and the last buffer's catch-up are left out, and
the fifth buffer keeps the QR array busy while the fourth is scaled.

Results
-------

Both runs used ``tests/run_bench.sh verilator workload``; the slot-rule mutant ran on a copy of
the RTL outside the repository.

.. code-block:: text

   slot rule off:
   tone group 32 out 8440 cycles after tone group 0
   tone group 64 out 8514 cycles after tone group 32
   tone group 96 out 8460 cycles after tone group 64
   FIGURE cycles_per_precoder 266
   BENCH FAIL: 266 cycles a precoder between tone groups 32 and 96, above 2,048/LANES = 256

   RTL of commit fde44b4:
   tone group 32 out 7680 cycles after tone group 0
   tone group 64 out 7680 cycles after tone group 32
   tone group 96 out 7680 cycles after tone group 64
   FIGURE cycles_per_precoder 240
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Workload
     - Tone groups
     - RTL
     - Slot rule off
   * - Before: ends of two buffers
     - 64
     - 238
     - 253, passes (earlier run, not repeated)
   * - After: second to fourth buffer
     - 160
     - 240
     - 266, fails

Every PHY word of the mutant matched the model, so the figure alone catches it. The sign-off
bench took 132.3 s before and 136.1 s after (the simulations 2.21 s and 2.70 s; the rest is the
build). ``signoff run --only mutants`` on the new bench kept the same survivors as before (26 of
30 and 15 of 20); its draw does not pick the slot rule, so the mutant above was run by hand.
The longer workload also sets the activity for the power figure and the length of the gate-level
runs, which the whole sign-off of the closing layout measures.
