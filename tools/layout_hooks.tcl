# Layout tool hooks

# Give the tree builder its skew limit, which it would otherwise spend on timing
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Keep hold repair to the ends that miss its margin
# By default the repair also pads ends that meet the margin narrowly, each by a whole buffer,
# which took most of release 2.0's hold buffers.
proc hold_options {} {
  return [list -hold_missed_only]
}

# Turn the router's crosstalk buffering of nets into and over blocks on or off
proc crosstalk_buffers {enable} {
  set_signoff_parts -noise_cures [expr {$enable ? 1 : 0}]
}
