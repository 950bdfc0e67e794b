#!/bin/sh
# ==========================================================================
# run.sh : check the protocol and bank models with rumur
# ==========================================================================

set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$model_dir/../build/model}
limit=300
mkdir -p "$work"

# Tools
if ! command -v rumur >/dev/null 2>&1; then
    apt-get update
    apt-get install -y rumur
fi
command -v gcc >/dev/null 2>&1 || { echo "model: gcc missing"; exit 1; }

failed=0

# check NAME SOURCE [SED_SCRIPT]
check() {
    name=$1
    sed "${3:-}" "$model_dir/$2" > "$work/$name.m"
    rumur --threads 4 --deadlock-detection off --output "$work/$name.c" "$work/$name.m"
    gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
    start=$(date +%s)
    status=0
    timeout $limit "$work/$name" > "$work/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states' "$work/$name.log" | tail -n 1)
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
        echo "model $name: pass, $states, $seconds s"
    else
        echo "model $name: FAIL (exit $status), $states, $seconds s, see $work/$name.log"
        failed=1
    fi
}

# Protocol
check version_protocol version_protocol.m

# Bank pipeline
# Two flows never fill two ways, so the refusal cover is dropped where the
# set has two ways and checked in the one-way run. The drain run leaves out
# the write-back counter, which multiplies the states that its liveness
# check must visit.
no_liveness='/^liveness/,$d'
no_refusal='/"insert refused"/d'
full_load='s/^  (request = FLOWS | b.ready)/  ((request = FLOWS) = !b.ready)/'
check bank_pipeline bank_pipeline.m "$no_liveness; $no_refusal"
check bank_drain bank_pipeline.m \
    "$no_refusal; s/^    insert_age := insert_age + 1;/    insert_age := 0;/"
check bank_small_buffers bank_pipeline.m \
    "$no_refusal; /\"forced slot for a read\"/d; s/^  PENDING      : 8;/  PENDING      : 3;/; s/^  TOUCHES      : 8;/  TOUCHES      : 3;/"
check bank_one_way bank_pipeline.m \
    "s/^  WAYS         : 2;/  WAYS         : 1;/"

# Write-back bounds with a lookup on every edge that req_ready allows
check bank_full_load bank_pipeline.m \
    "$no_liveness; $no_refusal; $full_load; s/^  INSERT_BOUND : 18;/  INSERT_BOUND : 15;/"
check bank_inserts_only bank_pipeline.m \
    "$no_liveness; /^ *cover /d; $full_load; s/^  & (!start | !b.sweep_active)/  \& !start/; s/^  INSERT_BOUND : 18;/  INSERT_BOUND : 7;/"

exit $failed
