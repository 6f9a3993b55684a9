#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
jobs=${1:-3}
work=build/formal
mkdir -p "$work/mutants"

# MUTATED COPIES
# The stub bank proof holds both copies side by side, so its mutants get a module name of their own.
mutate() {
  local name=$1 module=$2 rename=$3
  local folder=$work/mutants/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "rtl/$module.sv" "$folder/"
  patch -s -d "$folder" -p2 < "tests/cases/$name/$module.patch"
  if [ "$rename" = rename ]; then
    sed -i "s/^module $module /module ${module}_mutant /" "$folder/$module.sv"
  fi
}

mutate stub_valid_clear_other_bank tmc_stub_ingest rename
mutate stub_valid_clear_every_start tmc_stub_ingest rename
mutate stub_valid_never_cleared tmc_stub_ingest rename
mutate winner_clear_both_parities tmc_winner keep
mutate winner_never_cleared tmc_winner keep
mutate strobe_delay_no_reset tmc_pair_stream keep

# PROOFS
# Each line: file, task, the answer it must give. The last task of each file is a
# copy that does change the ports, and its proof must fail.
cat > "$work/jobs.txt" <<JOBS
stub_bank other_bank PASS
stub_bank every_start PASS
stub_bank never_cleared FAIL
winner designed PASS
winner both_parities PASS
winner never_cleared FAIL
score_stream designed PASS
score_stream strobe_no_reset FAIL
JOBS

run_one() {
  local file=$1 task=$2 want=$3
  local log=build/formal/${file}_$task.log
  local start=$SECONDS
  (cd tests/formal && sby -f -d "../../build/formal/${file}_$task" "$file.sby" "$task") > "$log" 2>&1 || true
  local got
  got=$(grep -o 'DONE ([A-Z]*' "$log" | tail -n 1 | cut -d'(' -f2)
  local verdict=ok
  [ "$got" = "$want" ] || verdict=WRONG
  printf '%-13s %-16s %-8s %-8s %5d s  %s\n' "$file" "$task" "${got:-none}" "$want" $((SECONDS - start)) "$verdict"
}
export -f run_one

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$work/jobs.txt" | tee "$work/summary.txt"

# A timeout or an error counts as a wrong answer.
if grep -q WRONG "$work/summary.txt" || [ "$(grep -c ' ok$' "$work/summary.txt")" -ne "$(wc -l < "$work/jobs.txt")" ]; then
  echo "survivor proofs: FAIL"
  exit 1
fi
echo "survivor proofs: pass"
