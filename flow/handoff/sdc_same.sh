#!/usr/bin/env bash
# Whether two files written by write_sdc hold the same constraints
#
# Usage: sdc_same.sh WRITTEN_A WRITTEN_B
#
# write_sdc writes every command on a line of its own, and it writes some of
# them, such as the per-cell timing derates of a design with more than one
# macro type, in an order that it does not fix from one process to the next.
# A written file holds the timer's final state, one command for each object
# and setting, so the order of its lines carries nothing. The two files are
# therefore compared as multisets of command lines: a changed value, an added
# or a missing command fails, and the same commands in another order pass.
# Comment and blank lines are not compared.
#
# Exit 0: the same constraints. Exit 1: they differ, and the lines found in
# one file only are printed. Exit 2: the comparison could not be made (a file
# missing, empty, not written by write_sdc, or with a continued line).

set -uo pipefail
export LC_ALL=C

if [ $# -ne 2 ]; then
  echo "usage: sdc_same.sh WRITTEN_A WRITTEN_B" >&2
  exit 2
fi

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "sdc_same: $file is missing or empty"
    exit 2
  fi
  if ! grep -q '^# Created by write_sdc' "$file" || ! grep -q '^create_clock ' "$file"; then
    echo "sdc_same: $file is not a file written by write_sdc with a clock"
    exit 2
  fi
  if grep -q '\\[[:space:]]*$' "$file"; then
    echo "sdc_same: $file continues a command on the next line, so its lines are not whole commands"
    exit 2
  fi
done

commands() {
  grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$1" | sort
}

only_a=$(comm -23 <(commands "$1") <(commands "$2")) || exit 2
only_b=$(comm -13 <(commands "$1") <(commands "$2")) || exit 2
if [ -z "$only_a" ] && [ -z "$only_b" ]; then
  exit 0
fi
[ -z "$only_a" ] || printf '%s\n' "$only_a" | sed "s|^|only in $1: |"
[ -z "$only_b" ] || printf '%s\n' "$only_b" | sed "s|^|only in $2: |"
exit 1
