#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_DIR:-build/unit}
mkdir -p "$out"
source tb/unit/sources.sh
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(elastic_buffer_marks elastic_buffer_plain spi_registers test_mode arbiter)
fi

run() {
  local name=$1 top=$2
  shift 2
  local seed
  for seed in 1 2 3; do
    verilator --binary --timing --x-initial-edge -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module "$top" -GSEED=$seed -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1
    if "$out/$name/V$top" > "$out/$name.$seed.log" 2>&1; then
      grep -v "^- " "$out/$name.$seed.log" | tail -n 2 | head -n 1 | sed "s/^/$name seed $seed: /"
    else
      echo "$name seed $seed: FAILED, see $out/$name.$seed.log"
      status=1
    fi
  done
}

# The arbiter bench checks its own figures over one fixed scenario
arbiter() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module arbiter_bench -Mdir "$out/arbiter" \
    "${arbiter_files[@]}" > "$out/arbiter.build.log" 2>&1
  if "$out/arbiter/Varbiter_bench" > "$out/arbiter.log" 2>&1 && grep -q "^PASS arbiter bench" "$out/arbiter.log"; then
    grep -E "^FIGURE|^refreshes" "$out/arbiter.log" | sed "s/^/arbiter: /"
  else
    echo "arbiter: FAILED, see $out/arbiter.log"
    status=1
  fi
}

status=0
for bench in "${benches[@]}"; do
  case $bench in
    elastic_buffer_marks)
      run "$bench" elastic_buffer_tb -GMARKS=1 tb/unit/lint.vlt "${elastic_buffer_files[@]}" ;;
    elastic_buffer_plain)
      run "$bench" elastic_buffer_tb -GMARKS=0 tb/unit/lint.vlt "${elastic_buffer_files[@]}" ;;
    arbiter)
      arbiter ;;
    spi_registers)
      run "$bench" spi_registers_tb tb/unit/lint.vlt "${spi_registers_files[@]}" ;;
    test_mode)
      run "$bench" test_mode_tb tb/unit/lint.vlt "${test_mode_files[@]}" ;;
    *)
      echo "unknown bench $bench"
      status=1 ;;
  esac
done
exit $status
