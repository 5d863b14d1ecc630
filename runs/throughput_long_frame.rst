Throughput in a sustained frame
===============================

The bench's new ``long_frame`` run sends one frame of 1,000 tone groups at full CSI and PHY rate
and measures it from its first CSI beat to its last PHY beat. On the RTL of the freeze (commit
f0d623e, bench at commit 418f123) it failed, where the workload run of 64 tone groups had
passed with 252, and 253 once its division rounded up.

.. code-block:: text

   FIGURE long_frame_cycles 259447
   FIGURE long_frame_cycles_per_precoder 259
   BENCH FAIL: the 1,000-tone-group frame took 259447 cycles, 180 us or more (test long_frame, clk edge 259544)

Diagnosis
---------

The 32-tone-group intervals at the PHY were 8,412 to 8,514 cycles, 263 to 266 a tone group, for
buffers 1 to 17, while the QR array alone runs at 240. The bench offered CSI beats without gaps,
and ``csi_tready`` was low for 181,942 cycles, so the ingest waited for free buffers. A buffer
drains only when its last tone group is scaled, and the scaler gets only the compute port slots
that the QR array leaves. Those come in short runs after each window, so a four-pass job took
about 263 cycles against its 214 without waits, as the scaler's unit bench had shown with the QR
program replayed (268). In the workload's frame of two buffers the scaler catches up once the QR
array has finished, which hid its rate.

Fix
---

The compute port now marks a scaler request that a slot start refused (``scaler_waiting``), and the
solve gives the next slot up to it (``cp_yield`` of the QR array). The windows keep their fixed
program. The change is three signals in ``jtp_compute_port``, ``jtp_qr`` and ``jtp_top``, at commit
fde44b4. The QR unit bench now asks the solve to yield at random in three runs and still matches
the model bit for bit at 8 and 4 lanes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload, cycles a tone group
     - Long frame, cycles
     - Long frame, time
     - Long frame, cycles a tone group
   * - f0d623e (freeze)
     - 253
     - 259,447
     - 180.2 us: fails
     - 259
   * - fde44b4 (solve yields)
     - 238
     - 241,225
     - 167.5 us
     - 240

Synthesis of commit b2078c1 gives 178,756 cells against 179,828. The layout of that commit is in
the record of its sign-off run.
