# ============================================================================
# edit.awk : spares in use set one past the 2% budget
# ============================================================================

/^standard cells without spares / { limit = int($NF * 2 / 100) }
/^spares brought into use / { sub(/[0-9]+$/, limit + 1) }
{ print }
