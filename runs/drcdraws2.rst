Four more draws of the DRC deck on the second freeze: run drcdraws2
===================================================================

The drc check ran alone four times (``signoff run --only drc --seed N``, each
with its own ``--out``) on the final layout of run final9, which the clean
checkout of run signoff2 rebuilt byte for byte. Seed 1 ran beside the clean
sign-off run at 3 threads, seeds 2 to 4 after it, side by side at 3 threads
each. A first start of all four beside the clean run was stopped when that run
was killed for memory, and its partial results were not kept.

=====  =======  ========  ============  ==============  ====================
Seed   Threads  Time      Windows       Judged markers  Stock-rule markers
=====  =======  ========  ============  ==============  ====================
1      3        1,632 s   124 of 616    0               127,075 (14 rules)
2      3        1,515 s   124 of 616    0               125,293 (13 rules)
3      3        1,551 s   124 of 616    0               126,256 (15 rules)
4      3        1,522 s   124 of 616    0               123,790 (14 rules)
=====  =======  ========  ============  ==============  ====================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1522 s
         note: the deck ran on 124 of the die's 616 windows; --seed draws others
         note: 123790 markers lie in 14 rules that stock blocks break too, and are not judged

Every draw passed, as did signoff2's own draw (122,596 stock-rule markers in
14 rules). The check does not say which windows it drew, so how many of the
616 windows the five draws covered together is not known; five independent
draws of 124 would leave about a third of them unchecked.
