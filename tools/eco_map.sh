#!/usr/bin/env bash
# ============================================================================
# eco_map.sh : gatesyn maps an ECO patch onto spare kinds
# ============================================================================
# ECO_MAP_IN (patch module), ECO_MAP_OUT (netlist), ECO_MAP_LIBS (Liberty)
# and ECO_MAP_CELLS (the masters offered) come from the environment.
set -euo pipefail

options=()
for lib in $ECO_MAP_LIBS; do
  options+=(--lib "$lib")
done

# Every other cell of the libraries is barred
offered=" $ECO_MAP_CELLS "
for cell in $(for lib in $ECO_MAP_LIBS; do
                case $lib in *.gz) zcat "$lib";; *) cat "$lib";; esac
              done | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u); do
  case "$offered" in
    *" $cell "*) ;;
    *) options+=(--dont-use "$cell") ;;
  esac
done

gatesyn --top eco_patch "${options[@]}" -o "$ECO_MAP_OUT" "$ECO_MAP_IN" > "$ECO_MAP_OUT.log" 2>&1 \
  || { tail -20 "$ECO_MAP_OUT.log"; exit 1; }
