Top supply grid
===============

The top's static drop estimate missed its share of 1.25% (13.5 mV) at the
partitions' supply pins by about half. These runs find where the drop arises,
widen the partition's TopMetal1 straps within its macro pattern, and change
the top's own grid where the taps feed it. Each run placed the top on the same
working netlist, the last also on the reworked core, and analysed the grid at
1.25 times the estimated peak: 119 mW a partition and the top's own cells at
an activity of 0.25, with the twelve taps as the only sources. A run marked
"partitions alone" left the top's cells out, on the grid stage's database, to
compare grid changes quickly.

Cause
-----

Two experiments split the drop. Feeding the grid at points every 100 um
along both trunks, in place of the six taps a net, left 6.1 mV on each net,
which is the vertical path into the middle of the partition row. The other
7 mV is the spreading of each tap's current along its edge. The partitions
carry most of the vertical current in their own TopMetal1 straps, which were
2.2 um wide every 36 um, so their width sets the first part. The second part
was larger on VSS, because each VSS tap stands 15 um east of a break in the
outer trunk and fed its trunk only towards the east.

Partition straps
----------------

A strap may neither cross a macro edge nor stand in a macro's halo of 2 um.
With a VDD strap over each column's VDDARRAY! pins and a pitch of 36 um, the
R90 and R270 columns fix every VDD strap, and the VSS strap's offset *d* from
its VDD strap is the only free choice. Every offset from 0 to 36 um was tried
against both column turns, the channels and the rule that each column has a
VSS strap and each channel a strap of each net:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Strap width
     - VSS offsets that fit
   * - 2.2 um
     - 3.85 to 8.35, 12.55 to 13.99, 22.01 to 23.45, 27.66 to 32.16 um
   * - 4.0 um
     - 5.65 to 7.45, 28.55 to 30.36 um
   * - 4.4 um
     - 6.05 to 7.25, 28.75 to 29.95 um
   * - 5.2 um
     - 6.85 um only
   * - 5.3 um
     - none

The old offset of 13 um allows 3.1 um at most, since its VSS strap east of
an R270 column then reaches that column's halo. The partition now uses
straps of 4.4 um with the VSS strap 6.65 um east of its VDD strap, in the
middle of the range, which keeps 0.6 um to the east edge of an R270 column
and 2.25 um between the straps. The partition's macro stage checks every
column against the straps and passed, and so did ``make checks``.

Top grid
--------

Three changes to the top followed:

* TopMetal2 straps of 24 um in place of 16 um. The stretched half pitch of
  about 30 um still leaves more than 5 um between them.
* A TopMetal1 bridge under each VDD stub, which joins the two pieces of the
  outer VSS trunk across its break with a 5 by 5 array of TopVia2 cuts on
  each piece. The top's VDD straps on TopMetal1 now end at the inner trunk,
  so that none crosses the outer trunk where a bridge goes.
* Stubs from the partitions' straps to the south trunk carry two columns of
  cuts where the strap is wide enough. This gained 0.1 mV.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - VDD
     - VSS
     - Cells
   * - Partition straps 2.2 um, TopMetal2 16 um
     - 17.4 mV
     - 20.1 mV
     - with
   * - Partition straps 4.4 um
     - 14.4 mV
     - 16.3 mV
     - with
   * - Partition straps 4.4 um
     - 13.2 mV
     - 14.9 mV
     - alone
   * - and TopMetal2 24 um
     - 11.9 mV
     - 13.2 mV
     - alone
   * - and two columns of cuts on the stubs
     - 11.8 mV
     - 13.1 mV
     - alone
   * - and the bridges
     - 11.8 mV
     - 11.3 mV
     - alone
   * - All changes
     - 13.0 mV
     - 12.2 mV
     - with
   * - All changes, on the reworked core
     - 12.8 mV
     - 12.1 mV
     - with
   * - Limit, 1.25% of 1.08 V
     - 13.5 mV
     - 13.5 mV
     -

A trunk of 19 um in a band of 45.36 um took the partitions-alone figures to
10.5 and 12.1 mV. It was not kept, because the bands are about 30 um by the
plan.

Unchecked
---------

The power is the vectorless estimate, not the workload's, and the
partition's timing views came from its placement. Sign-off's own drop
analysis, which takes the taps as points, was not run on these layouts. The
clock roots still showed drops of up to 0.3 V, because the clock nets had no
tree, and those cells are left out of the figures. The current in each
bridge's cut arrays was not measured.
