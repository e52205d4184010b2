# Wire values of the top's estimates

# The platform's wire values, then the estimate hook that the build names in
# PRX_ESTIMATE_HOOK, if any, with the extraction rules in estimate_rules.
# With the platform's values alone, the placement of the first routed top
# read setup at -0.28 ns after the tree, where the global routes read -1.62
# and sign-off's extraction -2.06 (Top-level back end, "Estimates and repairs").
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set estimate_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {[info exists ::env(PRX_ESTIMATE_HOOK)] && $::env(PRX_ESTIMATE_HOOK) ne ""} {
  source $::env(PRX_ESTIMATE_HOOK)
}
