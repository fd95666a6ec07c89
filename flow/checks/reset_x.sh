#!/usr/bin/env bash
# Four-state reset simulation of the top's RTL in Icarus, every reset case
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/flow/checks
patch_name=$(basename "${RESET_PATCH:-}" .sed)
build=${CHECKS_BUILD:-$root/build/checks}/reset_x${RESET_PATCH:+_${patch_name#reset_x_}}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TMPDIR=/tmp

fail() {
  echo "reset-x: $*, FAIL"
  exit 2
}

rm -rf "$build"
mkdir -p "$build/rtl"

# RTL of the top, as the design file lists it
design=$root/designs/rme.json
[ -f "$design" ] || fail "no $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in $design"
sources=()
for file in "${files[@]}"; do
  [ -f "$root/$file" ] || fail "no $file"
  sources+=("$root/$file")
done

# Icarus builds a copy of the RTL with one port expression rewritten to an
# equal form that it accepts (reset_x_icarus.sed), which must change exactly
# one line
icarus_patch=$checks/reset_x_icarus.sed
[ -f "$icarus_patch" ] || fail "no $icarus_patch"
changed=0
for index in "${!sources[@]}"; do
  copy=$build/rtl/$(basename "${sources[$index]}")
  sed -f "$icarus_patch" "${sources[$index]}" > "$copy" || fail "$icarus_patch does not apply"
  changed=$((changed + $(diff "$copy" "${sources[$index]}" | grep -c '^<')))
  sources[index]=$copy
done
[ $changed -eq 1 ] || fail "$icarus_patch changes $changed lines, not 1"

# The self-test runs on a copy with a patch applied
if [ -n "${RESET_PATCH:-}" ]; then
  [ -f "$RESET_PATCH" ] || fail "no patch $RESET_PATCH"
  changed=0
  for index in "${!sources[@]}"; do
    copy=$build/rtl/patched_$(basename "${sources[$index]}")
    sed -f "$RESET_PATCH" "${sources[$index]}" > "$copy" || fail "patch $RESET_PATCH does not apply"
    cmp -s "$copy" "${sources[$index]}" || changed=$((changed + 1))
    sources[index]=$copy
  done
  [ $changed -gt 0 ] || fail "patch $RESET_PATCH changes nothing"
fi

# Memory models. The kit's fakeram models OR a written word into the old
# one, which would leave the swept caches unknown, so a write replaces the
# word here as in the macro. Icarus cannot read their path delay, so the
# specify blocks are left out.
memories=()
for memory in fakeram_256x64 fakeram_256x128; do
  [ -f "$platform/verilog/$memory.v" ] || fail "no model of $memory"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/verilog/$memory.v" > "$build/$memory.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/$memory.v" || fail "the write of $memory is not as expected"
  memories+=("$build/$memory.v")
done
memories+=("$root/rtl/macros/fakeregfile_64x64.sv" "$root/rtl/macros/fakeregfile_32x46.sv")

# Kit cells in the RTL (the clock gate) from the kit's Verilog
cells=("$platform"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
[ -f "${cells[0]}" ] || fail "no sequential cell models in $platform/verilog/stdcell"

# Every clk_lite register, for the ctl_aresetn case
libraries=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib "$platform"/lib/NLDM/fakeram_256x*.lib
  "$platform"/lib/NLDM/fakeregfile_*.lib)
python3 "$checks/reset_x_lite.py" rme "${sources[@]}" "${libraries[@]/#/--liberty=}" > "$build/reset_x_lite.svh" 2> "$build/lite.log" \
  || fail "clk_lite registers not found: $(tail -3 "$build/lite.log")"

iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb -I "$build" \
  "${sources[@]}" "$checks/reset_x_tb.sv" "${memories[@]}" -l "${cells[0]}" \
  > "$build/iverilog.log" 2>&1 || fail "no simulation build (see $build/iverilog.log)"

# One run for each case, from a fresh start. The cases from a running state
# start their reset in each phase of lite_phase.
result=PASS
for reset in rst_n both both_lite_later ctl_aresetn {rst_n,both,ctl_aresetn}_running_{lite,core}; do
  vvp -n "$build/reset_x.vvp" +reset=$reset > "$build/$reset.log" 2>&1
  grep -q '^internal error' "$build/$reset.log" && fail "$reset run stopped on a simulator error (see $build/$reset.log)"
  grep '^RESET FAIL' "$build/$reset.log" | grep -v "^RESET FAIL $reset, " | head -5
  if grep -q "^RESET PASS $reset$" "$build/$reset.log"; then
    verdict=PASS
  elif grep -q "^RESET FAIL $reset, " "$build/$reset.log"; then
    verdict=FAIL
    result=FAIL
  else
    fail "$reset run did not finish (see $build/$reset.log)"
  fi

  case $reset in
    *_running_lite) name="${reset%_running_lite} while running, first edge on clk_lite" ;;
    *_running_core) name="${reset%_running_core} while running, first edge not on clk_lite" ;;
    *) name=$reset ;;
  esac
  ready=""
  if [ "${reset#ctl_aresetn}" = "$reset" ]; then
    ready=", host_req_ready $(sed -n 's/^RESET READY host_req_ready high \([-0-9]*\) cycles.*/\1/p' "$build/$reset.log") cycles after"
  fi
  edges=""
  if [ "$name" != "$reset" ]; then
    edges=$(sed -n -e 's/^RESET CONTROL low from edge \([0-9]*\), due from edge \([0-9]*\)$/, ctl_ outputs low from edge \1 (due \2)/p' \
      -e 's/^RESET CONTROL not all low, due from edge \([0-9]*\)$/, ctl_ outputs not all low (due \1)/p' "$build/$reset.log")
    [ -n "$edges" ] || fail "$reset run gave no ctl_ edges (see $build/$reset.log)"
  fi
  echo "reset-x $name${RESET_PATCH:+ (patched with $patch_name)}: 17 control outputs, 8 scan outputs$ready$edges, $verdict"
done
[ $result = PASS ]
