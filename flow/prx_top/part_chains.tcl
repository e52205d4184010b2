# Length of each partition chain

# The partition's own final trace gives the length of each of its chains.
if {![file exists $part_scan_report]} {
  error "part_chains: no $part_scan_report, so the partition chains' lengths are unknown"
}
set part_lengths {}
set input [open $part_scan_report]
foreach line [split [read $input] \n] {
  if {[regexp {^chain (\d+): (\d+) flops} $line -> chain length]} {
    dict set part_lengths $chain $length
  }
}
close $input
if {[dict size $part_lengths] != $part_chains} {
  error "part_chains: $part_scan_report names [dict size $part_lengths] chains, not $part_chains"
}
