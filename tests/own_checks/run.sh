#!/usr/bin/env bash
# usage: tests/own_checks/run.sh [placed or final database]
set -u

root=$(pwd)
input=${1:-build/flow/results/asap7/pru/base/3_place.odb}
work=build/owncheck/final
platform=${FLOW_HOME:?}/platforms/asap7
openroad="openroad -exit -no_init -no_splash -threads 2"
rm -rf $work
mkdir -p $work

# damaged copies
damage() {
  env DAMAGE_INPUT=$2 DAMAGE_OUTPUT=$work/$3.odb DAMAGE=$1 PLATFORM_DIR=$platform "${@:4}" \
    $openroad tests/own_checks/damage.tcl > $work/$3.damage.log 2>&1 || {
    echo "could not make $3, see $work/$3.damage.log"
    exit 1
  }
}
damage outline $input target DAMAGE_WIDTH=222 DAMAGE_HEIGHT=333
damage slvt $work/target.odb slvt
damage outline $input shrunk DAMAGE_WIDTH=190 DAMAGE_HEIGHT=285
damage fill $work/target.odb filled
damage empty $work/target.odb empty

# Each case runs in a folder of its own, whose signoff/pending holds only the given row.
misses=0
run_case() {
  local name=$1 database=$2 row=$3 status=$4 line=$5
  local folder=$work/$name
  mkdir -p $folder/signoff
  if [ -n "$row" ]; then
    echo "$row  listed by the test" > $folder/signoff/pending
  fi
  (cd $folder && env RESULTS_DIR=$root/$work/results CHECK_ODB=$root/$database \
    $openroad $root/scripts/check_final.tcl > check.log 2>&1)
  local got=$?
  local outcome=pass
  if [ $got -ne 0 ]; then
    outcome=fail
  fi
  if [ $outcome = $status ] && grep -qF "$line" $folder/check.log; then
    echo "ok: $name ($status, exit $got)"
  else
    echo "MISS: $name expected $status with '$line', got exit $got, see $folder/check.log"
    misses=$((misses + 1))
  fi
}
run_case target $work/target.odb "" pass "all final layout checks passed"
same=$(grep -o "utilization [0-9.]*%" $work/target/check.log)
run_case filled $work/filled.odb "" pass "pass: $same"
run_case target_listed $work/target.odb slvt_share fail "but signoff/pending still lists slvt_share"
run_case slvt $work/slvt.odb "" fail "FAIL: SLVT share"
run_case slvt_listed $work/slvt.odb slvt_share pass "OPEN: SLVT share"
run_case shrunk $work/shrunk.odb "" fail "FAIL: utilization"
run_case shrunk_listed $work/shrunk.odb final_utilization pass "OPEN: utilization"
run_case empty $work/empty.odb "" fail "no core area or no standard cells"
run_case missing $work/absent.odb "" fail "no final database at"

if [ $misses -ne 0 ]; then
  echo "$misses cases missed"
  exit 1
fi
echo "every case as expected"
