DRC draws on release 1.1's layout: run drcdraws3
================================================

The drc check judges 124 of the die's 616 windows in a draw. It ran alone
fifteen more times on the ECO's layout (``signoff run
signoff/vyatka_dfu-power.toml --only drc --seed N -j 3``, each with its own
``--out``), beside runs signoff4 and release2, at most two at a time. A draw
that was stopped when the machine ran short of memory was run again in full.
``scripts/drc_windows.py`` places each window clip that a draw leaves in its
folder on the die's grid (28 columns of 9.674 um, 22 rows of 9.867 um) and
forms the union. It fails on a folder without clips, an unreadable clip and a
clip that fits no window, and was seen to fail on each. A clip of an empty notch
window fits a group of windows, is reported as undetermined and is never
counted as judged.

Per-draw table
--------------

====  =======  =====  =====  =======  ==========  =====================  ===  =====  ==============  ==================  =============
Seed  Threads  Start  End    Time     Windows     Placed + undetermined  New  Union  Judged markers  Stock-rule markers  drc, verdict 
====  =======  =====  =====  =======  ==========  =====================  ===  =====  ==============  ==================  =============
1     3        03:52  04:18  1,616 s  124 of 616  123 + 1                123  123    0               127,160 (14 rules)  pass, PARTIAL
2     3        04:14  04:42  1,680 s  124 of 616  123 + 1                75   198    0               125,231 (13 rules)  pass, PARTIAL
3     3        04:19  04:47  1,711 s  124 of 616  123 + 1                40   238    0               126,059 (15 rules)  pass, PARTIAL
4     3        04:55  05:23  1,710 s  124 of 616  123 + 1                25   263    0               123,664 (14 rules)  pass, PARTIAL
5     3        04:58  05:27  1,740 s  124 of 616  124 + 0                24   287    0               123,671 (13 rules)  pass, PARTIAL
6     3        05:23  05:54  1,801 s  124 of 616  124 + 0                15   302    0               125,302 (14 rules)  pass, PARTIAL
7     3        05:43  06:15  1,861 s  124 of 616  121 + 3                13   315    0               121,974 (14 rules)  pass, PARTIAL
8     3        05:54  06:23  1,740 s  124 of 616  122 + 2                14   329    0               118,128 (13 rules)  pass, PARTIAL
9     3        06:15  06:44  1,740 s  124 of 616  122 + 2                8    337    0               120,731 (14 rules)  pass, PARTIAL
10    3        06:42  07:09  1,621 s  124 of 616  123 + 1                10   347    0               120,728 (14 rules)  pass, PARTIAL
11    3        06:45  07:13  1,651 s  124 of 616  121 + 3                2    349    0               122,439 (15 rules)  pass, PARTIAL
12    3        07:09  07:35  1,553 s  124 of 616  123 + 1                3    352    0               125,719 (15 rules)  pass, PARTIAL
13    3        07:13  07:37  1,463 s  124 of 616  123 + 1                9    361    0               121,304 (15 rules)  pass, PARTIAL
14    3        07:35  08:00  1,500 s  124 of 616  124 + 0                4    365    0               122,992 (13 rules)  pass, PARTIAL
15    3        07:38  08:02  1,470 s  124 of 616  122 + 2                3    368    0               123,175 (15 rules)  pass, PARTIAL
====  =======  =====  =====  =======  ==========  =====================  ===  =====  ==============  ==================  =============

Four draws were stopped when available memory fell under 6 GB, and each was run again in full later (its row above):

- seed 2: 03:55:02 to 04:04:58, stopped, 5 GB available
- seed 4: 04:42:58 to 04:45:29, stopped, 2 GB available
- seed 7: 05:27:29 to 05:33:59, stopped, 3 GB available
- seed 10: 06:23:00 to 06:32:30, stopped, 4 GB available

Union
-----

368 of 616 windows judged by at least one of 15 draws (28 columns x 22 rows). 248 never judged: 150 that hold layout and 98 of the 99 notch windows that hold none. Of the 517 windows that hold layout, 367 were judged. The one notch window judged (17,13) was placed through the layout because its nearest tap is its own, and a clip there holds only that tap copy and the notch shape.

Never judged, holding layout (column,row, from the lower left):

   0,0 1,0 2,0 4,0 5,0 8,0 9,0 10,0 11,0 12,0 13,0 14,0 15,0 17,0 18,0 26,0 0,1 1,1 4,1 5,1 6,1 10,1 12,1 13,1 14,1 17,1 18,1 26,1 27,1 0,2 4,2 5,2 9,2 10,2 13,2 14,2 17,2 18,2 26,2 27,2 0,3 3,3 4,3 5,3 6,3 9,3 10,3 12,3 13,3 14,3 15,3 18,3 26,3 27,3 0,4 1,4 3,4 4,4 9,4 10,4 13,4 14,4 15,4 18,4 3,5 4,5 9,5 10,5 13,5 14,5 15,5 18,5 0,6 4,6 10,6 14,6 18,6 4,7 9,7 10,7 13,7 14,7 15,7 17,7 1,8 4,8 9,8 10,8 0,9 1,10 3,11 3,12 17,12 18,12 19,12 20,12 21,12 22,12 26,12 0,13 1,13 3,13 4,13 5,13 9,13 0,14 1,14 3,14 4,14 5,14 6,14 9,14 0,15 4,15 5,15 0,16 1,16 4,16 5,16 8,16 9,16 0,17 3,17 4,17 5,17 8,17 9,17 0,18 4,18 5,18 8,18 9,18 0,19 1,19 3,19 4,19 5,19 8,19 1,20 4,20 5,20 6,20 9,20 0,21 1,21 4,21 5,21 6,21 7,21 9,21

Of the 150 windows that hold layout and were never judged, 128 lie mostly (over half their area) under
SRAM macros, 12 are in cell rows that hold only fillers and taps (under 5% logic), 7 are the notch-edge
strips of row 12 (columns 17 to 26) with a 1.5 um band of cells, and 3 hold logic: 1,10 (65% of the area
in logic cells), 3,11 (25%) and 3,12 (22%).

Map (row 21 at the top; digit = draws that judged the window, . never, - never and no layout, ? an undetermined clip may be here):

.. code-block:: text

         0         1         2       
         0123456789012345678901234567
     21  ..11....1.7774659???????????
     20  1.31...31.5435263???????????
     19  ..*...13.163*5694???????????
     18  .161..18..5877964------?????
     17  .14...16..5*9*7*5???????????
     16  ..31..2*..8*866*7----???????
     15  .141..191159959*2---????????
     14  ..4....62.9*****3??-????????
     13  ..3...183.45*95721--????????
     12  424.7443626985868......111.1
     11  323.254158727467887657574886
     10  1.44454767346337577456674436
      9  .367367574438236878455*9*374
      8  1.71.1546..7221162236*977476
      7  1161.2954..52...7.146*8*6356
      6  .131.22531.711.182.557***424
      5  112..1483..21...91.34*9*6956
      4  ..3..4364..52...64.17***6553
      3  .17....56..6....51.2667***..
      2  .131..155..31..15..3596947..
      1  ..21...211.2...34..4*28587..
      0  ...1..12........1..6664445.1

No draw found a judged marker. The union of the fifteen draws judged 368 of
the 616 windows, and the draws stopped there for the session's time, not at 30
draws. They do not cover the die, and more seeds would not either: the draw
favours windows with many signal wires, so the new windows per draw fell from
123 to 3. Five draws judged 287 windows, so the estimate of runs drcdraws1 and
drcdraws2 (a third of the windows left after five independent draws) was too
optimistic.

Unchecked by any draw: 248 windows. 98 of them are notch windows that hold no
layout. Of the 150 that hold layout, 128 lie mostly under SRAM macros, 12 are
rows of fillers and taps, 7 are the strips along the notch's floor in row 12,
and 3 hold logic: windows 1,10 (65% of its area in logic cells), 3,11 (25%) and
3,12 (22%), column and row from the lower left. Those three are the real gap.
