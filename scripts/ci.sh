#!/usr/bin/env bash
# runs each continuous-integration step, keeps going after a failure, and counts them
set -u
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
log_dir="$build/ci"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

signoff_only() {
  local level="$1" checks="$2" out="$3"
  signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-5}" --only "$checks" --out "$out"
}

signoff_early() {
  local level="$1" database="$2" out="$3"
  signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-12}" --early "$database" --out "$out"
}

# a step's command started in the background, and the step that waits for it and shows its output
declare -A job_pids
start_job() {
  local name="$1"
  shift
  "$@" >"$log_dir/$name.job.log" 2>&1 &
  job_pids[$name]=$!
}

finish_job() {
  local name="$1"
  wait "${job_pids[$name]}"
  local status=$?
  cat "$log_dir/$name.job.log"
  return $status
}

source scripts/ci_steps.sh

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
