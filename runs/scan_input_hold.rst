Hold at the scan inputs
=======================

Finding
-------

The whole sign-off run on the layout of commit b2078c1 (``make signoff`` with ``SIGNOFF_ARGS="-j 3
--record"``) ran to its end and wrote its figures to ``runs/signoff.csv`` (setup +23.2 ps, hold
-7.5 ps). Its machine was then replaced, and its report and logs were lost with the build folder;
the figures in ``runs/signoff.csv`` from that run were kept. The flow was rebuilt from the same
commit on the new machine, with the same figures (201,090 instances, setup +15.0 ps and hold
+5.7 ps by the flow), and ``signoff run signoff/jtp.toml --only slack,clocks,electrical -j 3`` was
run on it. Electrical passed, clocks passed, and slack failed 6 of its 36 items:

.. code-block:: text

   fail hold/func/SS: -0.005217 ns (at least 0), scan_in[8] to u_scaler.total_power[2][7]$_DFFE_PP_/SI; 1 of 73295 endpoints miss
   fail hold/func/TT: -0.006423 ns (at least 0), scan_in[8] to u_scaler.total_power[2][7]$_DFFE_PP_/SI; 1 of 73295 endpoints miss
   fail hold/func/FF: -0.007538 ns (at least 0), scan_in[8] to u_scaler.total_power[2][7]$_DFFE_PP_/SI; 4 of 73295 endpoints miss, by 0.01226 ns in all
   (the shift mode read the same three figures)

The four endpoints at FF are the first flip-flops of chains 8, 7, 13 and 5 (-7.5, -3.1, -1.3 and
-0.3 ps). Setup in the functional mode at SS and every register-to-register hold path passed.

Diagnosis
---------

Each scan input's budget counts from a reference register at the mean clock arrival
(``at_mean_arrival``, as for every port). The sign-off timer picks that register at each corner
alone on its own extraction: at FF it was a QR lane register clocked at 180.9 ps, while the
failing chain heads sit behind two clock gates at 207.7 ps. The input then arrives 34 ps after
the reference's edge, through the port and one buffer, against 14.6 ps of uncertainty and hold
time after a clock that is 26.8 ps later. The ECO stage read its constraints before the wires
were extracted, with both corners loaded, so it picked another reference register, and read
these paths as met.

Fix
---

The ECO stage (``flow/eco.tcl``, commit bda0add) now picks the reference registers again once the
routed wires are extracted, and sets each scan input's minimum delay 20 ps earlier than the
constraints give before the repair. The setup budget of the scan inputs (347 ps of 694) is left
as it is. The flow's own report before the repair read the scan inputs at -23.6 ps with the
margin, that is -3.6 ps without it, close to what sign-off read (4 ps apart at scan_in[8]).

.. code-block:: text

   eco: scan inputs timed from -clock clk -reference_pin ... and -clock aclk -reference_pin ..., hold margin 20 ps
   worst slack max 15.0
   worst slack min 6.8

The repair found 11 endpoints below its target, inserted 977 hold buffers and resized 84 cells;
the new buffers sit on 953 different nets. Why it spread that far was not analysed; the buffers add 0.2% of cell area and
left setup at +15.0 ps. The layout then has 202,067 instances (SLVT 25.8%), 0 router markers
after the ECO and the fill, and no shape above M7. The sign-off figures on this layout are in
runs record *Sign-off of commit bda0add*.
