#!/bin/bash
# Mutant proofs

set -u

out=${1:-build/proofs}
rtl=rtl
here=tb/proofs

if ! command -v yosys > /dev/null; then
  echo "mutant-proofs: yosys not found"
  exit 1
fi

failed=0
total=0

# Apply sed expressions to a copy of one RTL file and fail when any of them
# leaves the file unchanged.
plant() {
  local file=$1
  shift
  local expression
  for expression in "$@"; do
    cp "$file" "$file.before"
    sed -i "$expression" "$file"
    if cmp -s "$file" "$file.before"; then
      echo "mutant-proofs: '$expression' changed nothing in $file"
      return 1
    fi
    rm "$file.before"
  done
}

# prove NAME MODULE EXPECT STAGE_EDITS -- MUTANT_EDITS
# Both sides get the stage edits, which make the named stage registers
# transparent, and the gate side also gets the mutant. Every other flop becomes
# a free input and a compared output. EXPECT is "equal" when no input may tell
# the two apart and "differ" when the SAT solver must find one that does.
prove() {
  local name=$1 module=$2 expect=$3
  shift 3
  local stage=() mutant=()
  while [ "$1" != "--" ]; do stage+=("$1"); shift; done
  shift
  mutant=("$@")

  local dir=$out/$name
  total=$((total + 1))
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/gate"
  echo "mutant-proofs: $name, expecting $expect"

  # make the two copies
  for side in gold gate; do
    cp $rtl/mlaa_pkg.sv $rtl/mlaa_clock_gate.sv $rtl/$module.sv "$dir/$side/"
    plant "$dir/$side/$module.sv" "${stage[@]}" || { failed=$((failed + 1)); return; }
  done
  plant "$dir/gate/$module.sv" "${mutant[@]}" || { failed=$((failed + 1)); return; }
  diff "$dir/gold/$module.sv" "$dir/gate/$module.sv" > "$dir/mutant.diff"

  # build the miter and ask for a difference
  cat > "$dir/proof.ys" <<YS
read_slang --top $module --ignore-assertions $here/icg.sv $dir/gold/mlaa_pkg.sv $dir/gold/mlaa_clock_gate.sv $dir/gold/$module.sv
proc
memory
flatten
rename $module gold
expose -dff -evert-dff gold
design -stash gold
read_slang --top $module --ignore-assertions $here/icg.sv $dir/gate/mlaa_pkg.sv $dir/gate/mlaa_clock_gate.sv $dir/gate/$module.sv
proc
memory
flatten
rename $module gate
expose -dff -evert-dff gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -full
sat -show-ports -prove trigger 0 miter
YS
  local status=0
  yosys -q -l "$dir/proof.log" -s "$dir/proof.ys" > /dev/null 2>&1 || status=$?

  local result
  if grep -q 'SAT proof finished - no model found: SUCCESS' "$dir/proof.log"; then
    result=equal
  elif grep -q 'SAT proof finished - model found: FAIL' "$dir/proof.log"; then
    result=differ
  else
    echo "mutant-proofs: $name did not finish (yosys status $status), see $dir/proof.log"
    failed=$((failed + 1))
    return
  fi

  if [ "$result" = "$expect" ]; then
    echo "mutant-proofs: $name PASS, outputs $result"
  else
    echo "mutant-proofs: $name FAIL, outputs $result, see $dir/proof.log"
    failed=$((failed + 1))
  fi
}

# blender, last 3:2 compressor of channel 14
blend_stage=(
  's/always_ff @(posedge compress_clk) begin/always_comb begin/'
  's/partial_q <= partial_next;/partial_q = partial_next;/'
)
blend_sum='assign partial_next\[index\*32 +: 16\] = level4\[0\] ^ level4\[1\] ^ level4\[2\];'

prove blend_level4_bit1 mlaa_blend equal "${blend_stage[@]}" -- \
  "s/$blend_sum/assign partial_next[index*32 +: 16] = level4[0] ^ (level4[1] ^ ((index == 14) ? 16'h0002 : 16'h0000)) ^ level4[2];/"
prove blend_level4_bit6 mlaa_blend differ "${blend_stage[@]}" -- \
  "s/$blend_sum/assign partial_next[index*32 +: 16] = level4[0] ^ (level4[1] ^ ((index == 14) ? 16'h0040 : 16'h0000)) ^ level4[2];/"

# area unit, last 3:2 compressor of edge slot 18
area_stage=(
  's/always_ff @(posedge lookup_clk) begin/always_comb begin/'
  's/recip_q <= recip_next;/recip_q = recip_next;/'
  's/scale_q <= scale_next;/scale_q = scale_next;/'
)
area_sum='assign sum = level2\[0\] ^ level2\[1\] ^ level2\[2\];'

prove area_level2_bit4 mlaa_area equal "${area_stage[@]}" -- \
  "s/$area_sum/assign sum = level2[0] ^ (level2[1] ^ ((slot == 18) ? 11'h010 : 11'h000)) ^ level2[2];/"
prove area_level2_bit5 mlaa_area differ "${area_stage[@]}" -- \
  "s/$area_sum/assign sum = level2[0] ^ (level2[1] ^ ((slot == 18) ? 11'h020 : 11'h000)) ^ level2[2];/"

# Leave the lookup stage free to show why it must be transparent. A free scale
# and reciprocal can take pairs that no distances give.
prove area_level2_bit4_free mlaa_area differ -- \
  "s/$area_sum/assign sum = level2[0] ^ (level2[1] ^ ((slot == 18) ? 11'h010 : 11'h000)) ^ level2[2];/"

echo "mutant-proofs: $failed of $total failed, logs in $out"
test $failed -eq 0
