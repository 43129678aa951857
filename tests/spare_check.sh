#!/usr/bin/env bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: tests/spare_check.sh GOOD.def SCRATCH_FOLDER [POOL.tsv [USED.tsv]]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
good=$1
scratch=$2
pool=${3:-$root/flow/spare_pool.tsv}
used_table=${4:-}
mkdir -p "$scratch" || exit 2

# FREE SPARES UNDER TEST
# After a metal-only change the free cases take a cluster that the used-spare table leaves whole.
cluster=c10
if [ -n "$used_table" ]; then
  if [ ! -r "$used_table" ]; then
    echo "FAIL  used-spare table not readable: $used_table"
    exit 1
  fi
  cluster=$(awk -F'\t' 'NR == FNR { if ($1 !~ /^#/) { split($1, part, "_"); taken[part[2]] = 1 }; next }
    $1 ~ /^c[0-9]+$/ && !($1 in taken) && !seen++ { print $1 }' "$used_table" "$pool")
  if [ -z "$cluster" ]; then
    echo "FAIL  every cluster of $pool has a used spare in $used_table"
    exit 1
  fi
fi
removed=spare_${cluster}_inv1
gate=spare_${cluster}_nand0
flop=spare_${cluster}_flop0
opened=spare_${cluster}_nor0

# BAD COPIES
# The logic nets are the first plain signal nets with a simple name, so that sed needs no escapes.
logic_nets=$(awk '/^NETS [0-9]+ ;/ { on = 1; next } /^END NETS/ { exit }
  on && $1 == "-" && $2 ~ /^[A-Za-z0-9_]+$/ && $2 !~ /^(spare_|clk)/ && $3 == "(" && !/\( PIN / && !/USE CLOCK/ { print $2; if (++found == 2) exit }' "$good")
logic_net=$(echo "$logic_nets" | head -n 1)
count=$(awk '/^COMPONENTS [0-9]+ ;/ { print $2; exit }' "$good")
if [ -z "$logic_net" ] || [ -z "$count" ]; then
  echo "FAIL  no logic net or no COMPONENTS count in $good"
  exit 1
fi

sed -e "/^COMPONENTS /,/^END COMPONENTS/ { /^ *- $removed /d }" \
    -e "s/^COMPONENTS $count ;/COMPONENTS $((count - 1)) ;/" "$good" > "$scratch/removed.def"
sed -e "/^NETS /,/^END NETS/ { s/ ( $gate A )//; s/^\( *- $logic_net \)/\1( $gate A ) /; }" "$good" > "$scratch/gate_on_logic.def"
sed -e "/^NETS /,/^END NETS/ s/^\( *- $logic_net \)/\1( $flop QN ) /" "$good" > "$scratch/flop_on_logic.def"
sed -e "/^NETS /,/^END NETS/ s/ ( $opened B )//" "$good" > "$scratch/free_input_open.def"

# The first used spare's first input goes to a logic net that its table does not give it.
if [ -n "$used_table" ]; then
  read -r moved moved_pin listed_net < <(awk -F'\t' '$1 ~ /^spare_c[0-9]+_/ && NF == 4 {
      count = split($4, pins, " ")
      for (i = 1; i <= count; i++) if (pins[i] ~ /^(A|A1|B|B1|C|D)=/) { split(pins[i], pair, "="); print $1, pair[1], pair[2]; exit } }' "$used_table")
  target=$(echo "$logic_nets" | grep -vxF "${listed_net:-}" | head -n 1)
  if [ -z "${moved:-}" ] || [ -z "$target" ]; then
    echo "FAIL  no used spare input in $used_table or no logic net to move it to"
    exit 1
  fi
  sed -e "/^NETS /,/^END NETS/ { s/ ( $moved $moved_pin )//; s/^\( *- $target \)/\1( $moved $moved_pin ) /; }" \
    "$good" > "$scratch/used_input_moved.def"
fi

# CASES
status=0
run() {
  local name=$1 layout=$2 expected=$3 spare=$4 result
  python3 "$root/scripts/check_spares.py" "$layout" --pool "$pool" --reach 27 ${used_table:+--used "$used_table"} \
    > "$scratch/$name.log" 2>&1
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
run free_input_open "$scratch/free_input_open.def" fail "$opened B"
if [ -n "$used_table" ]; then
  run used_input_moved "$scratch/used_input_moved.def" fail "$moved $moved_pin"
fi
exit $status
