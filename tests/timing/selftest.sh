#!/bin/bash
# Each own timing check run once on a bad input made from the real one. The
# self-test passes when every check fails there.
set -uo pipefail

timing=${TIMING:-build/timing}
work=$timing/selftest
inputs=$timing/inputs
rm -rf "$work"
mkdir -p "$work"
export TIMING=$timing
missed=0

expect_failure() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "selftest: $name passed on a bad input"
    missed=$((missed + 1))
  else
    echo "selftest: $name failed, as it must"
  fi
}

# Sessions other than the one under test are the real ones.
session_root() {
  local root=$1 kind=$2
  mkdir -p "$root"
  for session in func_SS func_FF shift_SS shift_FF; do
    [ -e "$root/$session" ] || ln -s "$(realpath "$timing/$kind/$session")" "$root/$session"
  done
}

# Flat timing: the top's functional constraints at a 250 ps period
sed 's/^set clk_period 1000$/set clk_period 250/' flow/taa_array/func.sdc > "$work/func.sdc"
grep -q "clk_period 250" "$work/func.sdc" || { echo "selftest: no clk_period in func.sdc"; exit 2; }
SDC=$work/func.sdc tests/timing/session.sh flat func SS "$work/flat/func_SS"
session_root "$work/flat" flat
expect_failure "flat-timing at a 250 ps period" python3 tests/timing/judge.py flat "$work/flat"

# Flat timing that can't run: the top's parasitics cut off halfway
head -c $(( $(stat -c %s "$inputs/taa_array/SS.spef") / 2 )) "$inputs/taa_array/SS.spef" > "$work/cut.spef"
expect_failure "flat session on a cut SPEF" env TOP_SPEF=$work/cut.spef tests/timing/session.sh flat func SS "$work/cut"

# Flat timing without a reference for the port budgets: clk starts inside
# tile 0_0, so that it reaches no register of the top
sed "s#source flow/taa_array/constraints.sdc#source $work/tile_clock.sdc#" flow/taa_array/func.sdc > "$work/tile_clock_func.sdc"
sed 's#^create_clock -name clk -period $clk_period \[get_ports clk\]$#create_clock -name clk -period $clk_period [far_loads [get_pins u_tile_0_0/clk]]#' \
  flow/taa_array/constraints.sdc > "$work/tile_clock.sdc"
grep -q "tile_clock.sdc" "$work/tile_clock_func.sdc" && grep -q "u_tile_0_0/clk" "$work/tile_clock.sdc" \
  || { echo "selftest: no constraints source or clk clock to change"; exit 2; }
expect_failure "flat session with clk reaching no register of the top" \
  env SDC=$work/tile_clock_func.sdc tests/timing/session.sh flat func SS "$work/tile_clock"
if ! grep -q "reaches no register of the top's own" "$work/tile_clock/sta.log"; then
  echo "selftest: the flat session with clk inside tile 0_0 failed for another reason"
  missed=$((missed + 1))
fi

# Models against models, with the port budgets of clk taken from a flop
# inside a tile in one of them, as the sign-off helper does on its own in sta
mkdir -p "$work/apart/func_SS"
for file in boundary.tsv summary.tsv; do
  ln -s "$(realpath "$timing/model/func_SS/$file")" "$work/apart/func_SS/$file"
done
awk -F '\t' -v OFS='\t' '$1 == "clk" { $2 = "u_tile_2_1/u_accum/accum[6]$_DFF_P_/CLK" } { print }' \
  "$timing/model/func_SS/references.tsv" > "$work/apart/func_SS/references.tsv"
session_root "$work/apart" model
judge_apart() {
  python3 tests/timing/judge.py model "$timing/model" "$work/apart" > "$work/apart.log"
  local status=$?
  cat "$work/apart.log"
  return $status
}
expect_failure "model-vs-flat with port budgets from different registers" judge_apart
if ! grep -q "^FAIL  func_SS clk: port budgets from" "$work/apart.log"; then
  echo "selftest: model-vs-flat with different port references failed for another reason"
  missed=$((missed + 1))
fi

# Models against flat: the hold check of one pin 40 ps too small, on both
# data edges
python3 - "${TIMING_TILE_LIB_SS}" "$work/taa_tile_slow.lib" <<'EOF' || exit 2
import re, sys
text = open(sys.argv[1]).read()
pin = text.index('pin("west_act_data[0]")')
start = text.rindex("timing()", pin, text.index("timing_type : hold_rising;", pin))
end = text.index("timing()", start + 1)
lower = lambda match: 'values("' + ", ".join(f"{float(value) - 40.0:.5f}" for value in match.group(1).split(",")) + '")'
group, count = re.subn(r'values\("([^"]+)"\)', lower, text[start:end])
if count != 2:
    sys.exit(f"selftest: {count} hold tables on west_act_data[0]")
open(sys.argv[2], "w").write(text[:start] + group + text[end:])
EOF
TILE_LIB=$work/taa_tile_slow.lib tests/timing/session.sh model func SS "$work/model/func_SS"
session_root "$work/model" model

# The comparison's reference is the run with the real model, so that the
# one bad check is the only difference.
expect_failure "model-vs-flat with a hold check 40 ps off" python3 tests/timing/judge.py model "$timing/model" "$work/model"

# Clock tree: the tile's clock nets with twenty times their resistance
python3 - "$inputs/taa_tile/SS.spef" "$work/slow_clock.spef" <<'EOF' || exit 2
import sys
names = {}
scale = False
section = None
with open(sys.argv[1]) as src, open(sys.argv[2], "w") as dst:
    for line in src:
        if line.startswith("*"):
            fields = line.split()
            if section == "*NAME_MAP" and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            else:
                section = fields[0]
            if section == "*D_NET":
                scale = "clk" in names.get(fields[1], fields[1])
        elif scale and section == "*RES" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * 20:.6g}"
            line = " ".join(fields) + "\n"
        dst.write(line)
EOF
CLOCK_SLEW=${TIMING_CLOCK_SLEW:-20} TILE_SPEF=$work/slow_clock.spef tests/timing/session.sh clock func SS "$work/clock"
expect_failure "clock-tree with slow clock nets" python3 tests/timing/judge.py clock "$work/clock/summary.tsv"

# Cell mix: the tile with two cells in five turned into their SLVT twins
openroad -no_init -no_splash -exit <(cat <<EOF
read_db ${TIMING_FINAL_TILE}
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[incr count] % 5 < 2 && [regsub {_(R|L)\$} \$name _SL twin]} {
    set master [\$db findMaster \$twin]
    if {\$master ne "NULL"} { \$inst swapMaster \$master }
  }
}
write_db $work/slvt.odb
EOF
) > "$work/slvt.log" 2>&1 || { tail -3 "$work/slvt.log"; exit 2; }
DB=$work/slvt.odb OUT=$work/taa_tile_cells.tsv openroad -no_init -no_splash -exit tests/timing/cells.tcl > "$work/cells.log" 2>&1 \
  || { tail -3 "$work/cells.log"; exit 2; }
expect_failure "cell-mix with two cells in five made SLVT" python3 tests/timing/judge.py cells taa_tile=$work/taa_tile_cells.tsv

# Scan inputs: a scan input's buffer also drives the D pin of a top flop
scan_inputs() {
  TOP_DB=$1 TILE_DB=$2 openroad -no_init -no_splash -exit tests/timing/scan_inputs.tcl
}
DB=${TIMING_FINAL_TOP} OUT=$work/scan_to_d.odb openroad -no_init -no_splash -exit <(cat <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm {scan_in[8]}] getNet] getITerms] 0] getInst]
set net [[$buffer findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $net
    puts "[$buffer getName]/Y drives [$inst getName]/D"
    break
  }
}
write_db $::env(OUT)
EOF
) > "$work/scan_to_d.log" 2>&1 || { tail -3 "$work/scan_to_d.log"; exit 2; }
expect_failure "scan-inputs with scan_in[8] also on a D pin" scan_inputs "$work/scan_to_d.odb" "${TIMING_FINAL_TILE}"

# Scan inputs: an inverter between scan_en and its loads
DB=${TIMING_FINAL_TOP} OUT=$work/scan_en_inverted.odb openroad -no_init -no_splash -exit <(cat <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set loads [$net getITerms]
set inverted [odb::dbNet_create $block scan_en_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
foreach pin $loads {
  $pin disconnect
  $pin connect $inverted
}
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
write_db $::env(OUT)
EOF
) > "$work/scan_en_inverted.log" 2>&1 || { tail -3 "$work/scan_en_inverted.log"; exit 2; }
expect_failure "scan-inputs with an inverter on scan_en" scan_inputs "$work/scan_en_inverted.odb" "${TIMING_FINAL_TILE}"

# Scan inputs that can't run: no tile database
expect_failure "scan-inputs without the tile database" scan_inputs "${TIMING_FINAL_TOP}" "$work/missing.odb"

# Scan outputs: an inverter between the last buffer and scan_out[14]
scan_outputs() {
  TOP_DB=$1 TILE_DB=$2 openroad -no_init -no_splash -exit tests/timing/scan_outputs.tcl
}
DB=${TIMING_FINAL_TOP} OUT=$work/scan_out_inverted.odb openroad -no_init -no_splash -exit <(cat <<'EOF'
read_db $::env(DB)
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[14]}]
set net [$port getNet]
set inverted [odb::dbNet_create $block scan_out_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_out_inverter]
$port disconnect
$port connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
write_db $::env(OUT)
EOF
) > "$work/scan_out_inverted.log" 2>&1 || { tail -3 "$work/scan_out_inverted.log"; exit 2; }
expect_failure "scan-outputs with an inverter before scan_out[14]" scan_outputs "$work/scan_out_inverted.odb" "${TIMING_FINAL_TILE}"

echo "selftest: $missed checks passed on a bad input"
exit $(( missed > 0 ))
