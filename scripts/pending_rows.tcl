# Own rows of the pending list

# Return 1 when signoff/pending (or PRX_PENDING) holds a row whose key is
# KEY. An own check prints a miss of that item as "pending:" and does not
# count it. A missing list stops the check, since a miss could then pass.
proc pending_row {key} {
  set file signoff/pending
  if {[info exists ::env(PRX_PENDING)]} {
    set file $::env(PRX_PENDING)
  }
  if {![file readable $file]} {
    puts "fail: pending list $file cannot be read"
    exit 1
  }
  set input [open $file]
  set rows [split [read $input] \n]
  close $input
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      return 1
    }
  }
  return 0
}
