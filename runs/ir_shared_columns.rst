IR drop with a shared bump column
=================================

The whole sign-off run of commit 2c827cf failed its IR check on VSS, and a second IR check with the
feed points written again for the frozen outline read the same (commit 6c069d8). The four worst
points were the VSS pins of the four corner SRAMs.

.. code-block:: text

   FAIL  ir  1 of 2 items passed
   drop/VSS  2.6069% (18.2 mV) at u_buffer_0.u_sram_h1_m0.u_macro (8.36, 21.24), limit 2.5%
   drop/VDD  1.35%

Diagnosis
---------

The lattice put VDD and VSS on alternate points of a 20 um grid in both directions, so each rail
had a 40 um array and the VSS array was offset by 20 um in x and y. Its outermost columns stood at
32 um from the west and east edges, against 12 um for VDD, and a corner SRAM's VSS pins were
about 24 um from the nearest VSS bump. SRAMs next to a VSS column read 9 to 11 mV, so the drop
followed the distance to the column and not the grid over the macros.

Fix
---

The two arrays now share their columns, 40 um apart, and alternate on lines 20 um apart (VDD on
the even lines). Both rails reach to 12 um of the west and east edges. VSS gains a column, with 45
bumps against 40. The landing shrinks from 20 um to 18 um, so that the landings of the two rails in
a column stay 2 um apart. Only ``scripts/bumps.tcl`` and the feed points that it writes changed,
so the layout, grid and track shares are those of commit 2c827cf.

The check was run again on the database of the sign-off run of commit 2c827cf, with
``signoff run signoff/jtp.toml --only ir`` and the new ``scripts/bumps.toml``.

.. code-block:: text

   PASS  ir  2 of 2 items passed, 2513 s
   note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 170 points of power.sources
   Worstcase IR drop: 9.57e-03 V   Percentage drop: 1.37 %   (VDD)
   Worstcase IR drop: 1.15e-02 V   Percentage drop: 1.64 %   (VSS)

.. list-table::
   :header-rows: 1

   * - Lattice
     - VDD worst
     - VSS worst
     - Worst VSS point
   * - Arrays offset in x and y, 20 um landing
     - 1.35%
     - 2.61% (18.2 mV)
     - corner SRAM (8.36, 21.24)
   * - Columns shared, 18 um landing
     - 1.37% (9.6 mV)
     - 1.64% (11.5 mV)
     - SRAM between two columns (33.2, 194.8)

The whole sign-off run that follows this change repeats the check on a clean rebuild.
