#!/usr/bin/env bash
# Run one proof: run_proof.sh NAME OUT_DIR [RTL_FILE=COPY ...]
# Prints "FORMAL PASS|FAIL NAME (result, seconds)" and exits 0 only on PASS.
set -u

name=$1
out=$2
shift 2

if ! command -v sby > /dev/null; then
  echo "FORMAL FAIL $name (sby not found)"
  exit 1
fi

mkdir -p "$out"
script="$out/$name.sby"
cp "tests/formal/$name.sby" "$script"

# a damaged or mutated copy in place of an RTL file
for swap in "$@"; do
  sed -i "s#^${swap%%=*}\$#${swap#*=}#" "$script"
done

# sby's own limit is in the script, this one guards the tools around it
start=$(date +%s)
timeout 900 sby -f "$script" -d "$out/$name" > "$out/$name.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name.log" | tail -1)
if [ $code -eq 124 ]; then
  result=TIMEOUT
fi
if [ $code -eq 0 ] && [ "$result" = PASS ]; then
  echo "FORMAL PASS $name (PASS, ${seconds} s)"
  exit 0
fi
echo "FORMAL FAIL $name (${result:-ERROR}, exit $code, ${seconds} s, $out/$name.log)"
exit 1
