#!/bin/bash
# RTL of the second ECO against the first's: every register, macro input and
# output equal but ahb_hreadyout, which is the slave's register or NOT hresetn
#
# scripts/rtl_delta.sh BEFORE_RTL AFTER_RTL [OUTPUT_FOLDER], from the repository root
before=$1
after=$2
out=${3:-build/checks/rtl_delta}
mkdir -p "$out"
start=$SECONDS

sources() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[1] + name[3:] for name in json.load(open("design.json"))["files"]))' "$1"
}

# The partitions, memories and clock gates are cut out: their outputs become
# inputs shared by both designs, and their inputs outputs that are compared.
read_design() {
  cat <<EOF
read_slang --top rce_top --single-unit --compat=vcs --ignore-assertions --ignore-timing \
  --blackboxed-module rce_bank --blackboxed-module rce_sweep --blackboxed-module ICGx1_ASAP7_75t_R \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_256x32 \
  $(sources "$1") tb/models/icg.v models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeram7_256x32.v
hierarchy -top rce_top
proc
async2sync
flatten
expose -evert t:rce_bank t:rce_sweep t:ICGx1_ASAP7_75t_R t:fakeram_256x64 t:fakeregfile_128x64 t:fakeram7_256x32
opt_clean
EOF
}

# A failing SAT proof stops Yosys too, so the log's first errors go with
# the stage's own message.
run_yosys() {
  if ! yosys -q -l "$out/$1.log" "$out/$1.ys" > /dev/null 2>&1; then
    grep -m5 -E "ERROR|FAIL" "$out/$1.log"
    echo "FAIL rtl_delta: $2 ($out/$1.log)"
    exit 1
  fi
}

# equal points
{
  read_design "$before"
  echo "rename rce_top gold"
  echo "design -stash gold"
  read_design "$after"
  echo "rename rce_top gate"
  echo "design -stash gate"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct"
  echo "equiv_status"
} > "$out/equal.ys"
run_yosys equal "Yosys stopped on the equal points"
summary=$(grep -E "^  Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/equal.log")
if [ -z "$summary" ]; then
  echo "FAIL rtl_delta: no equivalence summary in $out/equal.log"
  exit 1
fi
unproven=$(grep -E "^  Unproven \\\$equiv" "$out/equal.log" | awk '{print $4}' | sed 's/^\\//; s/_gold$//' | sort -u)
echo "equal points:${summary#  Of those cells}"
if [ "$unproven" != "ahb_hreadyout" ]; then
  echo "$unproven" | sed 's/^/  differs: /' | head -20
  echo "FAIL rtl_delta: points other than ahb_hreadyout differ or are unproven"
  exit 1
fi

# ahb_hreadyout of the second ECO, for each value of hresetn and the register
{
  read_design "$after"
  echo "sat -seq 1 -verify -set hresetn 0 -prove ahb_hreadyout 1"
  echo "sat -seq 1 -verify -set hresetn 1 -set u_ahb.ahb_hreadyout 0 -prove ahb_hreadyout 0"
  echo "sat -seq 1 -verify -set hresetn 1 -set u_ahb.ahb_hreadyout 1 -prove ahb_hreadyout 1"
} > "$out/port.ys"
run_yosys port "ahb_hreadyout is not u_ahb.ahb_hreadyout OR NOT hresetn"
proofs=$(grep -c "SUCCESS" "$out/port.log")
if [ "$proofs" -ne 3 ]; then
  echo "FAIL rtl_delta: $proofs of 3 proofs on ahb_hreadyout succeeded ($out/port.log)"
  exit 1
fi
echo "PASS rtl_delta: only ahb_hreadyout differs, and it is u_ahb.ahb_hreadyout OR NOT hresetn ($((SECONDS - start)) s)"
