IR drop and the bump lattice
============================

The grid estimate (``make ir-estimate``, typical corner, activity 0.2 on every net, 4 mW for each
SRAM) was run on the clock tree database of the netlist synthesized from commit a73303d
(171,007 cells, 273 mW). Its worst VDD drop was over the 17.5 mV limit.

.. code-block:: text

   Total power      : 2.73e-01 W
   Worstcase IR drop: 2.08e-02 V     (VDD)
   Percentage drop  : 2.98 %
   Worstcase IR drop: 1.63e-02 V     (VSS)

Diagnosis
---------

The worst VDD points were the top row of the register file gap at its east corner (217 um,
213.6 um), where two SRAM clock buffers sit, and the drop was above 10 mV along the whole top
edge. The worst VSS points were along the bottom edge. The bump lattice had ten lines on a die
213.84 um tall. VDD takes the even lines and VSS the odd ones, so the last VDD line stood 37 um
below the top edge and the first VSS line 37 um above the bottom edge. Everywhere else the drop
stayed under 13 mV, so the grid itself was not the limit.

Fix
---

The bump script now gives the lattice an odd number of columns and lines (11 lines and 17 columns
on this die), so that each rail's array is centred on the die as well as the lattice. VDD then has
54 bumps and VSS 40. The grid is unchanged, so the track shares stay as they were.

.. list-table::
   :header-rows: 1

   * - Lattice
     - VDD worst
     - VSS worst
     - VDD average
     - VSS average
   * - 10 lines, 17 columns
     - 20.8 mV
     - 16.3 mV
     - 4.8 mV
     - 5.6 mV
   * - 11 lines, 17 columns
     - 9.5 mV
     - 13.3 mV
     - 4.1 mV
     - 5.4 mV

Both rails are now within 2.5% of 0.7 V in the estimate. The activity is assumed and the SRAM
model is typical-only, so these are estimates. Sign-off's ir check with the workload's activity
was not run on this database.
