#!/bin/sh
# Sign-off runs of several configurations
#
# signoff_runs.sh [-s STAGGER_S] [-o "OPTIONS"] -j JOBS CONFIG FOLDER [CONFIG FOLDER ...]
#
# Without -s the runs go one after the other. With -s they run side by side, each started STAGGER_S seconds after
# the one before it. The verdicts are in each folder's report.json; this script fails only where a run could not start.

stagger=
options=
jobs=
while getopts s:o:j: flag; do
    case $flag in
        s) stagger=$OPTARG ;;
        o) options=$OPTARG ;;
        j) jobs=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ -z "$jobs" ] || [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
    echo "usage: signoff_runs.sh [-s STAGGER_S] [-o OPTIONS] -j JOBS CONFIG FOLDER [CONFIG FOLDER ...]"
    exit 2
fi
stamp=$(date -u +%Y%m%d-%H%M%S)

# Refuse a misplaced option, which would otherwise be taken for a configuration
index=0
for argument in "$@"; do
    index=$((index + 1))
    if [ $((index % 2)) -eq 1 ] && [ ! -f "$argument" ]; then
        echo "No configuration file $argument; nothing started"
        exit 2
    fi
done

# Take a lock on every folder before any run starts. The locks stay held until this script ends, so a second
# make signoff or make release on the same folders stops here and writes nothing.
descriptor=3
logs=
index=0
for argument in "$@"; do
    index=$((index + 1))
    [ $((index % 2)) -eq 0 ] || continue
    folder=$argument
    mkdir -p "$(dirname "$folder")"
    eval "exec $descriptor>\"$folder.lock\""
    if ! flock -n $descriptor; then
        echo "Another sign-off run is using $folder; nothing started"
        exit 1
    fi
    descriptor=$((descriptor + 1))

    # Give each run a log of its own, named by the start of this call; an existing one is never written over
    log=$folder.$stamp.log
    if [ -e "$log" ]; then
        echo "$log exists; nothing started"
        exit 1
    fi
    logs="$logs $log"
done

# Start the runs
pids=
first=1
while [ $# -gt 0 ]; do
    config=$1
    folder=$2
    shift 2
    log=$folder.$stamp.log
    if [ -n "$stagger" ] && [ $first -eq 0 ]; then
        echo "Waiting $stagger s before the next run"
        sleep "$stagger"
    fi
    first=0
    echo "Sign-off of $config into $folder with $jobs jobs, log $log ($(date -u +%H:%M:%S) UTC)"
    if [ -n "$stagger" ]; then
        signoff run "$config" $options -j "$jobs" --out "$folder" > "$log" 2>&1 &
        pids="$pids $!"
    else
        signoff run "$config" $options -j "$jobs" --out "$folder" > "$log" 2>&1
        echo "Sign-off of $config ended with status $? ($(date -u +%H:%M:%S) UTC)"
    fi
done
for pid in $pids; do
    wait "$pid"
    echo "Sign-off process $pid ended with status $? ($(date -u +%H:%M:%S) UTC)"
done

# Show each run's verdict lines
for log in $logs; do
    echo "$log:"
    grep -E '^(PASS|FAIL|N/A|SIGNOFF)' "$log" || echo "no verdict in $log"
done
