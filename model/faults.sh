#!/bin/sh
# Plant one fault at a time in a copy of the pipeline model and see that the model fails with the expected message.
# Usage: model/faults.sh OUT_DIR [NAME...]
set -u
out=$1
shift
mkdir -p "$out"
status=0

# NAME@sed expression@text the verifier must print
faults='
queue_not_popped@s/^        end_count\[m\] := end_count\[m\] - 1;/        end_count[m] := end_count[m];/@word overwritten\|read of undefined value in end_queue
start_sets_done@s/^  start_live\[e.slot\] := true;/  start_live[e.slot] := true; done[e.slot] := true;/@table read before both words
wrong_word@s/^  return p.finish + 1;/  return p.start;/@carries words of another vertex
lane_swapped@s/^  elsif hit1\[1\] then new1 := lane\[1\];/  elsif hit1[1] then new1 := lane[0];/@out of slot order
write_beside_read@s/^  table_write := !read_go \& (hold_count > 0 | any_table);/  table_write := hold_count > 0 | any_table;/@two accesses to a level-2 macro
writes_starved@s/^    if !read_go \& hold_count = 0 \& !any_table then/    if !read_go \& hold_count = 0 \& !any_table \& !derived[rd_slot] then/@violated
queue_drops@s/^      end_count\[m\] := n;/      end_count[m] := 0;/@violated
stale_flag@s/^      cap\[0\]\[l\] := derived\[(s + 1) % SLOTS\] \& (s + 1) % SLOTS != l1_seq % SLOTS;/      cap[0][l] := derived[(s + 1) % SLOTS];/@captured twice\|nothing left\|overwritten
'

echo "$faults" | while IFS='@' read -r name expr expect; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then continue; fi
  sed 's/^  EARLY_PAIRS: true; /  EARLY_PAIRS: false;/' model/pipeline.m | sed "$expr" > "$out/$name.m"
  # A cover that a fault leaves unhit counts as an error, and the verifier then skips the liveness check, so the
  # copies have no covers.
  awk 'skip == 0 && /^[ \t]*cover "/ { skip = 1 } skip == 1 { if ($0 ~ /;[ \t]*$/) skip = 0; next } { print }' \
    "$out/$name.m" > "$out/$name.tmp" && mv "$out/$name.tmp" "$out/$name.m"
  if [ "$(diff model/pipeline.m "$out/$name.m" | grep -c '^>')" -ne 2 ] || grep -q 'cover "' "$out/$name.m"; then
    echo "$name: fault not planted"; echo fail >> "$out/status"; continue
  fi
  rumur --threads 1 --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" > /dev/null &&
    cc -O1 -w -mcx16 -o "$out/$name" "$out/$name.c" -lpthread &&
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  if grep -q "No error found" "$out/$name.log"; then
    echo "$name: not detected"; echo fail >> "$out/status"
  elif grep -q "$expect" "$out/$name.log"; then
    echo "$name: detected, $(grep -m1 -E 'failed|violated|read of' "$out/$name.log" | sed 's/^[[:space:]]*//')"
  else
    echo "$name: failed otherwise"; grep -m1 -E "failed|error" "$out/$name.log"; echo fail >> "$out/status"
  fi
done
[ ! -f "$out/status" ] || { rm -f "$out/status"; exit 1; }
