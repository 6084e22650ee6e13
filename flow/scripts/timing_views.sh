#!/bin/bash
# Timing views of a level

# Design, routed database, folder of the views, work folder, then CORNER=SPEF for each corner
# VIEW_JOBS limits the sessions that run at once (all by default). BLOCK_VIEWS is the folder of the blocks' views.
design=$1
database=$2
views=$3
work=$4
shift 4
modes="func shift capture mbist"
jobs=${VIEW_JOBS:-0}
mkdir -p "$views" "$work"

# Set the mode conditions and input limits of the level
# The top drives none of its own inputs, so each is limited only by the ends of its tables.
case $design in
  mrr_top)
    options=(--source "routed top" --wide-inputs '*'
      --condition 'func=!test_mode & !scan_en & !mbist_mode' --condition 'mbist=!test_mode & !scan_en & mbist_mode'
      --condition 'shift=test_mode & scan_en & !mbist_mode' --condition 'capture=test_mode & !scan_en & !mbist_mode')
    ;;
  *)
    options=(--condition 'func=!test_mode & !mbist_mode' --condition 'mbist=!test_mode & mbist_mode'
      --condition 'shift=test_mode & scan_en & !mbist_mode' --condition 'capture=test_mode & !scan_en & !mbist_mode')
    ;;
esac

# Characterize every mode and corner, each in a session of its own
# With several corners loaded, a view would take the slow corner's delays at the fast one.
running=()
status=0
for entry in "$@"; do
  corner=${entry%%=*}
  spef=${entry#*=}
  for mode in $modes; do
    while [ "$jobs" -gt 0 ] && [ ${#running[@]} -ge "$jobs" ]; do
      wait -n -p finished "${running[@]}" || status=1
      running=($(for pid in "${running[@]}"; do [ "$pid" != "$finished" ] && echo $pid; done))
    done
    echo "Characterizing $design $mode $corner"
    env DESIGN=$design BUILD=$work/${mode}_$corner DATABASE=$database SPEF=$spef CORNER=$corner MODE=$mode \
      CHARACTERIZE_OUT=$work/${mode}_$corner.tsv QT_QPA_PLATFORM=offscreen \
      openroad -threads 1 -no_init -exit flow/scripts/characterize.tcl > $work/${mode}_$corner.log 2>&1 &
    running+=($!)
  done
done
for pid in "${running[@]}"; do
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
    --library-name ${design}_$corner --cell $design --output $views/${design}_$corner.lib "${options[@]}" || exit 1
done
