Sign-off timing on the first layout
===================================

The timing group of the sign-off command (``signoff run signoff/jtp.toml --only timing``) was run
on the first full layout, routed from the netlist of RTL commit ab089e5, to see how far the flow's
own timing stands from sign-off's before the RTL was re-pipelined.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 25 ports meet logic with no buffer or pad between: axil_araddr[3],
         axil_araddr[4], axil_araddr[6], axil_araddr[7], axil_awaddr[2] and 20 more
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.040847 ns (at least 0),
         u_qr.g_lane[5].u_lane.total_im[0][0]$_DFFE_PP_/QN to u_qr.g_lane[5].u_lane.length[4]$_DFF_P_/D;
         467 of 69999 endpoints miss, by 3.903 ns in all

Setup at SS in the functional mode misses by 40.8 ps, against 48.1 ps in the route stage's own
report on the same database, so the flow's timing stands within 8 ps of sign-off's. Hold passes
at every corner, and so does the shift mode. The worst paths are the QR lane's bit-length logic
(``total_im`` to ``length``) and ``phy_ready`` into the output's queue counters
(``u_output.queue_count``, -38.0 ps), both in the RTL: the flow cannot mend 30 logic levels in
one cycle. Both were re-pipelined in the RTL after this run.

The port buffer check fails because the flow put no buffer between 25 input ports and their
logic. The layout stages must buffer every port that switches.
