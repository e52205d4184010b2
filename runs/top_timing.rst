Top timing on the trial outline
===============================

Run top-full-1 (commit 95452f2) missed setup at the top by 2.061 ns, with
120 pins over the slew limit and 7 antenna nets into the partitions, and the
flat clock check found the partitions' registers clocked 0.31 to 0.38 ns
before the top's mean. These runs looked for the causes. Each took the top's
synthesized netlist of commit 14e46eb and the routed partition's abstract,
ran the top's stages from a saved database in a folder of its own at 8
threads, and was judged at the global route. Setup is the worst slack at the
slow corner in the functional mode.

Causes
------

* The estimates. On the placement after the tree of top-route-7, setup read
  -0.28 ns with the platform's wire values, where the global routes read
  -1.46 ns and sign-off's extraction -2.06 ns. A net of 978 um from an SRAM
  read register carried 0.48 pF in the extraction, and its far pin a slew of
  5.99 ns on the global routes, while the placement's estimate found no net
  over a limit. Placement and the repairs before routing therefore worked on
  paths that looked met.
* Constant nets. The repairs run in the functional mode, where case analysis
  holds ``test_mode`` and ``scan_en`` at 0, and the estimate then gives a
  constant net no wire (0.00 pF on the clock gates' test enable, a net of
  1,513 um behind a 1x buffer; 0.31 pF with the case analysis lifted). That
  net reached the gates' SCE pins with a slew of 6.38 ns in top-full-1.
* Cells leaving their fences. A hold buffer that the repair after the tree
  put beside an ``afe_`` port buffer in the south rows, which are an
  exclusive fence, was moved by legalization into the strip 1,450 um north
  (run T2 below: -3.11 ns at the global route on that path).
* The tree meets a partition's clock pin early by the view's latest
  insertion (``max_clock_tree_path``, about 1.6 ns), while the partition's
  registers sit at a mean of 1.483 ns (its own clock report).
* The reroute after the global route's repair. It takes some nets round the
  congestion, which the repair did not see.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 14 14

   * - Run
     - Change (each keeps the ones above unless it says so)
     - Global route, before repair (ns)
     - After repair and reroute (ns)
     - Overflow (tracks)
   * - G1
     - On top-route-7's tree: a slew and load repair on the global routes,
       diodes at the partitions' inputs and at the gates that they drive
     - -6.95
     - failed
     - 19
   * - T1
     - From the placement: repairs with 50% of slew and load in hand, wires
       cut at 600 um, the test nets repaired with the case analysis lifted,
       partition clock pins delayed
     - -1.62
     - failed
     - 48
   * - T2
     - Estimate hook with the extraction rules; 20% in hand on the placement;
       no repair of slew and load on the global routes
     - -3.11
     - -0.90
     - 110
   * - T3
     - New cells in a fence join it; diodes at the partitions' inputs alone
     - -1.84
     - -0.61
     - 143
   * - T4
     - T3's tree, two more rounds of repair and reroute
     - -1.84
     - -0.74, then -1.73
     - n/a
   * - T5
     - T3's tree, a fresh global route in place of the reroute
     - -1.84
     - -1.98
     - n/a
   * - T6
     - T3's placement, a setup margin of 0.5 ns after the tree
     - -2.39
     - -2.53
     - 144
   * - T7
     - T3's tree, no signal wires on Metal1
     - -0.84
     - -0.34
     - 3,299
   * - T8a
     - T3's tree, no Metal1, the south pins' diodes in the south rows
     - -0.90
     - -0.45
     - 1,167
   * - T8b
     - T3's tree, Metal1 kept, the south pins' diodes in the south rows
     - -1.27
     - -0.52
     - 80

G1 and T1: the slew and load repair on the global routes buffered 37,989
and 36,858 of about 48,000 nets (48,592 and 49,773 buffers; the repair
counted 26,000 nets into or over the partitions as needing sharper edges)
and legalization
then failed, 84,000 sites short. T1's placement, with half of each limit in
hand and wires cut at 600 um (under the repair's own optimum of 1,472 um),
put 2,352 buffers on 2,248 nets.

T2: with the rules, the placement read -0.21 ns and the tree -0.11 ns. The
worst path at the global route was the ``afe_`` hold buffer above.

T3: the tree read -0.09 ns, with one buffer ahead of each partition's clock
pin and the partitions' registers within 0.05 ns of the top's mean. The
global route's repair reached -0.32 ns and the reroute left -0.61 ns, on the
CORDIC of bin 3 and the NCO phase; a path between two CORDIC registers 52 um
apart ran 708 um of wire. The detailed route went 731, 517, 527, 509 and 417
violations in its first five iterations and was stopped, since the diodes of
the partitions' south pins stood north of the partitions (below).

T7 and T8a: without Metal1, setup came out best, but the global route left
3,299 and 1,167 tracks of overflow and 35,742 tracks over 115% of what
detailed routing fills (12,671 in T8b). In T7 the diodes of the partitions'
south pins (``afe_sample``), set north of the partitions by the stage's first
version, drew their nets across the partitions, where the global router had
no capacity; T8a and T8b put them in the south rows.

Kept: the estimate hook, the repairs of the test nets and 20% in hand on the
placement, new cells joining their fences, the partition clock pins'
buffers, diodes at the partitions' inputs beside each pin, one repair and
reroute at the global route, and Metal1 as a signal layer (T8b). Dropped:
slew and load repair on the global routes, wire cutting, further rounds and
a fresh global route, the wider setup margin after the tree, diodes at the
gates that the partitions drive.

Detailed route of T8b
---------------------

The build of commit afa2ccf (the same as T8b) went from 38,083 violations to
1,024, 223, 176, 187, 129 and 21 in its first iterations, and then stayed
between 21 and 28 for 20 minutes, all between neighbouring nets in a spot
of about 40 by 180 um at x = 930 to 973 um, y = 1,748 to 1,923 um, where the
CORDICs' registers of bins 0 to 3 and the read and write logic of the west
result macros stand. It was stopped after 31 minutes. The next build keeps a
free site on each side of every cell from global placement on, which the
strip's utilization of about half leaves room for, and widens the Metal5
stripes over the result buffer from 1.6 to 2.0 um for their current.

With the padding (run top-route-8), setup read -0.356 ns after placement,
+0.019 ns after the tree, -0.408 ns on the first global route, -0.160 ns after
its repair and -0.278 ns (TNS -4.4 ns) after the reroute, and the global
route left 4 tracks of overflow, against 80 without it.

Derived outline
---------------

Two more runs tried the outline that the floorplan derives for 60%, with the
result buffer in stacks at the strip's ends:

* A60, on the flow of commit 84fa7f7: the global route left 1,353 tracks of
  overflow after the tree, with setup at -1.51 ns. The detailed route went
  22,236, 19,704 and 19,266 violations in its first five iterations (16
  minutes at 8 threads) and was stopped, as it was not converging.
* A2, on the flow of T3 at 6 threads: the tree stage's own clock check
  failed, with the west stack's clock pins 2.75 ns before the mean (both
  macros hung on one leaf 488 and 532 um away). It was not pursued.
