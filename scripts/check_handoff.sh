#!/bin/bash
# ============================================================================
# check_handoff.sh : hand-off views present, constraints standing alone
# ============================================================================

status=0

for view in "$@"; do
  if [ ! -s "$view" ]; then
    echo "FAIL  hand-off view  $view is missing or empty"
    status=1
    continue
  fi
  [[ $view == *.sdc ]] || continue

  # Object names are braced and may hold a $, so only text outside braces
  # counts as a Tcl variable.
  if grep -n -m 3 -E '^[[:space:]]*source([[:space:]]|$)' "$view"; then
    echo "FAIL  hand-off SDC  $view sources another file"
    status=1
  fi
  if sed -E 's/\{[^}]*\}//g' "$view" | grep -n -m 3 '\$'; then
    echo "FAIL  hand-off SDC  $view uses a Tcl variable"
    status=1
  fi
  if grep -E '^set_(input|output)_delay ' "$view" | grep -m 3 -v -E '^set_(input|output)_delay -?[0-9.]+ '; then
    echo "FAIL  hand-off SDC  $view has a port delay that is not a number"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS  hand-off views  $# files present, constraints stand alone"
fi
exit $status
