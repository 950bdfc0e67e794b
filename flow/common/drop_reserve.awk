# ============================================================================
# drop_reserve.awk : constraints without the base's setup reserve
# ============================================================================

/^ *set_max_delay/ {
  skip = 1
}

skip {
  if ($0 !~ /\\$/) {
    skip = 0
  }
  next
}

{
  print
}
