Clean sign-off of release 1.2: run signoff5
===========================================

``make signoff-1.2`` ran from a clean clone with an empty build folder, at the
flow's 6 threads and the sign-off command's 8. It rebuilt release 1.0 from the
RTL to GDS, release 1.1's ECO and release 1.2's spare stage, wrote release
1.2's views, ran its configuration with ``--record`` and then the project's
own checks on its layout, and the count of release 1.3's needs against its
committed copy.

The first attempt, from commit acc0256, stopped at sign-off: every check but
``lock`` and ``rebuilt`` failed on a missing ``build/eco/design.json`` and
patched netlist, and the needs count on the missing netlist, because the spare
targets asked for release 1.1's layout alone. Commits a71819a and 6ad2865 add
those prerequisites, and the run was made again in the same clone from commit
6ad2865, on the stages that the first attempt had built. The flow from the RTL
to release 1.2's GDS took 12 minutes, and the second attempt 52, so a clean
``make signoff-1.2`` takes about 65 minutes.

.. code-block:: text

   SIGNOFF PASS vyatka_dfu-spares: 30 passed; not applicable: antenna, levels, faults, record
   figures: power_mw=62.971 setup_slack_ns=0.017981 hold_slack_ns=0.002095

   flow check: 0 faults, 0 listed in pending
   target check: 7 of 7 targets met, 0 faults
   floorplan check: 0 faults
   spare chain check: 216 spare flops set aside, 0 faults
   top check at SS, FF, in shift at SS and FF, and at TT: passed
   scan shift: PASS, 16 chains
   RESET CHECK PASS
   every one of the 15 clock gates is wired to its macro
   spare check: PASS
   worst setup 9185.6 ps, worst hold 2.9 ps at the SRAM inputs in shift
   spare-needs-check: eco/spare_needs.tsv equals a fresh count

The recorded figures were written again unchanged. The three final DEFs are
byte for byte those of the working build, and those of releases 1.0 and 1.1
are those of run signoff4 (first digits of their SHA-256):

============  ==========  ===========
Release       Final DEF   Run
============  ==========  ===========
1.0           0bae5353    signoff4
1.1           603b0a48    signoff4
1.2           3d7e3ded    spares1
============  ==========  ===========

The seven committed views of ``views/spares`` equal the rebuilt ones.

Not run: the sign-off of releases 1.0 and 1.1 on this commit (``make
signoff-1.0`` and ``make signoff-1.1``, about 50 minutes each after the flow),
for lack of time. Their layouts are byte for byte those that run signoff4
signed off, and their configurations, constraints and scripts are unchanged
since then, but their figures were not produced again.
