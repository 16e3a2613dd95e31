#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_DIR:-build/unit}
mkdir -p "$out"
source tb/unit/sources.sh
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(ingest_525 ingest_625 timing_525 timing_625 playout_525 playout_625 playout13_525)
fi

run() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$name" "${video_units[@]}" "$@" > "$out/$name.build.log" 2>&1
  if "$out/$name/V$top" > "$out/$name.log" 2>&1 && grep -q "^1 passed, 0 failed" "$out/$name.log"; then
    grep -B1 "^1 passed, 0 failed" "$out/$name.log" | head -n 1 | sed "s/^/$name: /"
  else
    echo "$name: FAILED, see $out/$name.log"
    status=1
  fi
}

status=0
for bench in "${benches[@]}"; do
  standard=${bench##*_}
  [ "$standard" = 525 ] && is_525=1 || is_525=0
  case $bench in
    ingest_*)  run "$bench" video_ingest_tb -GSTANDARD_525=$is_525 tb/unit/video_ingest_tb.sv ;;
    timing_*)  run "$bench" video_timing_tb -GSTANDARD_525=$is_525 tb/unit/video_timing_tb.sv ;;
    playout_*) run "$bench" video_playout_tb -GSTANDARD_525=$is_525 tb/unit/video_playout_tb.sv ;;
    playout13_525) run "$bench" video_playout_tb -GSTANDARD_525=1 -GLINES=13 tb/unit/video_playout_tb.sv ;;
    *)
      echo "unknown bench $bench"
      status=1 ;;
  esac
done
exit $status
