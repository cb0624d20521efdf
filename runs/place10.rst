Placement of the second RTL freeze with the layout tool: run place10
=====================================================================

The layout tool is installed again, and the layout scripts lost the branches
that the stand-in router needed (run place9). The first placement of the RTL
of commit d74d8b6 (76,934 cells after synthesis) at 6 threads gave -63.5 ps of
setup slack at SS with ideal clocks, although the setup repair had ended at
+14.6 ps. Of the 60 failing ends, 55 lay in cluster 0's register file, on the
read ports of the compare and seed units, and 5 in cluster 1's FMA.

.. code-block:: text

   DIAG after repair 14.6346435546875
   max displacement           87.6 u
   DIAG after dpl -126.438232421875
   DIAG after improve -63.50286865234375

The legalizer had moved 2,375 cells by more than 5 um. The largest moves were
repair buffers that belonged to no group but stood in cluster 0's exclusive
fence after the repair, and were carried up to 87 um out of it, which
stretched the register file's select and read nets. The placement script now
puts every cell outside a group into the fence that it stands in before
legalizing, as it did for the stand-in router.

===========================================  ==========  ==========  ==========
Figure at placement (SS, ideal clocks)       place10a    place10b    place10c
===========================================  ==========  ==========  ==========
Repair buffers joined to their fence         no          yes         yes
Cluster 1's east fence edge on the site grid yes         yes         no
Setup WNS after legalization                 -126.4 ps   +8.1 ps     
Setup WNS placed                             -63.5 ps    +16.0 ps    +18.2 ps
Setup TNS placed                             -1,344.1 ps 0.0         0.0
Hold WNS placed                              +3.7 ps     +3.7 ps     +0.8 ps
Region faults in the placement check         0           0           0
===========================================  ==========  ==========  ==========

The layout tool legalizes cluster 1's fence with its east edge on the site
grid or 20 nm off it, with no region fault either way, so the edge stays on
the grid, where no site straddles it. Placement took 50 s. Runs place10a and
place10c were made in scratch folders and are not rebuilt by make.
