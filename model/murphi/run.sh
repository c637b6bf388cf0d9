#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
threads=${MURPHI_THREADS:-2}
logs=${MURPHI_LOGS:-}

for tool in rumur cc xargs; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (rumur is Debian's package rumur)" >&2
    exit 1
  fi
done

work=$(mktemp -d "${TMPDIR:-/tmp}/murphi.XXXXXX")
trap 'rm -rf "$work"' EXIT

# name, model, "pass" or the text of the first error, constants
configs='
protocol|window_protocol|pass|
protocol_columns4|window_protocol|pass|COLUMNS=4 JOBS=4
protocol_free_at_read|window_protocol|deadlock|FLAW=1 JOBS=3
protocol_update_order|window_protocol|deadlock|FLAW=2
protocol_no_hold|window_protocol|no write into the running window|FLAW=3 JOBS=2
protocol_any_order|window_protocol|job reads only its own update|FLAW=4 JOBS=2
protocol_result_order|window_protocol|results leave in job order|FLAW=5 JOBS=2
protocol_two_pending|window_protocol|beat of a second update at a partition|FLAW=6 JOBS=2
protocol_free_at_port|window_protocol|fill_start while a window is held|FLAW=8 JOBS=2
protocol_no_update|window_protocol|fill_start without a pending update|FLAW=9 JOBS=2
protocol_free_first|window_protocol|fill_free without a held window|FLAW=10 JOBS=2
pipeline|window_pipeline|pass|
pipeline_columns4|window_pipeline|pass|COLUMNS=4 JOBS=3
pipeline_long_spine|window_pipeline|pass|SPINE=2 STATUS_DELAY=3 JOBS=3
pipeline_free_at_read|window_pipeline|deadlock|FLAW=1 JOBS=3
pipeline_no_hold|window_pipeline|no write into the running window|FLAW=3 JOBS=2
pipeline_any_order|window_pipeline|job reads only its own update|FLAW=4 JOBS=2
pipeline_result_order|window_pipeline|results leave in job order|FLAW=5 JOBS=2
pipeline_late_pending|window_pipeline|beat of a second update at a partition|FLAW=7 JOBS=2
pipeline_free_at_port|window_pipeline|fill_start while a window is held|FLAW=8 JOBS=2
pipeline_no_update|window_pipeline|fill_start without a pending update|FLAW=9 JOBS=2
pipeline_free_at_start|window_pipeline|fill_start and fill_free of a partition in one cycle|FLAW=10 JOBS=2
'

# sources
while IFS='|' read -r name model expected settings; do
  [ -n "$name" ] || continue
  cp "$here/$model.m" "$work/$name.m"
  for setting in $settings; do
    constant=${setting%%=*}
    if ! grep -q "^  $constant: " "$work/$name.m"; then
      echo "run.sh: $model.m has no constant $constant" >&2
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: ${setting#*=};/" "$work/$name.m"
  done

  # a flawed configuration runs on one thread, so that its trace is the
  # shortest one
  count=1
  if [ "$expected" = pass ]; then
    count=$threads
  fi
  echo "$name $count" >> "$work/builds"
done <<EOF
$configs
EOF

# verifiers, two at a time
xargs -P 2 -L 1 sh -c '
  rumur --quiet --threads "$2" --pack-state off --output "$0/$1.c" "$0/$1.m"
  cc -O2 -mcx16 -o "$0/$1" "$0/$1.c" -lpthread
' "$work" < "$work/builds"

# runs
passed=0
failed=0
while IFS='|' read -r name model expected settings; do
  [ -n "$name" ] || continue
  log=$work/$name.log
  start=$(date +%s)
  status=0
  "$work/$name" < /dev/null > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ -n "$logs" ]; then
    cp "$log" "$logs/$name.log"
  fi

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log")
  found=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" \
    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
  if [ -z "$found" ]; then
    found=$(sed -n 's/^[[:space:]]*\(cover .* not hit\)$/\1/p' "$log" | head -n 1)
  fi

  verdict=FAIL
  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      verdict=ok
    fi
  elif [ "$status" -ne 0 ]; then
    case "$found" in
      *"$expected"*) verdict=ok ;;
    esac
  fi

  printf '%-24s %-4s %10s states %4s s  %s\n' \
    "$name" "$verdict" "${states:-?}" "$seconds" "${found:-no error}"
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done <<EOF
$configs
EOF

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
