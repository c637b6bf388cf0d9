#!/bin/bash
# Both levels from the RTL to GDS, the ECO on the top's routed database, the sign-off command on
# the partition and then on the ECO'd top, and the project's own checks, each step run even where an
# earlier one failed, ending with a summary. The released top is built as the ECO's start, and its
# own sign-off is not run.
cd "$(dirname "$0")/.."
build=${BUILD:-build}
summary=$build/signoff/summary.txt
mkdir -p "$build/signoff"
: > "$summary.new"

step() {
  local name=$1
  shift
  local log=$build/signoff/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -Eo 'SIGNOFF (PASS|FAIL|OPEN)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict=$([ $status -eq 0 ] && echo pass || echo FAIL)
  printf '%-22s %-14s %5d min  %s\n' "$name" "$verdict" $(( (SECONDS - start + 30) / 60 )) "$log" | tee -a "$summary.new"
  return $status
}

step mme_part-final make LEVEL=mme_part final views || { mv "$summary.new" "$summary"; exit 1; }
# the top's layout reads only the partition's views, so it runs beside the partition's sign-off
step mme_part-signoff make LEVEL=mme_part signoff-level &
part_signoff=$!
step mme_top-final make LEVEL=mme_top final
top_final=$?
[ $top_final -eq 0 ] && { step eco-final make eco-final; top_final=$?; }
[ $top_final -eq 0 ] && step eco-equivalence make eco-equivalence
wait $part_signoff
[ $top_final -eq 0 ] || { mv "$summary.new" "$summary"; exit 1; }
step mme_top-bumps make LEVEL=mme_top bumps
step mme_top_eco-signoff make eco-signoff

for check in check-scan-shift check-reset-x check-gate-enables check-flat-timing check-ir ir-calibrate \
  check-floorplan-top check-bist-gates check-bist-gates-faults handoff check-handoff; do
  step "$check" make --no-print-directory "$check"
done

mv "$summary.new" "$summary"
echo
cat "$summary"
! grep -qvE ' (SIGNOFF PASS|pass) ' "$summary"
