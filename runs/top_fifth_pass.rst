Top fifth pass
==============

This pass made three more attempts at the one congested gcell edge that the
top's global route leaves at the result buffer (signoff/pending,
``flow:prx_top:groute``), and found a fault that one of them exposed: the
partitions' diodes can take a net at the fanout limit over it. Every run below is a scratch run of the top's
stages at 8 threads on the build of release-5 (the partition, its abstract
and the top's synthesis of commit 3170517), in a folder of its own; none was
signed off. The release run (record "Release run") measures the kept layout.

The congested edge
------------------

Top-route-12 (and release-5, which rebuilt it) ends its global route with one
gcell edge over its adjusted capacity, from the congestion report of the
global-route stage:

::

   violation type: Vertical congestion
     srcs: net:_09642_ net:clknet_0__01889_ net:net6284 net:net7412
     comment: capacity:5 usage:6 congestion:1
     bbox = (2102.4000, 1828.8000) - (2109.6000, 1836.0000) on Layer -

The router's gcells are 7.2 um square from the die's origin. Result macro 2
stands at x 2103.84 to 2806.67 um and y 1833.30 to 1970.27 um, so this gcell
holds the macro's south-west corner: the macro covers all but 1.44 um of its
width from 1833.30 um up, and its south pin edge cuts the gcell 4.5 um above
its lower side. The TopMetal1 straps of a VDD and VSS pair stand at x 2094.43
and 2102.43 um, with their via stacks to the Metal1 rails; their Metal2 to
Metal4 cuts are 0.71 um wide. Four nets pass: two from cells in the central
gap west of the macro down into the strip, and two that the router took up
round the strip's congestion.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Change
     - Global route
     - Outcome
   * - top-groute-3
     - on release-5's tree, no capacity on Metal2 and Metal4 in every gcell
       column that a result macro's side leaves less than half free, over
       the macro's height from its pin edge's gcell (3 columns), and on
       Metal3 and Metal5 in the row that its north edge cuts (4 rows)
     - the same edge, capacity 5 and usage 6; the route, its 359,851 vias
       and its slacks are the same as release-5's
     - dropped: the regions changed nothing
   * - (region test)
     - the same stage with Metal2 taken out of a region across the strip
     - Metal2's derated resources fall by 64%, and the route overflows
     - shows that region adjustments act in this router
   * - top-macros-1
     - from the macro stage: each result macro's pin edge on a gcell
       boundary (y 1828.80 um, 4.5 um lower), so that no gcell is cut by
       the pin edge
     - first pass: no overflow, and no congestion report; after the
       repairs' reroute: 1 edge, capacity 5 and usage 6, at (2102.4,
       1821.6) um, the gcell under the same corner
     - dropped: the ECO left setup at -0.251 ns on the router's extraction
       (release-5's: -0.003 ns), and the finish stage stopped on a reset
       net of 9 loads (below)
   * - top-groute-4
     - top-macros-1's tree with the side slivers' regions of top-groute-3,
       from one gcell below the macros
     - the same as top-macros-1, to the via
     - dropped: the regions changed nothing
   * - top-macros-2
     - top-macros-1, with each result macro moved by the fewest sites that
       leave at least half of every gcell its sides cut free (macro 0 by
       +0.48 um, macro 2 by -2.40 um)
     - first pass: 6 edges, usage up to 16 on a capacity of 14, at the
       mouth of the channel between macros 2 and 3 (x 2800.8 to 2829.6 um);
       after the repairs' reroute: 1 edge, at (1627.2, 1800.0) um in the
       strip under macro 1
     - dropped: worse on the first pass

Slacks of top-macros-1 on the way (slow corner, the flow's own figures):
global placement +0.141 ns, tree +0.020 ns, global route +0.075 ns with
hold +0.116 ns, detailed route +0.061 ns; the ECO's two rounds went from
-0.457 to -0.251 ns, where release-5's went from -0.732 to -0.003 ns.

What the attempts show
----------------------

The regions over the slivers changed nothing in either layout, so the edge
that overflows is not one that the slivers' gcells hold; only moving the
pin edge onto the grid moved it, and then only from the first pass to the
repairs' reroute. With every change the overflow, 1 to 7 tracks, stays at a
corner or a channel mouth of the result macros, where the strip's nets meet
the macros' pins, and it moves with the placement. The detailed router
clears it on every layout that reached it (0 violations on top-route-12 and
top-macros-1). The kept layout is top-route-12's, which closes timing; the
row in signoff/pending keeps its figure and lists these attempts.

Reset nets and the partitions' diodes
-------------------------------------

The finish stage of top-macros-1 stopped on its fanout check::

   finish: 1 nets over the fanout limit of 8, such as {reset_tree_131_net (9)}

After the tree stage the net drives 7 registers and ``u_part2``'s reset
input, 8 loads, and the global-route stage's diode beside that partition
input made 9. The reset tree of the global-placement stage had left the net
with other loads: the tree stage's repairs regrouped them. Two mends were
tried and dropped:

* In the global-route stage, a buffer ahead of each partition input whose net
  is already at the limit, driving the pin and its diode. On release-5's tree
  it buffered one net, ``u_part2``'s scan enable, and the stage's hold repair
  then stopped after 4 buffers ("no room was found in the rows for more hold
  cells", hold -0.907 ns, where release-5's inserted 1,198 and ended at
  +0.016 ns). The scan-enable tree, which the stage rebuilds after the
  diodes, had needed no mend there.
* In the global-placement stage, a leaf of the reset tree counting a
  partition input twice. On release-5's scan database its ``5_gplace.odb``
  is byte-identical to release-5's, but on top-macros-1 it built the same
  tree (369 buffers), since the leaf of 9 arises only in the tree stage.

So the fault stays as a listed weakness: the finish stage's fanout check
stops the flow on it, and the kept layout has no such net (its finish stage
passes the check, release-5 and release-6).

Not run
-------

* Sign-off and the own checks on these scratch runs.
* The stages after the tree of top-macros-1 with the reset tree's rule
  (stopped once the tree was seen to be the same).
