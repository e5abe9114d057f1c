#!/bin/bash
# Miter of one mutant against the RTL: prove_mutant.sh NAME FOLDER SECONDS [SOURCES, default .] [CELL MODELS]
# NAME is the draw's number, with the level as a prefix for a mutant of a level's own patch (metal_20).
# Exit 0 proved, 1 failed with a counterexample, 2 undecided or not run.
set -o pipefail
number=$1
folder=$2
seconds=$3
cells=$5

here=$(cd "$(dirname "$0")" && pwd)
patch_file=$here/mutant_$number.patch
result=$folder/result.txt

undecided() {
  echo "mutant $number undecided: $1" | tee "$result"
  exit 2
}

rm -rf "$folder"
mkdir -p "$folder/src"
root=$(cd "${4:-.}" 2> /dev/null && pwd) || undecided "no source folder ${4:-.}"
[ -f "$patch_file" ] || undecided "no patch $patch_file"

# Mutated copy
target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
[ "$(echo "$target" | wc -w)" -eq 1 ] || undecided "the patch must change exactly one file"
module=$(basename "$target" .sv)
mkdir -p "$folder/src/$(dirname "$target")"
cp "$root/$target" "$folder/src/$target" || undecided "no file $root/$target"
patch -d "$folder/src" -p1 --fuzz=0 --no-backup-if-mismatch -s < "$patch_file" > "$folder/patch.log" 2>&1 \
  || undecided "the patch does not apply to $target, see $folder/patch.log"
cmp -s "$root/$target" "$folder/src/$target" && undecided "the patch leaves $target as it is"

grep -q "^module $module\b" "$folder/src/$target" || undecided "no module $module in $target"
sed "s/^module $module\b/module ${module}_mutant/" "$folder/src/$target" > "$folder/${module}_mutant.sv"
miter=$here/${module}_miter.sv
[ -f "$miter" ] || undecided "no miter $miter"

# Proof. Modules below the one under test come from rtl/ by name.
sources=("$miter" "$root/$target" "$(cd "$folder" && pwd)/${module}_mutant.sv")

# Kit cells that the module instantiates take the models written from their Liberty functions
if grep -qE '^\s*(\(\*.*\*\)\s*)?\w+_ASAP7_75t_[LRS]\s' "$root/$target"; then
  [ -s "$cells" ] || undecided "$target instantiates kit cells, and no cell models were given"
  sources+=("$(cd "$(dirname "$cells")" && pwd)/$(basename "$cells")")
fi
names=$(for file in "${sources[@]}"; do basename "$file"; done | tr '\n' ' ')

cat > "$folder/miter.sby" <<EOF
[options]
mode prove
timeout $seconds
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top ${module}_miter -y $root/rtl --libext .sv $names
prep -top ${module}_miter

[files]
$(printf '%s\n' "${sources[@]}")
EOF

started=$EPOCHREALTIME
timeout $((seconds + 60)) sby -f -d "$folder/proof" "$folder/miter.sby" > "$folder/sby.log" 2>&1
status=$?
elapsed=$(awk -v start="$started" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
verdict=$(awk '{print $1; exit}' "$folder/proof/status" 2>/dev/null)

# sby gives 0 for a pass and 2 for a failed assertion. A time-out, an unknown or an error is undecided.
if [ $status -eq 0 ] && [ "$verdict" = PASS ] && grep -q "DONE (PASS, rc=0)" "$folder/sby.log"; then
  echo "mutant $number proved: abc pdr at the ports of $module, $elapsed s" | tee "$result"
  exit 0
fi
trace=$folder/proof/engine_0/trace.vcd
if [ $status -eq 2 ] && [ "$verdict" = FAIL ] && [ -s "$trace" ]; then
  assertion=$(grep -m1 "failed assertion" "$folder/sby.log" | sed 's/.*failed assertion //')
  echo "mutant $number failed: abc pdr at the ports of $module, counterexample $trace, assertion $assertion, $elapsed s" \
    | tee "$result"
  exit 1
fi
undecided "sby exit $status, status ${verdict:-missing} after $elapsed s, see $folder/sby.log"
