Top check at SS: the scan_out[2] arc miss traced to the check's own path choice (run top1)
==========================================================================================

Run top1 read the views of run final9's layout, rebuilt from commit 0dd3570
(its flow slack, +13.3 ps setup and +5.0 ps hold, and the old check's figures
equal run final9's), with the top check of commit 3bc36b5 and with the
corrected check. The old check failed at SS on the
clock-to-output arcs of ``scan_out[2]`` (-5.7 ps late, +5.8 ps early, against
a tolerance of 5.0 ps). The corrected one passes at SS and FF, with every arc
of the 208 ports within 1.0 ps.

Cause
-----

The suspected cause, a delay that the model writer does not derate or does
not see (such as the wire from the chain's last flop to the port buffer), was
checked first and is not the cause. The block's own paths to ``scan_out[2]``
were reported point by point in the session that writes the model. The last
link is short (2.4 ps of wire from the flop's QN to the port buffer, 1.0 ps
from the buffer to the port), and every cell and wire carries the 1.05 and
0.95 derates. The model's arcs, looked up at the model's own conditions (no
clock slew, 10.14 fF in all), are the same paths' delays without derates:

==============================  ============  ============  ==============
Arc                             Model table   With derate   Block's own
==============================  ============  ============  ==============
Late, falling output            454.7 ps      477.5 ps      476.7 ps
Late, rising output             448.5 ps      470.9 ps      (not the latest)
Early, rising output            427.1 ps      405.8 ps      405.8 ps
Early, falling output           433.4 ps      411.6 ps      (not the earliest)
==============================  ============  ============  ==============

The model was right within 0.8 ps. The top check compared the block's latest
arrival with the arrival of the top's worst-slack path, which took the rising
arc. The kit flop that captures the port in the top has a setup time about
20 ps longer for a rising D than for a falling one at SS, more than the 6.5 ps
between the two arcs, so the rising path had the worse slack (218.6 against
232.0 ps) although the falling one arrives later. The early side took the
falling arc in the same way through the flop's hold times. The block's own
timing has a port delay that is the same for both transitions, so its worst
path is always the latest or earliest one. The miss therefore moved with the
chain end, which sets how far the two arcs of a port lie apart.

Fix
---

The top check now compares each output arc at the latest arrival over both
transitions for setup and the earliest for hold, and each input arc at the
earliest required time for setup and the latest for hold. The port budgets of
its second pass are set from the worst-slack paths as before. Conditions and
tolerance are unchanged, and ``make check-top-bad`` still catches the
obstruction in the notch and the setup arc made 20 ps later.

Every scan_out arc (model less own, late / early, ps):

=============  ===============  ===============  ===============  ===============
Port           SS, old check    SS, new check    FF, old check    FF, new check
=============  ===============  ===============  ===============  ===============
scan_out[0]    +0.7 / -0.1      +0.7 / -0.1      +0.2 / -0.0      +0.3 / -0.0
scan_out[1]    -2.2 / +1.7      +0.5 / -0.6      -1.1 / -0.1      +0.4 / -0.1
scan_out[2]    -5.7 / +5.8      +0.8 / -0.1      +0.4 / +0.5      +0.4 / -0.0
scan_out[3]    +0.8 / -0.1      +0.8 / -0.1      -0.2 / -0.1      +0.3 / -0.1
scan_out[4]    -1.1 / +1.5      +0.8 / -0.5      +0.4 / +3.1      +0.4 / -0.2
scan_out[5]    +0.7 / -0.1      +0.7 / -0.1      +0.3 / -0.1      +0.3 / -0.1
scan_out[6]    +0.7 / -0.1      +0.7 / -0.1      -0.6 / -0.1      +0.3 / -0.1
scan_out[7]    +0.7 / -0.1      +0.7 / -0.1      +0.5 / -0.0      +0.5 / -0.0
scan_out[8]    +0.1 / +1.2      +0.7 / -0.2      +0.2 / -0.2      +0.4 / -0.2
scan_out[9]    +0.4 / -0.4      +0.4 / -0.4      +0.4 / +2.3      +0.4 / -0.3
scan_out[10]   -2.3 / +3.0      +0.8 / -0.1      +0.5 / -0.0      +0.5 / -0.0
scan_out[11]   -0.9 / +1.2      +0.7 / -0.5      +0.4 / +1.1      +0.4 / -0.3
scan_out[12]   +0.8 / -0.2      +0.8 / -0.2      +0.3 / -0.1      +0.3 / -0.1
scan_out[13]   +0.4 / -0.3      +0.4 / -0.3      +0.4 / +1.6      +0.4 / -0.2
scan_out[14]   +0.1 / +0.0      +0.5 / -0.2      +0.3 / -0.2      +0.3 / -0.2
scan_out[15]   +0.1 / -0.3      +0.1 / -0.3      +0.4 / +0.4      +0.4 / -0.0
=============  ===============  ===============  ===============  ===============

Over all 208 ports the largest difference fell from 5.8 ps (``scan_out[2]``)
to 1.0 ps (``depth_tdata[24]``) at SS, and from 4.4 ps (``reg_rdata[25]``) to
0.5 ps at FF. The remaining offset of up to 1 ps is the load and slew
interpolation of the model's tables.

The top check's report now lists every port's two differences, so that a
later layout can be compared port by port.
