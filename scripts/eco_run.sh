#!/bin/bash
set -u

# Runs an ECO session (flow/eco.tcl), given as the command line. A session
# that exits with status 3 stopped in its detailed route on a pin without
# an access point, after saving its database and noting the pin; the
# route then runs again in a new session with ECO_RESUME=1, which moves
# that pin's cell. At most four new sessions run.

for attempt in 1 2 3 4 5; do
  if [ "$attempt" -gt 1 ]; then
    echo "eco_run: the route stopped on a pin without an access point; new session $attempt"
    export ECO_RESUME=1
  fi
  "$@"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
done
echo "eco_run: the route stopped on a pin without an access point in five sessions" >&2
exit 1
