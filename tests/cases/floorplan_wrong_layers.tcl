# Partition settings with signals up to TopMetal1

# The floorplan check must fail on this file: partition signals stop at Metal5.
source flow/prx_part/settings.tcl
set signal_layers Metal1-TopMetal1
