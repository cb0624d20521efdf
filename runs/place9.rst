Placement of the second RTL freeze with the stand-in router: run place9
=======================================================================

The layout tool's binary was lost from the build machine on 2026-12-23 and
cannot be installed from any registry, so OpenROAD 26Q2 runs the layout scripts
in its place (tools/README.rst). The scripts are OpenROAD Tcl, but the stand-in
differed from the layout tool in five places, each met in turn on the RTL of
commit d74d8b6 (76,934 cells after synthesis) at 6 threads.

===  ===========================================  ==================================================
Try  What stopped it                              Change
===  ===========================================  ==================================================
1    the global placer counted the notch's        the blockage is lifted while the global placer
     placement blockage (10,387 um2) into each    runs and put back before legalization; no cell
     fence's fixed area: utilization -170%, and   went into the notch without it
     the placement diverged
2    ``set_scene`` calls a command that the       the scene is set through the timer's own
     build lacks (route stage, in a trial)        command where ``set_scene`` fails
3    the legalizer carried every repair buffer    cells outside every group join the fence they
     that stood in a fence out of it, one long    stand in before legalization
     search at a time (over 50 minutes)
4    3 cells could not be legalized               none needed: a move of cells out of the notch
     (DPL-0036); the 42-minute run left no        was added, but the next try placed exactly the
     database                                     same (the notch held no cell)
5    the region check failed on 65 cells at the   the fence's east edge is put on the site grid
     east edge of cluster 1's fence, each 20 nm
     past it, because that edge was off the
     site grid
===  ===========================================  ==================================================

The clock tree builder of OpenROAD takes no skew or slew bound, so the tree is
built without them there, and ``report_checks`` takes ``-scenes``. Neither was
reached in a run yet.

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (65).
    g_cluster\[1\].u_solver_cluster.negate$_DFFE_PP_ group cluster1 bbox 248454 75600 249804 75870
   region cluster1 185706 1080 249784 119340

A placement stage with the stand-in takes 37 to 42 minutes, against 2 to 3 with
the layout tool, most of it in the timing-driven global placer and setup
repair. The whole flow to GDS with the stand-in has not run, so CI now stops
the layout lane at the floorplan when the stand-in is in use (README, Building
and testing).

The sixth try placed legally in 98 minutes at 6 threads (with the stage's
legalization and improvement), with -54.3 ps of worst setup slack and -9,876.5 ps
of total at SS before the clock tree, on ideal clocks, and -1.2 ps of hold. The
clock tree stage then stopped at once: OpenROAD raised the unknown
``-max_skew`` keyword in a way that the script's ``catch`` did not take, so the
tree stage's fallback is still to be mended.

.. code-block:: text

   worst slack max -54.3
   tns max -9876.5
   worst slack min -1.2
   [ERROR STA-0562] clock_tree_synthesis -max_skew is not a known keyword or flag.
