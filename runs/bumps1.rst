Feed points on the stated bump map: run bumps1
==============================================

The specification puts the VSS bumps 25 um from VDD's in both directions, at
(50 + 50 i, 50 + 50 j) um, but scripts/power_sources.py placed them 12.5 um
away (design review, second round, C6). The script now follows the stated map,
writes the table with its generator line, and ``make check-power-sources``
holds the configuration to it. The sign-off drop check was run alone
(``--only ir``, 39 minutes, most of it the workload's power) on the layout of
run final6, unchanged since run signoff1.

.. code-block:: text

   FAIL  ir   1 of 2 items passed, 2363 s
         fail drop/VSS: 3.783 % (at most 3), 26.5 mV at u_correction_store.gen_bank[0].u_sram.u_macro (9.44, 21.888)
         note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 64 points of power.sources

==========================  ===================  ===================
Figure                      signoff1             bumps1
==========================  ===================  ===================
VSS bumps                   (37.5 + 50 i, ...)   (50 + 50 i, ...)
Feed points VDD / VSS       48 / 48              48 / 64
Drop VSS                    17.4 mV, 2.49%       26.5 mV, 3.78%
==========================  ===================  ===================

The worst point is the southwest SRAM of the correction store, 49 um from the
nearest VSS bump at (50, 50). Standard cells 10 um from it drop 18.6 mV
(VSS.voltage.csv of the run), so about a third of the drop lies between the
mesh and the SRAM's own M4 pins, in the macro grid's M5 straps at a 5.4 um
pitch. The macro grid's M5 straps were made three times as dense for the next
layout. The 3% is taken of the 0.7 V supply at the typical corner, at which the
check takes the workload's power; the specification now says so.
