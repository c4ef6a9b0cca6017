#!/bin/bash
# Four-state reset simulation of bcfe in Icarus, on the RTL or on a gate-level netlist.
# Usage: scripts/four_state_reset.sh [--design JSON] [--work DIR] [--drop-reset SIGNAL] [--zero-delay]
#        [--errors-after-release] [NETLIST]
# Exit 0 when every control output stays known, 1 when one does not, 2 when the run cannot be judged.
# --errors-after-release counts the RTL's assertion errors from the release of the last reset on, as
# the unknown values are, and prints the earlier ones as notes. It serves an RTL whose synchronizers
# take the reset's assertion at a clock edge: until the first edges have passed it, their outputs are
# unknown, the simulator takes an unknown clear as inactive, and guarded assertions see unknown state.
set -uo pipefail

work=build/fourstate/run
design_json=design.json
drop_reset=
zero_delay=0
errors_after_release=0
netlist=
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_json=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --drop-reset) drop_reset=${2:?}; shift 2 ;;
    --zero-delay) zero_delay=1; shift ;;
    --errors-after-release) errors_after_release=1; shift ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

die() {
  echo "FOUR-STATE ERROR: $*" >&2
  exit 2
}

# Tools and kit models
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || die "$tool is not on PATH"
done
# Icarus 12 leaves the kit's delayed timing-check nets undriven and rejects the PE row's
# constant functions, so we insist on 13 or later.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || die "iverilog 13 or later is needed, found '${version:-none}'"
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v")
bench=tests/four_state/bcfe_reset_tb.sv
for file in "$cells" "$primitives" "${srams[@]}" "$bench" "$design_json"; do
  [ -f "$file" ] || die "$file is missing"
done

[[ $work == build/* ]] || die "the work folder must lie under build/"
rm -rf "$work"
mkdir -p "$work" || die "cannot create $work"

if [ -z "$netlist" ]; then
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || die "$design_json has no file list"
  [ ${#design[@]} -gt 0 ] || die "$design_json lists no RTL"
  for file in "${design[@]}"; do
    [ -f "$file" ] || die "$file is missing"
  done

  # Self-test input: the RTL with one flop's reset assignment deleted
  if [ -n "$drop_reset" ]; then
    mkdir -p "$work/rtl"
    cp "${design[@]}" "$work/rtl/"
    mutated=
    for file in "$work"/rtl/*.sv; do
      awk -v signal="$drop_reset" '
        /if \(!rst/ { in_reset = 1 }
        /end else/ { in_reset = 0 }
        in_reset && !done && $1 == signal && $2 == "<=" { done = 1; next }
        { print }
        END { exit done ? 0 : 3 }' "$file" > "$file.new"
      if [ $? -eq 0 ]; then
        mv "$file.new" "$file"
        mutated=$file
        break
      fi
      rm -f "$file.new"
    done
    [ -n "$mutated" ] || die "no reset assignment of $drop_reset found"
    echo "reset of $drop_reset removed in $mutated"
    design=("${design[@]/#*\//$work/rtl/}")
  fi
  sources=("$primitives" "$cells" "${srams[@]}" "${design[@]}")
  echo "RTL: ${#design[@]} files from $design_json"
else
  [ -f "$netlist" ] || die "netlist $netlist is missing"
  [ -z "$drop_reset" ] || die "--drop-reset works on the RTL only"

  # The netlist's top goes under another name, behind a wrapper with the RTL's vector ports
  python3 - "$netlist" "$work/netlist.v" "$work/wrapper.v" <<'EOF' || die "cannot read the ports of module bcfe in $netlist"
import re
import sys

source, renamed, wrapper = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module bcfe\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not header:
    sys.exit("no module bcfe")
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header[2], re.M):
    for name in names.split(","):
        name = name.strip()
        if bit := re.fullmatch(r"\\(\w+)\[(\d+)\]", name):
            entry = ports.setdefault(bit[1], [direction, 0, {}])
            entry[1] = max(entry[1], int(bit[2]) + 1)
            entry[2][int(bit[2])] = name
        else:
            high = int(re.match(r"\[(\d+)", width)[1]) + 1 if width else 1
            ports[name] = [direction, high, None]
if len(ports) < 10:
    sys.exit(f"only {len(ports)} ports")
with open(renamed, "w") as out:
    out.write(re.sub(r"^module bcfe\s*\(", "module bcfe_netlist (", text, count=1, flags=re.M))
lines = ["module bcfe ("]
lines.append(",\n".join(f"  {direction} wire [{width - 1}:0] {name}" for name, (direction, width, _) in ports.items()))
lines.append(");")
lines.append("  bcfe_netlist u_netlist (")
connections = []
for name, (direction, width, bits) in ports.items():
    if bits is None:
        connections.append(f"    .{name}({name})")
    else:
        for index in range(width):
            if index not in bits:
                sys.exit(f"{name}[{index}] missing")
            connections.append(f"    .{bits[index]} ({name}[{index}])")
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("endmodule")
open(wrapper, "w").write("\n".join(lines) + "\n")
cells = len(re.findall(r"^\s*sg13g2_\w+ ", text, re.M))
print(f"netlist: {len(ports)} ports, {cells} kit cells")
EOF

  # The kit's flops update Q in the same time step as their clock. A flop behind
  # a clock gate or a tree buffer then samples its neighbour's new value, so we
  # give every flop and latch output 0.1 ns unless asked for the bare models.
  if [ $zero_delay -eq 0 ]; then
    python3 - "$cells" "$work/cells.v" <<'EOF' || die "cannot derive delayed cell models"
import re
import sys

text = open(sys.argv[1]).read()
changed = 0


def delay(match):
    global changed
    body = match[0]
    if re.search(r"ihp_(dff|latch)", body):
        body, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N),", r"\1buf #(0.1) (\2,", body, flags=re.M)
        changed += count
    return body


text = re.sub(r"^module \w+.*?^endmodule", delay, text, flags=re.S | re.M)
if changed < 20:
    sys.exit(f"only {changed} outputs delayed")
open(sys.argv[2], "w").write(text)
print(f"cells: {changed} flop and latch outputs delayed by 0.1 ns")
EOF
    cells=$work/cells.v
  fi
  sources=("$primitives" "$cells" "${srams[@]}" "$work/netlist.v" "$work/wrapper.v")
fi

# Compile
start=$SECONDS
timeout 900 iverilog -g2012 -DFUNCTIONAL -s bcfe_reset_tb -o "$work/sim.vvp" "$bench" "${sources[@]}" \
  > "$work/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || die "compile timed out, see $work/compile.log"
if [ $status -ne 0 ]; then
  grep -v -E 'sorry: (ifnone with an edge|constant selects)' "$work/compile.log" | head -20 >&2
  die "compile failed ($status), see $work/compile.log"
fi
! grep -q 'will not be driven' "$work/compile.log" || die "cell models have undriven inputs, see $work/compile.log"
echo "compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -ne 124 ] || die "simulation timed out, see $work/sim.log"
[ $status -eq 0 ] || die "simulation crashed ($status), see $work/sim.log"
echo "simulated in $((SECONDS - start)) s"

# Verdict
grep -E '^(control outputs|all resets|UNKNOWN|[0-9]+ edges|final levels|FOUR-STATE)' "$work/sim.log"
grep -q '^all resets released' "$work/sim.log" || die "no reset release in $work/sim.log"
grep -q '^[0-9]* edges checked' "$work/sim.log" || die "no check summary in $work/sim.log"
if [ $errors_after_release -eq 1 ]; then
  early=$(awk '/^all resets released/ { exit } /^(ERROR|FATAL)/ { count++ } END { print count + 0 }' "$work/sim.log")
  [ "$early" -eq 0 ] || echo "note: $early assertion errors before the release of the last reset, not counted:"
  awk '/^all resets released/ { exit } /^(ERROR|FATAL)/ { print "note:   " $0 }' "$work/sim.log" | head -10
  errors=$(awk '/^all resets released/ { after = 1 } after && /^(ERROR|FATAL)/ { count++ } END { print count + 0 }' "$work/sim.log")
  [ "$errors" -eq 0 ] || awk '/^all resets released/ { after = 1 } after && /^(ERROR|FATAL)/' "$work/sim.log" | head -10
else
  errors=$(grep -c -E '^(ERROR|FATAL)' "$work/sim.log")
  [ "$errors" -eq 0 ] || grep -E '^(ERROR|FATAL)' "$work/sim.log" | head -10
fi
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$work/sim.log" | tail -n 1)
case "$verdict" in
  "FOUR-STATE PASS") [ "$errors" -eq 0 ] && exit 0 || exit 1 ;;
  "FOUR-STATE FAIL") exit 1 ;;
  *) die "no verdict in $work/sim.log" ;;
esac
