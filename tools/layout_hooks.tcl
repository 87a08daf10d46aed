# Layout tool hooks

# Give the tree builder its skew limit, which it would otherwise spend on timing
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Turn the router's crosstalk buffering of nets into and over blocks on or off
proc crosstalk_buffers {enable} {
  set_signoff_parts -noise_cures [expr {$enable ? 1 : 0}]
}
