Scan shift: reg_clk latency and the scan enable tree
====================================================

The sign-off run on final2 failed two things that the flow's functional
constraints hide. In scan shift both clocks come from the tester in phase, so
the paths from the register port into the core are timed for hold. The reg_clk
tree was 125 ps long and core_clk's 326 ps, and the difference showed at every
corner:

.. code-block:: text

   Startpoint: u_reg_port.cross_req$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_reg_bridge.u_req_sync.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       0.1256 ^ u_reg_port.cross_req$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.3261 ^ u_reg_bridge.u_req_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0966   slack (VIOLATED)

The clock tree stage now puts buffers ahead of the reg_clk tree until its
registers' mean arrival at SS is within 10 ps of core_clk's. Eight BUFx4 did it
(350.5 ps against 353.1 ps).

The functional constraints also hold scan_en at 0, which takes its whole buffer
tree out of the repairs' view. At SS, 148 pins of that tree, most of them in
cluster 1, saw up to 439 ps of slew, against 320 ps in the Liberty. The repairs
after the tree and at global route now lift that constant while they run. After
extraction the worst scan enable pin had 289 ps at SS.

==============================  ============  ============  ============
Figure                          cts6          route4        final3
==============================  ============  ============  ============
WNS setup, ps                   +3.4          +15.2         +18.5
TNS setup, ps                   0.0           0.0           0.0
WNS hold, ps                    +10.0         +10.0         +7.4
Hold buffers added              3,693         2,366         none
Edges over adjusted capacity    not routed    78            78
Router violations               not routed    0             0
Design area, um2                28,918        29,127        29,127
==============================  ============  ============  ============

Global route before repair read -1.9 ps of setup and +2.4 ps of hold, and the
detailed route took 35 s. The GDS holds 251 of the kit's cells and the two
fakeram black boxes.

The sign-off subset on final3 (``--only slack,electrical,clocks,routing,placement,macros,grid``)
passed placement, grid, macros, electrical and routing. The clocks check had not
finished its slow-corner run after 15 minutes and was stopped, so it is
unchecked. Slack passed 34 of 36 items. In the functional mode setup came to +23.7 ps at SS, and hold to +18.0 ps
at SS, +11.0 at TT and +7.1 at FF. Two shift hold items still fail on one
crossing:

.. code-block:: text

   fail hold/shift/TT: -0.001071 ns, u_reg_core_registers.irq$_DFF_P_/QN to u_reg_port.u_irq_sync.stage1$_DFF_P_/D; 2 of 33998 endpoints miss
   fail hold/shift/FF: -0.007171 ns, u_reg_core_registers.irq$_DFF_P_/QN to u_reg_port.u_irq_sync.stage1$_DFF_P_/D; 5 of 33998 endpoints miss

The delay buffers match the trees' means at SS, but the reg_clk chain and the
core_clk tree do not scale alike, so a few core_clk to reg_clk paths miss at the
faster corners. The flow repairs hold in the functional mode alone, where these
paths have none. A hold repair that also loads the shift constraints, or a few
hold buffers on those five ends, is the next step. The DRC and LVS decks, power,
IR and the gate-level simulation were not run on this layout.
