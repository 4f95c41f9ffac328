#!/bin/sh
# Clock tree trials on the release top

set -e
release_build=${RELEASE_BUILD:?set RELEASE_BUILD to the build folder of the release run}
release_commit=${RELEASE_COMMIT:-56b9fb9}
threads=${THREADS:-2}
trials=${TRIALS:-stock trunk}
dir=build/clock_trunk

# Copy the placed top, the SRAM and slice views and the release constraints
echo "clock_trunk: copying the placed top and views from $release_build"
mkdir -p $dir
cp $release_build/mbin_top/place.odb $dir/place.odb
rm -rf $dir/platform $dir/views
cp -r $release_build/platform $dir/platform
cp -r $release_build/mbin_slice/views $dir/views
git show $release_commit:constraints/mbin_top.sdc > $dir/mbin_top.sdc

# Run each tree on the same input
for tree in $trials; do
  echo "clock_trunk: $tree tree, log in $dir/$tree.log"
  start=$(date +%s)
  if ! env LEVEL=mbin_top SDC_FILE=$dir/mbin_top.sdc SLICE_VIEWS=$dir/views TRIAL_TREE=$tree \
    openroad -no_init -no_splash -threads $threads -exit tests/clock_trunk/trial.tcl > $dir/$tree.log 2>&1; then
    tail -20 $dir/$tree.log
    echo "clock_trunk: FAIL, $tree trial stopped"
    exit 1
  fi
  grep -E '^(spread|strips|report: (after|legalized)|trial: [0-9]+ hold buffers|trial: worst)' $dir/$tree.log
  echo "clock_trunk: $tree tree done in $(( $(date +%s) - start )) s"
done
