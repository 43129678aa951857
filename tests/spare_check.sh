#!/usr/bin/env bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: tests/spare_check.sh GOOD.def SCRATCH_FOLDER [POOL.tsv]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
good=$1
scratch=$2
pool=${3:-$root/flow/spare_pool.tsv}
removed=spare_c10_inv1
gate=spare_c10_nand0
flop=spare_c10_flop0
mkdir -p "$scratch" || exit 2

# BAD COPIES
# The logic net is the first plain signal net with a simple name, so that sed needs no escapes.
logic_net=$(awk '/^NETS [0-9]+ ;/ { on = 1; next } /^END NETS/ { exit }
  on && $1 == "-" && $2 ~ /^[A-Za-z0-9_]+$/ && $2 !~ /^(spare_|clk)/ && $3 == "(" && !/\( PIN / && !/USE CLOCK/ { print $2; exit }' "$good")
count=$(awk '/^COMPONENTS [0-9]+ ;/ { print $2; exit }' "$good")
if [ -z "$logic_net" ] || [ -z "$count" ]; then
  echo "FAIL  no logic net or no COMPONENTS count in $good"
  exit 1
fi

sed -e "/^COMPONENTS /,/^END COMPONENTS/ { /^ *- $removed /d }" \
    -e "s/^COMPONENTS $count ;/COMPONENTS $((count - 1)) ;/" "$good" > "$scratch/removed.def"
sed -e "/^NETS /,/^END NETS/ { s/ ( $gate A )//; s/^\( *- $logic_net \)/\1( $gate A ) /; }" "$good" > "$scratch/gate_on_logic.def"
sed -e "/^NETS /,/^END NETS/ s/^\( *- $logic_net \)/\1( $flop QN ) /" "$good" > "$scratch/flop_on_logic.def"

# CASES
status=0
run() {
  local name=$1 layout=$2 expected=$3 spare=$4 result
  python3 "$root/scripts/check_spares.py" "$layout" --pool "$pool" --reach 27 > "$scratch/$name.log" 2>&1
  case $? in
    0) result=pass ;;
    1) result=fail ;;
    *) result=error ;;
  esac
  # A bad copy must fail on its own spare, and not only on a broken file.
  if [ "$result" = fail ] && [ -n "$spare" ] && ! grep -q "^FAIL .*$spare" "$scratch/$name.log"; then
    result="fail without $spare"
  fi
  if [ "$layout" != "$good" ] && cmp -s "$layout" "$good"; then
    result="unchanged copy"
  fi
  if [ "$result" = "$expected" ]; then
    echo "PASS  $name: $result as expected ($scratch/$name.log)"
  else
    echo "FAIL  $name: $result, expected $expected ($scratch/$name.log)"
    status=1
  fi
}

run good "$good" pass ""
run removed "$scratch/removed.def" fail "$removed"
run gate_on_logic "$scratch/gate_on_logic.def" fail "$gate A"
run flop_on_logic "$scratch/flop_on_logic.def" fail "$flop QN"
exit $status
