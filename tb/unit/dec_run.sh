#!/bin/sh
# Decoder unit benches in Verilator: the chain bench over every case and the carrier bench.
# Vectors and builds go to build/dec/run. Exits non-zero unless every case passes and the
# case with a flipped word fails.
set -u
cd "$(dirname "$0")/../.."
out=${DEC_OUT:-build/dec/run}
mkdir -p $out

# Chain cases: name, then the vector generator's options
cases="p0:--qam 64 256 --phase 0 2 --seed 1
p1:--qam 64 256 --phase 1 3 --seed 2
p2:--qam 64 256 --phase 2 4 --seed 3
p3:--qam 64 256 --phase 3 0 --seed 4
p4:--qam 64 256 --phase 4 1 --seed 5
clear:--qam 256 64 --phase 2 4 --clear 1500 --seed 9
clear1:--qam 256 64 --phase 2 4 --clear 1500 --clear-delay 1 --clear-position 4 --seed 9
clear2:--qam 64 256 --phase 3 1 --clear 1200 --clear-delay 2 --clear-position 4 --seed 13
noisy256:--qam 256 256 --phase 3 1 --seed 11 --sigma 0.4
noisy64:--qam 64 64 --phase 4 0 --seed 12 --sigma 0.45
unequalized:--qam 64 256 --phase 2 3 --seed 22 --echo 0.15 --unequalized 1600 --relapse 2100 --symbols 3600
flipped:--qam 64 256 --phase 1 3 --seed 2 --corrupt"

# A case whose vectors cannot be written stops the run, so that no stale vectors are used
failed=0
echo "$cases" | while IFS=: read -r name options; do
  # shellcheck disable=SC2086
  python3 tb/unit/dec_vectors.py $out/$name $options > $out/$name.txt || { echo "no vectors for $name, see $out/$name.txt"; exit 1; }
done || { echo "DECODER BENCHES FAIL"; exit 1; }

options="--binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style"
verilator $options --top-module dec_chain_tb -Mdir $out/obj_chain -f tb/unit/dec_chain.f > $out/build_chain.log 2>&1 \
  || { echo "chain bench does not build, see $out/build_chain.log"; exit 1; }
verilator $options --top-module dec_carrier_tb -Mdir $out/obj_carrier -f tb/unit/dec_carrier.f > $out/build_carrier.log 2>&1 \
  || { echo "carrier bench does not build, see $out/build_carrier.log"; exit 1; }

for name in p0 p1 p2 p3 p4 clear clear1 clear2 noisy256 noisy64 unequalized flipped; do
  $out/obj_chain/Vdec_chain_tb +vectors=$out/$name > $out/chain_$name.log 2>&1
  result=$(grep -E "^BENCH (PASS|FAIL)" $out/chain_$name.log)
  echo "chain $name: $(grep -E '^decisions' $out/chain_$name.log) $result"
  if [ "$name" = flipped ]; then
    case "$result" in "BENCH FAIL"*) ;; *) failed=1 ;; esac
  else
    case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac
  fi
done

$out/obj_carrier/Vdec_carrier_tb > $out/carrier.log 2>&1
result=$(grep -E "^BENCH (PASS|FAIL)" $out/carrier.log)
echo "carrier: $(grep -E '^(residual|frequency|frozen|blind)' $out/carrier.log | tr '\n' ' ')$result"
case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac

if [ $failed -ne 0 ]; then
  echo "DECODER BENCHES FAIL"
  exit 1
fi
echo "DECODER BENCHES PASS"
