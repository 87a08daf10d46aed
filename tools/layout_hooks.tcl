# Layout tool hooks

# Give the tree builder its skew limit, which it would otherwise spend on timing
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
