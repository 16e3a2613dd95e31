#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${UNIT_DIR:-build/unit/poppy}
threads=${UNIT_THREADS:-4}
mkdir -p "$out"
source tb/unit/sources.sh

# Poppy exits 0 after a time-out or a video bench's own failure count, so
# a run passes only with exit 0 and its pass line.
run() {
  local name=$1 pass=$2 top=$3 seed=$4
  shift 4
  timeout 600 poppy sim --top "$top" --timescale 1ns/1ps --threads "$threads" --seed "$seed" "$@" \
    > "$out/$name.log" 2>&1
  local status=$?
  if [ $status = 0 ] && grep -q "$pass" "$out/$name.log"; then
    grep -m 1 "$pass" "$out/$name.log" | sed "s/^/$name: /"
  else
    echo "$name: FAILED (exit $status), see $out/$name.log"
    failed=1
  fi
}

failed=0
for seed in 1 2 3; do
  for marks in 1 0; do
    [ $marks = 1 ] && name=elastic_buffer_marks || name=elastic_buffer_plain
    run "$name.$seed" "^elastic_buffer MARKS=$marks seed $seed:" elastic_buffer_tb "$seed" -GMARKS=$marks -GSEED=$seed \
      "${elastic_buffer_files[@]}"
  done
  run "spi_registers.$seed" "^spi_registers seed $seed: .* 0 errors" spi_registers_tb "$seed" -GSEED=$seed \
    "${spi_registers_files[@]}"
  run "test_mode.$seed" "^1 passed, 0 failed" test_mode_tb "$seed" -GSEED=$seed "${test_mode_files[@]}"
done
run arbiter "^PASS arbiter bench" arbiter_bench 1 "${arbiter_files[@]}"
for bench in ingest timing playout; do
  for standard in 525 625; do
    [ $standard = 525 ] && is_525=1 || is_525=0
    run "${bench}_$standard" "^1 passed, 0 failed" video_${bench}_tb 1 -GSTANDARD_525=$is_525 \
      "${video_units[@]}" tb/unit/video_${bench}_tb.sv
  done
done
run playout13_525 "^1 passed, 0 failed" video_playout_tb 1 -GSTANDARD_525=1 -GLINES=13 \
  "${video_units[@]}" tb/unit/video_playout_tb.sv
exit $failed
