# Narrow-margin outline at 60% of the free area (release 2.0)

# The tie cells are shared as in the compact outline. The other settings are
# the frozen outline's, with the result buffer in its row along the north
# edge, but for the three below that the first runs on this outline needed.
source flow/prx_top/outline_recovery.tcl

# Floorplan
# The width comes from the partition row with side margins of 10 um that
# hold no strap pair; the ring's TopMetal1 sides in the edge bands carry the
# side straps' current. The height comes from the final cell area at 60% of
# the free area, with no die-area goal to lower it: the goal stays open
# (specification, "Narrow outline").
set outline {}
set outline_method partition_row
set side_straps 0
set side_margin 10.0
# Release-6's final standard cells, 882,994 um2, less the tie cells that
# sharing saves on this outline's placement (29,321 um2, run top-r2-1)
set final_cell_area 853673.0

# Macros
# The finger-touch bus climbs from its first stages above channels 0 and 2
# through the gaps between the paired result macros to the central gap. At
# 20 um those gaps overflowed Metal2 by one track on 9 gcell edges after the
# tree (run top-r2-1).
set result_pair_space 40.0

# Global route
# A reset net of eight loads came to nine with the diode at u_part2's
# smp_rst_n, and the finish stage stopped on it (run top-r2-3).
set diode_fanout_split 1

# ECO
# The first routed layout of this outline read -0.717 ns on its extraction,
# on a path from the TX FIFO's pointer round a west detour to the writer's
# discard counter, and two rounds took that to -0.426 and -0.229 ns (run
# top-r2-3).
set eco_rounds 3
