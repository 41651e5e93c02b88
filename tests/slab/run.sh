#!/usr/bin/env bash
# ============================================================================
# run.sh : slab proof, negative entries and exits under t_min >= 0
# ============================================================================
# The slab's hit and distance must not depend on the magnitude, rounding
# step or inexact flag of a negative entry, nor on the key of a negative
# exit, while t_min >= 0. The copy with those results free is made from the
# RTL here. Without the t_min assumption the proof must fail.

set -u
cd "$(dirname "$0")/../.."

out=$(realpath -m "${SLAB_OUT:-build/slab}")
rtl=$PWD/rtl
mkdir -p "$out"
sed -e 's/^module rnc_tester_slab /module rnc_tester_slab_free /' \
    -e 's/rnc_fp_key #(\.UP(\(1.b[01]\))) entry_key/rnc_fp_key_free #(.UP(\1)) entry_key/' \
    -e 's/rnc_fp_key #(\.UP(\(1.b[01]\))) exit_key/rnc_fp_key_free #(.UP(\1)) exit_key/' \
    rtl/rnc_tester_slab.sv > "$out/slab_free.sv"
if [ "$(grep -c 'rnc_fp_key_free' "$out/slab_free.sv")" -ne 2 ]; then
  echo "FAIL: the entry and exit keys were not found in rtl/rnc_tester_slab.sv"
  exit 1
fi

proof() {
  local name=$1 define=$2
  cat > "$out/$name.sby" <<SBY
[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
read_slang $define $rtl/rnc_fp_carry_tree.sv $rtl/rnc_fp_compare.sv $rtl/rnc_fp_pack.sv $rtl/rnc_fp_key.sv $rtl/rnc_tester_slab.sv key_free.sv slab_free.sv miter.sv --top miter
prep -top miter

[files]
$PWD/tests/slab/key_free.sv
$PWD/tests/slab/miter.sv
$out/slab_free.sv
SBY
  (cd "$out" && timeout 900 sby -f "$name.sby" > "$name.log" 2>&1)
  tail -1 "$out/$name.log"
}

legal=$(proof legal -DLEGAL_T_MIN)
any=$(proof any_t_min "")
echo "t_min >= 0:   $legal"
echo "any t_min:    $any"
case "$legal$any" in
  *"DONE (PASS"*"DONE (FAIL"*) echo "slab proof: PASS"; exit 0 ;;
  *) echo "slab proof: FAIL"; exit 1 ;;
esac
