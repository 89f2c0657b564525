#!/usr/bin/env bash
# Bad inputs that the netlist checks must reject
set -u
cd "$(dirname "$0")/../.."

slice_netlist=${1:-build/rlu_slice/final/rlu_slice.v}
top_netlist=${2:-build/rlu_top/synth/rlu_top.v}
top_slice_netlist=${3:-build/rlu_slice/synth/rlu_slice.v}
work=build/simchecks/selftest
status=0
mkdir -p "$work"

# Run a check that must fail, and fail unless it does so with the expected message
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  echo "selftest: $name"
  "$@" > "$log" 2>&1
  local result=$?
  local line
  line=$(grep -m1 -E "$pattern" "$log")
  if [ "$result" -ne 0 ] && [ -n "$line" ]; then
    echo "selftest: $name is rejected: $line"
  else
    echo "selftest: FAIL, $name exited $result without /$pattern/, log in $log"
    status=1
  fi
}

for netlist in "$slice_netlist" "$top_netlist" "$top_slice_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "selftest: FAIL, no netlist at $netlist"
    exit 1
  fi
done

# Cut chain 3 of the slice after its 150th flip-flop
python3 tests/scan/cut_chain.py --chain 3 --position 150 --out "$work/rlu_slice_cut.v" "$slice_netlist" || exit 1
expect_failure scan_trace "^chain 3: FAIL, after .* reaches nothing" \
  python3 scripts/scan_flush.py --level slice --netlist "$work/rlu_slice_cut.v" --out "$work/scan_trace"
expect_failure scan_shift "^scan_flush: 7 of 8 chains pass in simulation, not passing: 3$" \
  python3 scripts/scan_flush.py --level slice --netlist "$work/rlu_slice_cut.v" --chains-from "$slice_netlist" \
  --out "$work/scan_shift"

# Force an output unknown on the slice RTL and on the top netlist
expect_failure xcheck_slice "^FAIL at .*res_valid x" \
  python3 scripts/xcheck.py --level slice --rtl --force-x res_valid --out "$work/xcheck_slice"
expect_failure xcheck_top "^FAIL at .*csr_err x" \
  python3 scripts/xcheck.py --level top --netlist "$top_netlist" --slice-netlist "$top_slice_netlist" \
  --force-x csr_err --out "$work/xcheck_top"

# Expect the planted fault of macro 12 with the fault left out of the model
expect_failure mbist_missing "^FAIL: fail map 00000, expected 01000" \
  python3 scripts/mbist_netlist.py --level slice --netlist "$slice_netlist" --missing-fault --out "$work/mbist"

if [ $status -eq 0 ]; then
  echo "selftest: PASS, every bad input was rejected"
else
  echo "selftest: FAIL"
fi
exit $status
