Four more draws of the DRC deck: run drcdraws1
==============================================

The sign-off command runs the kit's deck on a draw of 124 of the die's 616
windows, and ``--seed`` draws others. The drc check ran alone four times
(``signoff run --only drc --seed N``, each with its own ``--out``) on the final
layout of run final6, the layout that run signoff1 signed off. Seed 1 ran on the
session's build of that layout and seeds 2 to 4 on the clean checkout of
run signoff1; both hold the same routed database.

=====  =======  ==========  ==================  ===============  =====================
Seed   Cores    Time        Windows             Judged markers   Stock-rule markers
=====  =======  ==========  ==================  ===============  =====================
1      4        2,823 s     124 of 616          0                127,941 (15 rules)
2      3        3,358 s     124 of 616          0                128,193 (15 rules)
3      3        3,416 s     124 of 616          0                128,440 (15 rules)
4      4        2,289 s     124 of 616          0                125,844 (15 rules)
=====  =======  ==========  ==================  ===============  =====================

.. code-block:: text

   PASS  drc   3 of 3 items passed, 2289 s
         gds/wires: 0 wires, vias or pins of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 258 rules
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
         note: 125844 markers lie in 15 rules that stock blocks break too, and are not judged

Every draw passed with no marker outside the rules that stock blocks also
break. The check reports how many windows a draw holds but not which ones, so
how far the five draws (these four and signoff1's) overlap, and so how many of
the 616 windows were checked at least once, is not known; five independent draws
of 124 would leave about a third of the windows unchecked. The new layout of the
second RTL freeze has not been through these draws.
