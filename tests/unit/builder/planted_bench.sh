# shared part of run_fork.sh and run_router.sh: the caller sets unit, out,
# packages and bench, then calls run_clean and plant
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
source_file=$root/rtl/core/$unit.sv
rm -rf "$out"
mkdir -p "$out"
status=0

build() {
  local dir=$1 source=$2
  verilator --binary -j 2 -Wno-fatal --top-module "tb_$unit" -Mdir "$dir" -o tb \
    $packages "$source" "$bench" > "$dir.build.log" 2>&1
}

# clean source on three seeds
run_clean() {
  if ! build "$out/clean" "$source_file"; then
    echo "$unit: bench does not build ($out/clean.build.log)"
    exit 1
  fi
  for seed in 1 2 3; do
    if "$out/clean/tb" +seed=$seed > "$out/seed$seed.log" 2>&1 && grep -q "$unit: PASS" "$out/seed$seed.log"; then
      echo "$unit seed $seed: pass"
    else
      echo "$unit seed $seed: FAIL ($(grep -m1 'error at' "$out/seed$seed.log" || tail -1 "$out/seed$seed.log"))"
      status=1
    fi
  done
}

# planted copy, one replaced line, which must fail
plant() {
  local name=$1 before=$2 after=$3
  local copy=$out/plant_$name.sv
  if ! grep -qF -- "$before" "$source_file"; then
    echo "plant $name: line not found"
    status=1
    return
  fi
  $PYTHON - "$source_file" "$copy" "$before" "$after" <<'PY'
import sys
source, copy, before, after = sys.argv[1:]
open(copy, "w").write(open(source).read().replace(before, after, 1))
PY
  if ! build "$out/plant_$name" "$copy"; then
    echo "plant $name: does not build"
    status=1
    return
  fi
  if "$out/plant_$name/tb" +seed=1 > "$out/plant_$name.log" 2>&1; then
    echo "plant $name: bench passed, the plant was not caught"
    status=1
  else
    echo "plant $name: caught ($(grep -m1 'error at' "$out/plant_$name.log" || tail -1 "$out/plant_$name.log"))"
  fi
}
