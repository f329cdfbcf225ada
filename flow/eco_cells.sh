#!/bin/bash
# ECO WITH NEW CELLS, AGAIN WHILE THE ROUTER NAMES PINS WITHOUT ACCESS
# Runs flow/eco_cells.tcl. When its router stops with DRT-1231 (a pin without access point), the session starts
# again from the same database with the wires of the named pins' nets removed as well (ECO_EXTRA_PINS), up to
# ECO_ACCESS_ATTEMPTS sessions. The router can name pins on nets that the ECO did not touch, because its pin access
# with the other wires in place differs from that of a route from scratch (R14 record). Any other failure, or a
# DRT-1231 that names no new pin, stops the stage with the session's status.
#
# Usage: flow/eco_cells.sh PNR_DIR OPENROAD-COMMAND...
set -u -f
pnr_dir=$1
shift
attempts=${ECO_ACCESS_ATTEMPTS:-4}
pins=${ECO_EXTRA_PINS:-}
log=$pnr_dir/logs/4_eco_cells.log
for attempt in $(seq 1 "$attempts"); do
  rm -f "$log"
  ECO_EXTRA_PINS="$pins" "$@" -log "$log" flow/eco_cells.tcl
  status=$?
  cp "$log" "$pnr_dir/logs/4_eco_cells_attempt$attempt.log"
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  named=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$named" ]; then
    echo "eco_cells.sh: session $attempt failed (status $status) without DRT-1231" >&2
    exit "$status"
  fi
  new=""
  for pin in $named; do
    case " $pins " in
      *" $pin "*) ;;
      *) new="$new $pin" ;;
    esac
  done
  if [ -z "$new" ]; then
    echo "eco_cells.sh: session $attempt named only pins whose nets were already routed again:$named" >&2
    exit "$status"
  fi
  echo "eco_cells.sh: session $attempt stopped on DRT-1231 at$new; starting again with their nets" >&2
  pins="$pins$new"
done
echo "eco_cells.sh: DRT-1231 after $attempts sessions; pins named:$pins" >&2
exit 1
