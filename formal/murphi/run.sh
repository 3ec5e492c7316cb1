#!/bin/sh
# usage: run.sh OUTDIR
# each configuration in models.txt must pass, and each of its planted faults in planted.txt
# must make it fail
set -eu
out=$1
mkdir -p "$out"
command -v rumur > /dev/null || { echo "murphi: rumur is not installed (apt-get install rumur)" >&2; exit 1; }

check() {
  rumur --deadlock-detection "$3" --threads 3 --output "$2.c" "$1"
  cc -std=c11 -O2 -mcx16 -o "$2" "$2.c" -lpthread
  status=0
  start=$(date +%s)
  timeout 300 "$2" > "$2.log" 2>&1 || status=$?
  grep -E "^	[0-9]+ states" "$2.log" | sed "s/\$/ ($(($(date +%s) - start)) s wall)/" || true
  if grep -q "No error found" "$2.log" && [ "$status" -eq 0 ]; then return 0; fi
  if grep -q "error(s) found" "$2.log"; then
    grep -A2 "error trace for the error" "$2.log" | tail -1
    return 1
  fi
  echo "murphi: $2 gave no verdict (exit $status)" >&2
  exit 1
}

while IFS='	' read -r name file deadlock setting; do
  sed "$setting" "formal/murphi/$file" > "$out/$name.m"
  echo "$name"
  check "$out/$name.m" "$out/$name" "$deadlock" || { echo "murphi: $name failed" >&2; exit 1; }

  faults=0
  while IFS='	' read -r model fault edit; do
    [ "$model" = "$name" ] || continue
    faults=$((faults + 1))
    sed "$edit" "$out/$name.m" > "$out/$name-$fault.m"
    if cmp -s "$out/$name.m" "$out/$name-$fault.m"; then echo "murphi: fault $fault does not apply" >&2; exit 1; fi
    echo "$name with fault $fault"
    if check "$out/$name-$fault.m" "$out/$name-$fault" "$deadlock"; then
      echo "murphi: fault $fault was not caught" >&2
      exit 1
    fi
  done < formal/murphi/planted.txt
  [ "$faults" -gt 0 ] || { echo "murphi: $name has no planted fault" >&2; exit 1; }
done < formal/murphi/models.txt
