Port registers, port hold and the ECO's hold buffers
====================================================

Finding
-------

The whole sign-off of commit bda0add failed one item of clocks:

.. code-block:: text

   fail port_skew/func/SS/clk: u_buffer_0.u_sram_h1_m0.macro_enable$_SDFF_PP0_ 39.6 ps from the
   mean (304.3 ps), limit 34.7 ps

The register drives the chip enable of one SRAM in the middle of the die. The flow's timer, on
the routed database of that commit, gives the port path that makes it a port register:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_buffer_0.u_sram_h1_m0.macro_enable$_SDFF_PP0_
   Fanout  Delay   Time   Description
                   0.0   clock clk (rise edge)
           351.5  351.5   clock network delay (propagated)
           347.0  698.5 v input external delay
        1    2.9  701.4 v scan_in[0] (in)
        1   22.3  723.7 v input16317/Y (BUFx2_ASAP7_75t_L)
        1   29.5  753.2 v hold24965/Y (BUFx4_ASAP7_75t_L)
        ...           (four more hold buffers)
        1   23.5  898.7 v hold24970/Y (BUFx2_ASAP7_75t_L)
            0.1  898.8 v u_buffer_0.u_sram_h1_m0.macro_enable$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)

It was the first flip-flop of scan chain 0. The chains were cut from one serpentine over the
whole die, so every chain began and ended wherever a cut fell, and each scan input and output
reached a register up to 213 um from the south edge where the scan pins are. That register sat
beside its SRAM, on the SRAM's branch of the tree, 39.6 ps after the mean.

Two more faults were found on the way. The flow's port timing did not match sign-off's: the
constraints pick one reference register for both corners when both are loaded, while sign-off
picks one at each corner alone. On the routed database of commit bda0add, the hold of phy_ready
into ``u_output.port_data_n[49]`` read 18.5 ps at FF against the flow's reference and 1.2 ps
against the register nearest the fast-corner mean, where sign-off read 2.5 ps. Second, the ECO's
repair of 11 failing hold ends added 977 buffers on 953 nets, 898 of them at the scan inputs of
chain flip-flops whose hold slack was 9 to 15 ps. Runs of the ECO stage alone on the same routed
database gave 305 buffers for 9 failing ends with the repair's hold margin at 0, and 1,028 for 6
with the margin at 3 ps and no scan-input margin. The repair pads ends that meet hold narrowly
unless its margin is below zero (tools/README.rst names the step).

Fix
---

* Scan chains (``flow/scan_stitch.tcl``): the ``clk`` flip-flops are sorted by their angle from
  the middle of the south edge and cut into 15 sectors of equal count. Each chain runs out through
  one half of its sector and back through the other, so its first and last flip-flops are the
  ones nearest the scan pins. Chain 15 (the 229 ``aclk`` flip-flops) loops the same way, but those
  flip-flops are all in the register file at the north edge.
* Port hold (``flow/port_timing.tcl``): after the tree and in the ECO stage, each port gets a
  second minimum delay from the register nearest the fast-corner mean, 3 ps tighter after the tree
  (the tree stage repairs with 5 ps on top) and 8 ps tighter in the ECO stage.
* ECO repair: the hold margin stands at -0.01 ps, so only failing ends are repaired, and the
  ports get their margin from the step above.

Results
-------

Port registers by group (``make port-registers``), distance of the register's centre from the
die edge that holds the group's pins:

.. list-table::
   :header-rows: 1

   * - Group, edge
     - Registers
     - Commit bda0add, mean and most
     - This layout, mean and most
     - Farthest on this layout
   * - csi, west
     - 159
     - 3.4 um, 41.9 um
     - 3.6 um, 42.9 um
     - ``u_ingest.queue_count``, ``csi_tready`` and the ingest clock gate (from csi_tvalid)
   * - phy, east
     - 68
     - 84.4 um, 117.5 um
     - 81.9 um, 119.9 um
     - ``u_output.taken``, ``port_valid_n`` and ``port_data_n``
   * - axil, north
     - 232
     - 41.1 um, 52.0 um
     - 40.2 um, 52.5 um
     - ``u_regs.limit`` (from the write address decode)
   * - scan, south
     - 32
     - 112.1 um, 213.4 um
     - 21.1 um, 177.3 um
     - chain 15's ends in ``u_regs`` (177.3 and 163.8 um), then 43.3 um
   * - reset, south
     - 2
     - 120.3 um, 126.2 um
     - 107.1 um, 107.3 um
     - ``u_reset_pipe`` stages 1 and 4

The scan ports' registers now sit at the south edge, except chain 15's, whose flip-flops are all
in the register file by the north edge. The PHY port flip-flops sit 82 um on average from the
east edge, because the placer keeps them near the output unit's holding registers that feed
them; their setup budget (451 ps of 694 outside) leaves room for the wire, and they pass
sign-off's port-register judgment. The reset pipe's first stages sit 107 um from the south
edge, next to the logic they reset.

ECO stage on the new layout: the routed database met hold everywhere with the ports' 8 ps
margin (worst 4.3 ps with the margin, aresetn 7.1 ps and phy_ready 7.8 ps before it), so the
repair added no buffer; 207,441 cells other than fill and decap before and after, against
206,346 and 207,323 at commit bda0add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit bda0add
     - This layout (flow, commit a84b3f1)
   * - Setup after the ECO, flow
     - +15.0 ps
     - +4.3 ps
   * - Hold after the ECO, flow
     - +6.8 ps
     - +4.3 ps (ports with 8 ps of margin)
   * - Hold buffers added by the ECO
     - 977 on 953 nets
     - 0
   * - Hold buffers after the tree
     - 7,417
     - 7,348
