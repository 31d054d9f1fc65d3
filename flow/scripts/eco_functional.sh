#!/bin/bash
# One session of a functional ECO (ECO_PASS_SCRIPT: the patch or a timing pass), then routing again in
# new sessions while the last one ends with code 3 (see route_eco in eco_route.tcl)
set -u
scripts=$(dirname "$0")
sessions=${ECO_ROUTE_SESSIONS:-6}
$OPENROAD "$scripts/$ECO_PASS_SCRIPT"
status=$?
session=1
while [ $status -eq 3 ] && [ $session -lt $sessions ]; do
  session=$((session + 1))
  echo "ECO: route session $session of at most $sessions"
  $OPENROAD "$scripts/eco_retry.tcl"
  status=$?
done
if [ $status -eq 3 ]; then
  echo "ECO: $ECO_OUTPUT is not routed clean after $sessions sessions" >&2
  exit 1
fi
exit $status
