First routed ECO
================

The ECO stage (``flow/eco.tcl``) was first run on the routed database of commit f8881f6, whose
netlist had about 165,000 cells. That database had been reported at -48.1 ps of setup slack at SS
and 2.7 ps of hold slack at FF after routing.

Routed timing
-------------

The route stage's last report was meant to read the extracted wires. The extraction did not
reach the timer, which gets extracted parasitics only through a SPEF file, so that report
repeated the global-route estimate. Read on the extraction, the routed design stood at -52.4 ps
of setup slack (TNS -12,285 ps) and 0.9 ps of hold slack.

The route stage and the ECO now write the extraction to a SPEF file and read it back before they
report. The paths were the same as at placement (the QR array's lane length logic and the
``phy_ready`` path), so wires were not the cause.

ECO
---

The ECO takes the fill out, sizes and buffers on the extracted wires, reroutes the touched nets,
extracts again and keeps each round only if it gains. It then fills the rows again, mends the
router's markers and writes ``final.odb``, ``final.def`` and ``final.v``.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Cells without fill
     - Router markers
   * - Routed
     - -52.4 ps
     - -12,285 ps
     - 0.9 ps
     - 198,481
     - 0
   * - After the ECO (2 rounds kept, the third changed nothing)
     - -32.8 ps
     - -7,424 ps
     - 2.3 ps
     - 200,025
     - 0

The stage took 10 minutes on 6 threads. It cannot mend setup paths that miss by 30 ps inside the
units, so the RTL of that commit could not meet timing after routing. Sign-off checks were not run
on this database.
