#!/usr/bin/env bash
# Usage: scripts/signoff_release.sh (from make signoff)
set -uo pipefail
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
cores=${SIGNOFF_CORES:-8}
base_out=${SIGNOFF_OUT:-build/signoff/full}
eco_out=${ECO_SIGNOFF_OUT:-build/signoff/eco}
status_dir=build/signoff/status
mkdir -p "$status_dir"
rm -f "$status_dir"/*

result() {
  echo "$2" > "$status_dir/$1"
}

# RELEASE 1.0 TO GDS AND VIEWS
$make_cmd gds views layout_picture hold-buffers
result base_flow $?

# RELEASE 1.0 SIGN-OFF BESIDE THE ECO
# The sign-off command runs no make, so the two never write the same stage hashes. Its cores and
# the ECO's eight threads share the machine.
signoff run signoff/ps_framer.toml -j $((cores - 2)) --out "$base_out" --record > build/signoff/base.log 2>&1 &
base_job=$!
$make_cmd eco-synth eco-layout eco-gds eco-views eco-hold-buffers eco-picture
result eco_flow $?
wait $base_job
result base_signoff $?
tail -3 build/signoff/base.log

# RELEASE 1.1 SIGN-OFF BESIDE RELEASE 1.0'S OWN CHECKS
signoff run signoff/ps_framer_eco.toml -j "$cores" --out "$eco_out" --record > build/signoff/eco.log 2>&1 &
eco_job=$!
$make_cmd -k own-checks
result base_checks $?
wait $eco_job
result eco_signoff $?
tail -3 build/signoff/eco.log

# RELEASE 1.1 OWN CHECKS
$make_cmd -k eco-own-checks
result eco_checks $?

# SUMMARY
failed=0
for part in base_flow base_signoff base_checks eco_flow eco_signoff eco_checks; do
  status=$(cat "$status_dir/$part")
  printf '%-14s %s\n' "$part" "$([ "$status" = 0 ] && echo passed || echo FAILED)"
  [ "$status" = 0 ] || failed=1
done
echo "reports in $base_out and $eco_out"
exit $failed
