#!/bin/bash
# Checks of flow/eco_diff.py on the small pair here and, when they are built, on the two synthesized netlists
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_diff
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
old_netlist=${OLD_NETLIST:-build/flow/1_synth.v}
new_netlist=${NEW_NETLIST:-build/eco/flow/1_synth.v}
failures=0

libs=$(tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [kit_libs SS [concat $synth_vts $repair_vts]] $macro_libs]]
TCL
)

check() {
  if eval "$2"; then
    echo "PASS $1"
  else
    echo "FAIL $1"
    failures=$((failures + 1))
  fi
}

run() {
  python3 flow/eco_diff.py --old "$1" --new "$2" --liberty $libs --db-cells "$3" --out "$4" > "$4.log" 2>&1
}

# Small pair
run $cases/old.v $cases/new.v $cases/cells.tsv $work/small
check "small pair runs" "[ $? -eq 0 ]"
check "small pair points" "diff <(cut -f1-3 $work/small/points.tsv) - <<'TABLE'
kind	name	reason
port	y	differs
register	r2	differs
register	r3	new
TABLE"
check "small pair reuses g3" "grep -q \$'^m4\tcell\tg3/Y\$' $work/small/leaves.tsv"
check "small pair new flop clock" "grep -q 'CLK=@clock:clk' $work/small/cells.tsv"

# Bad inputs
sed 's/    .B(c),/    .B(c)) garbled,/' $cases/old.v > $work/garbled.v
run $work/garbled.v $cases/new.v $cases/cells.tsv $work/garbled
check "garbled line fails" "[ $? -ne 0 ] && grep -q 'garbled.v:26' $work/garbled.log"
sed 's/OR2x2_ASAP7_75t_R/OR2x9_ASAP7_75t_R/' $cases/old.v > $work/unknown.v
run $work/unknown.v $cases/new.v $cases/cells.tsv $work/unknown
check "unknown cell fails" "[ $? -ne 0 ] && grep -q 'has no Liberty model' $work/unknown.log"
sed 's/\.CLK(clk),/.CLK(a),/' $cases/new.v > $work/clock.v
run $cases/old.v $work/clock.v $cases/cells.tsv $work/clock
check "changed clock fails" "[ $? -ne 0 ] && grep -q 'changes clock' $work/clock.log"
sed '/DFFHQNx1_ASAP7_75t_L r2 (/,/);/d' $cases/new.v > $work/missing.v
run $cases/old.v $work/missing.v $cases/cells.tsv $work/missing
check "missing flop fails" "[ $? -ne 0 ] && grep -q 'r2 of the old netlist is missing' $work/missing.log"

# --expect-equal: fails on the small pair, passes on a netlist against itself
python3 flow/eco_diff.py --old $cases/old.v --new $cases/new.v --liberty $libs --db-cells $cases/cells.tsv \
  --out $work/expect_diff --expect-equal > $work/expect_diff.log 2>&1
check "expect-equal fails on the small pair" "[ $? -ne 0 ] && grep -q 'points differ or are new where the netlists should be equal' $work/expect_diff.log"
python3 flow/eco_diff.py --old $cases/old.v --new $cases/old.v --liberty $libs --db-cells $cases/cells.tsv \
  --out $work/expect_same --expect-equal > $work/expect_same.log 2>&1
check "expect-equal passes on equal netlists" "[ $? -eq 0 ]"

# flow/eco_hybrid.py: the changed top from the patched design, the child from release 1.1's
hybrid() {
  python3 flow/eco_hybrid.py --release "$1" --patched "$2" --changed $3 --out "$4" > "$4.log" 2>&1
}
hybrid $cases/release.il $cases/patched.il top $work/hybrid.il
check "hybrid runs" "[ $? -eq 0 ]"
check "hybrid takes the changed top and release's child" "grep -q 'OR2x2_ASAP7_75t_R' $work/hybrid.il &&
  grep -q 'release_g2' $work/hybrid.il && ! grep -q 'AND2x2_ASAP7_75t_R' $work/hybrid.il && ! grep -q 'patched_g2' $work/hybrid.il"
sed 's/  wire output 2 \\y/  wire output 2 \\y\n  wire input 3 \\c/' $cases/patched.il > $work/ports.il
hybrid $cases/release.il $work/ports.il top $work/ports_out.il
check "child with other ports fails" "[ $? -ne 0 ] && grep -q 'has other ports' $work/ports_out.il.log"
hybrid $cases/release.il $cases/patched.il nosuch $work/unknown_out.il
check "unknown changed module fails" "[ $? -ne 0 ] && grep -q 'is not in the design' $work/unknown_out.il.log"
sed 's/^end$/end_of_module/' $cases/patched.il > $work/garbled.il
hybrid $cases/release.il $work/garbled.il top $work/garbled_out.il
check "unended module fails" "[ $? -ne 0 ] && grep -q 'does not end' $work/garbled_out.il.log"

# flow/eco_synth.tcl stops on a synthesis script that it cannot split at one flatten command
grep -v '^flatten$' flow/synth.tcl > $work/synth_no_flatten.tcl
env ECO_SYNTH_SCRIPT=$work/synth_no_flatten.tcl yosys -c flow/eco_synth.tcl > $work/no_flatten.log 2>&1
check "synthesis script without flatten fails" "[ $? -ne 0 ] && grep -q \"expected exactly one line 'flatten'\" $work/no_flatten.log"

# Synthesized netlists, with one gate of the path metric sort changed in the old one
if [ -f "$old_netlist" ] && [ -f "$new_netlist" ]; then
  flop=$(python3 - "$old_netlist" $work/mutated.v <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
cells = list(re.finditer(r'^  (AND2x2_ASAP7_75t_R) (\S+) +\(\n    \.A\(\S+ ?\),\n    \.B\(\S+ ?\),\n    \.Y\((\S+) ?\)\n',
                         text, re.M))
flops = {match.group(1): match.group(2) for match in re.finditer(
    r'^  DFFHQNx\w+ (\S+) +\(\n    \.CLK\(\S+ ?\),\n    \.D\((\S+) ?\),', text, re.M)}
data = {net: flop for flop, net in flops.items()}
for cell in cells:
    if cell.group(2).startswith('\\u_scl.') and cell.group(3) in data:
        start, end = cell.span(1)
        open(sys.argv[2], 'w').write(text[:start] + 'OR2x2_ASAP7_75t_R' + text[end:])
        print(data[cell.group(3)].lstrip('\\'))
        break
PY
)
  check "mutation found" "[ -n '$flop' ]"
  awk '$1 !~ /^(module|input|output|wire|assign)$/ && $NF == "(" { name = $2; sub(/^\\/, "", name); print name "\t" $1 }' \
    "$old_netlist" > $work/cells.tsv
  run $work/mutated.v "$new_netlist" $work/cells.tsv $work/mutated
  check "mutated netlist runs" "[ $? -eq 0 ]"
  check "changed gate reported" "grep -qF \$'register\t$flop\tdiffers' $work/mutated/points.tsv"
  check "release points reported" "grep -qP '^register\tu_cfg_regs.axil_rdata\[1\]_reg\tdiffers' $work/mutated/points.tsv &&
    grep -qP '^port\tirq\tdiffers' $work/mutated/points.tsv && [ \$(grep -c \$'\tnew\t' $work/mutated/points.tsv) -eq 4 ]"
else
  echo "FAIL synthesized netlists $old_netlist and $new_netlist not built (make synth eco-synth)"
  failures=$((failures + 1))
fi

[ $failures -eq 0 ]
