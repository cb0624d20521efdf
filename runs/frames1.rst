Run frames1: the frame benches on releases 2.0 and 2.1
=======================================================

``make bench-frames-bad`` and ``make bench-frames`` at commit 4d5ca05 with the
frame benches added, on the RTL of releases 1.3 and 2.0 (``build/min_spots/rtl``)
and on release 2.1's (``build/1g3/rtl``), each on two clusters and on one, at a
``core_clk`` of 0.769 ns. Every run takes 9 to 19 s.

Cut frames
----------

The bench streams a complete frame A of 1,024 dots on a tilted plane, then two
(``cut2``) or three (``cut3``) frames of 10 pixels, each started by ``tuser``,
then a complete frame D. With confidence 12 every spot has weight 81, and by the
specification's spot minimum A stores 1,011 nodes and keeps 260 as sparse, which
the RTL gives. D has A's dots and plane, so the bench holds D to A's figures.

On release 2.0's RTL, two clusters::

    frame D: 351176 cycles
    MISMATCH at 577006370: NODES_STORED rises by 986 over the cut frames and D, expected 1011 as for A
    MISMATCH at 577006370: NODES_SPARSE rises by 285 over the cut frames and D, expected 260 as for A
    MISMATCH at 1312046370: 46 node words of D differ from the reference, node rows 1 to 2
    MISMATCH at 615406370: NODES_ABORTED rises by 2542 over 3 cut frames and D, expected 3813

The second cut frame's close was refused behind the first one's, its 480 pulse
of ``dots_done_row`` passed unseen, and D's first spots were accumulated under
its tag and left with its aborted nodes. With three cut frames one close was lost
altogether. On release 2.1's RTL a frame's first pixel waits while the frame
before the current one has rows to load, so the band never holds three frames:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 2 / 1 clusters
     - Release 2.1, 2 / 1 clusters
   * - ``NODES_ABORTED`` over the cut frames, cut2 / cut3
     - 2,542 / 2,542
     - 2,542 / 3,813
   * - D stored and sparse
     - 986 and 285
     - 1,011 and 260, as A
   * - D's node words against a run with no cut frame
     - 46 differ (rows 1 and 2)
     - all 1,271 equal
   * - D's cycles, cut2
     - 351,176 / 410,202
     - 359,816 / 417,834
   * - D's cycles, cut3
     - 351,146 / 410,172
     - 359,835 / 417,901

D is slower on release 2.1, because its first pixel waits in the flood skid
until the first cut frame's nodes are loaded (counted from the first pixel
accepted at the port), and its spots then wait for the last cut frame's nodes.
Each cut frame's 1,271 aborted nodes take about 26,300 cycles with two clusters
and 55,300 with one. The interface now gives a frame after cut frames at most
307,264 + 2 x 1,271 x 48 / CLUSTERS cycles (368,272 and 429,280), and the bench
holds D to that. The rate of 307,264 is not kept after cut frames; keeping it
would take a third frame in the band and aborted nodes that bypass the clusters.

Spot words at a frame's first pixel
-----------------------------------

Four spot words (entries 6 to 9) are offered one a cycle, the last two edges
before, one edge before and on the edge that takes a flat frame's first pixel,
and further words follow them. On release 2.0's RTL::

    MISMATCH at 240251370: offset 2: spot word of entry 1 (fresh stream) taken at edge F+2, after the frame's first pixel
    MISMATCH at 480271370: offset 1: SPOTS_ACCEPTED rises by 9 and SPOTS_DROPPED by 5, expected 10 and 4
    MISMATCH at 720296370: offset 0: spot word of entry 0 (fresh stream) taken at edge F+1, after the frame's first pixel
    MISMATCH at 720296370: offset 0: SPOTS_ACCEPTED rises by 9 and SPOTS_DROPPED by 5, expected 10 and 4

On release 2.1's RTL every offset gives ``SPOTS_ACCEPTED`` +10 and
``SPOTS_DROPPED`` +4, and no spot word is taken from the edge of the first pixel
to the frame's last. The offset-1 fault came from a word that the table could not
take while its merge held bank 0; the word now leaves the skid before the pixel
front takes the first pixel.

Not covered
-----------

- Cut frames of other lengths than 10 pixels, and a cut in mid-frame after rows
  were solved, are run by no bench; the bound of 368,272 rests on the hold and the
  wait being each at most one cut frame's hand-out, which these runs show but do
  not prove.
- The benches run on the RTL. The layout's netlist is held to the RTL by the
  sign-off command's equivalence check.
