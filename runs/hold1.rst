Hold buffers by endpoint class: run hold1
=========================================

``make hold-classes`` (scripts/hold_classes.py) follows every chain of hold
buffers in the final netlist to the pins it delays and puts the chain in the
first class that one of them falls in. It read the netlist of run final6 (the
layout of run signoff1), with the clock tree stage's DEF to tell the two stages
apart, in 5 s.

.. code-block:: text

   class                          cts     route     total
   SRAM inputs                     28        47        75
   scan inputs in shift          2986      1816      4802
   crossings                       22        30        52
   other                          616       738      1354
   all                           3652      2631      6283
   chains 5157

Three quarters of the hold buffers sit on scan inputs. In shift both clocks run
in phase at 100 MHz, and a chain passes from each flop's QN straight to the
next flop's SI, so every link whose capture flop is clocked later than its
launch flop needs delay at FF. The SRAM inputs take only 75 buffers, because
the tree builder clocks each SRAM from its own buffer no later than the flops'
mean.

Hold repair keeps 10 ps beyond the specification's 10 ps hold uncertainty. In
run signoff1 the flow's estimate after global routing read +10.0 ps, the final
extraction +8.5 ps and sign-off +8.4 ps at FF, so 1.6 ps of the margin was
used between the estimate and sign-off. The margin stays while the layouts
are made with the stand-in router (tools/README.rst), whose estimate against
sign-off has not been measured yet; the record of the next sign-off run gives
that gap.
