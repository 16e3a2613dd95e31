#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_DIR:-build/unit}
mkdir -p "$out"
units=(rtl/fsr_pkg.sv rtl/sync_bit.sv rtl/edh_crc.sv rtl/edh_packet.sv rtl/sample_packer.sv rtl/sample_unpacker.sv
       rtl/ingest_port.sv rtl/playout_port.sv rtl/output_timing.sv tb/unit/video_bench_pkg.sv)
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(ingest_525 ingest_625 timing_525 timing_625 playout_525 playout_625)
fi

run() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$name" "${units[@]}" "$@" > "$out/$name.build.log" 2>&1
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
    *)
      echo "unknown bench $bench"
      status=1 ;;
  esac
done
exit $status
