#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${ECO_OUT:-$here/../../build/eco_access}
mkdir -p "$out"

# Pins named by DRT-1231 in any attempt
pins=${ECO_PINS:-$out/pins.txt}
if [ -z "$ECO_PINS" ]; then
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$ECO_DB"/logs/11_4_eco_route*.log \
    | sort -u > "$pins"
fi
if [ ! -s "$pins" ]; then
  echo "no DRT-1231 pin in $ECO_DB/logs/11_4_eco_route*.log"
  exit 1
fi

for stage in ${ECO_STAGES:-10_route 11_3_eco_shift}; do
  ECO_STAGE=$stage ECO_OUT="$out" ECO_PINS="$pins" /usr/bin/time -f "ACCESS $stage: %e s, peak memory %M kB" \
    openroad -python -no_splash -exit "$here/access_points.py" > "$out/access_$stage.log" 2>&1
  tail -1 "$out/access_$stage.log"
  grep -E '^(PIN|CLASS|AP router|WIRE|WORKER|CANDIDATES|STRIP)' "$out/access_$stage.txt"
done
