#!/bin/sh
# Stand-in for the sign-off command and the peak memory wrapper in make signoff-lanes-selftest.
#   signoff_lanes_stub.sh DIR peak PEAKFILE -- COMMAND...   writes PEAKFILE and runs COMMAND
#   signoff_lanes_stub.sh DIR EXIT CONFIG [FLAGS]           a run of CONFIG that exits with EXIT
dir=$1
mode=$2
shift 2
if [ "$mode" = peak ]; then
  peak=$1
  shift
  [ "$1" = "--" ] || { echo "stub: expected -- after the peak file" >&2; exit 2; }
  shift
  echo "peak memory 0.0 GiB, 0.0 min, stand-in: $*" > "$peak"
  exec "$@"
fi
echo "run $1 start" >> "$dir/events"
sleep 3
echo "run $1 end" >> "$dir/events"
echo "stand-in run of $1, exit $mode"
exit "$mode"
