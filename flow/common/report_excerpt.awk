# ============================================================================
# report_excerpt.awk : summary and worst ends of each path group
# ============================================================================

# Summary lines, up to the first path
!started && /^Startpoint/ { started = 1; next }
!started { print; next }

# Three worst ends of every group in the end-format report
/^max_delay\/setup group/ { print ""; print; state = "head"; next }
state == "head" && /^----/ { print; state = "rows"; rows = 0; next }
state == "head" && /Endpoint/ { print; next }
state == "rows" && NF && rows < 3 { print; rows++; next }
state == "rows" && !NF { state = "" }
