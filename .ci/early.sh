#!/usr/bin/env bash
# Early sign-off of every level on its placed database, else its synthesized netlist
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
for level in rme_bank rme_walk rme; do
  results=build/$level/results/asap7/$level/base
  if ! sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json"); then
    echo "early $level: FAIL, designs/$level.json has no file list"
    failed=$((failed + 1))
    continue
  fi

  # The placed database if there is one, else the netlist. One older than
  # the level's sources would judge old constraints, so it is passed over.
  input=""
  for candidate in $results/3_place.odb $results/3_3_place_gp.odb $results/1_2_yosys.v; do
    [ -f "$candidate" ] || continue
    newer=""
    for source in $sources flow/sdc/${level}_func.sdc flow/sdc/${level}_shift.sdc; do
      if [ "$source" -nt "$candidate" ]; then
        newer=$source
      fi
    done
    if [ -n "$newer" ]; then
      echo "early $level: $candidate is older than $newer, passed over"
      continue
    fi
    input=$candidate
    break
  done
  if [ -z "$input" ]; then
    echo "early $level: FAIL, no placed database or netlist under $results is newer than its sources"
    failed=$((failed + 1))
    continue
  fi

  echo "early $level: signoff run signoff/$level.toml --early $input $*"
  if signoff run "signoff/$level.toml" --early "$input" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "early: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
