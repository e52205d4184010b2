# Compact outline, with the area recovery

source flow/prx_top/outline_recovery.tcl

# Floorplan
# The die takes its width from the partition row and its height from the
# cell area of the final layout, within the die-area goal. The area is the
# most that the band allows on the largest die within the goal; any value
# above 774,000 um2 gives the same die.
set outline {}
set outline_method partition_row
set die_area_max 7535000.0
set final_cell_area 803000.0
set side_straps 0
set side_margin 10.0

# Macros
# After the tree the global route overflowed on 229 gcell edges with the row
# and on 2 with the stacks (runs top-a5-1 and top-a5-2).
set result_arrangement stacks
# The nets between the strip and the west gap pass the lower macro on its
# west side, where 20 um of column took 136 of the 315 congested gcell edges
# after the repairs' reroute (run top-a5-4).
set result_west_space 60.0
# Each SRAM wrapper stands on its macro's pin side. With the lower macro
# mirrored both wrappers of a stack shared its gap, and the nets between the
# gap and the strip passed the lower macro at its ends (runs top-a5-4 to
# top-a5-8). Unmirrored, the lower macro faces the strip and only the upper
# one's nets pass it.
set lower_orientation R0
set result_wrapper_fence 1

# Clock tree
# The stacks' leaves arrive after the median, and hung on them the SRAMs'
# clock pins came 0.20 to 0.22 ns after their registers (run top-a5-3),
# which took 0.7 ns of hold delay into the address pins in the packed gaps.
set macro_hang_on_branches 1
# The upper macro of each stack stood about 160 um from the branch below
# its neighbour and fell back to a leaf 0.2 ns late (run top-a5-4).
set macro_leaf_reach 200.0

# Global route
set groute_fresh_reroute 1
