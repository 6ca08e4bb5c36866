# the steps of continuous integration, in order; sourced by scripts/ci.sh
step lock_part signoff_only ckd_part lock "$build/signoff/ckd_part.lock"
