#!/bin/bash
# Partition timing views

# Design, routed database, folder of the views, work folder, then CORNER=SPEF for each corner
design=$1
database=$2
views=$3
work=$4
shift 4
modes="func shift mbist"
mkdir -p "$views" "$work"

# Characterize every mode and corner, each in a session of its own
# With several corners loaded, a view would take the slow corner's delays at the fast one.
pids=()
for entry in "$@"; do
  corner=${entry%%=*}
  spef=${entry#*=}
  for mode in $modes; do
    env DESIGN=$design BUILD=$work/${mode}_$corner DATABASE=$database SPEF=$spef CORNER=$corner MODE=$mode \
      CHARACTERIZE_OUT=$work/${mode}_$corner.tsv QT_QPA_PLATFORM=offscreen \
      openroad -threads 1 -no_init -exit flow/scripts/characterize.tcl > $work/${mode}_$corner.log 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
grep -h '^Characterized\|^Error' $work/*.log
if [ $status != 0 ]; then
  echo "Characterization failed, see the logs in $work" >&2
  exit 1
fi

# Write one Liberty view a corner, with arcs of their own where the modes differ
for entry in "$@"; do
  corner=${entry%%=*}
  python3 scripts/view_liberty.py --tables $(for mode in $modes; do echo $work/${mode}_$corner.tsv; done) \
    --library-name ${design}_$corner --cell $design --output $views/${design}_$corner.lib \
    --condition 'func=!test_mode & !mbist_mode' --condition 'mbist=!test_mode & mbist_mode' \
    --condition 'shift=test_mode & !mbist_mode' || exit 1
done
