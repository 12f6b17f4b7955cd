#!/usr/bin/env bash
# Four-state reset check of odp_tracker: usage fourstate.sh [SOURCE_ROOT] [OUT_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/fourstate}
mkdir -p "$out"
out=$(cd "$out" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
for tool in yosys "$iverilog" "$vvp" python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

cell_liberty=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_liberty" ] || fail "missing $cell_liberty"
[ -f "$cell_model" ] || fail "missing $cell_model"

# sources named by the design.json of the source root
files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
print(" ".join(sys.argv[1] + "/" + name for name in design["files"]))
' "$source_root") || fail "cannot read $source_root/design.json"
for file in $files "$source_root/rtl/models/fakeram_256x128.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Icarus 13 aborts on a member select of an element of an unpacked array of
# packed structs (rsp[bank].valid in odp_pipe, an assertion in elab_expr.cc), so
# the RTL goes through read_slang and comes out as flat Verilog for Icarus. An X
# on a mux select then spreads to the mux output where the RTL would take one
# branch, so this errs on the strict side. A write to a variable bit of a vector
# comes out as a bit-wise mux cell that Icarus does not know, so bwmuxmap turns
# it into gates first. The SRAM model and the clock-gate cell stay instances and
# Icarus reads their own models.
export TMPDIR=/tmp
ram_model=$source_root/rtl/models/fakeram_256x128.sv
if ! yosys -q -l "$out/lower.log" -p "read_liberty -lib $cell_liberty; \
    read_verilog -sv -lib $ram_model; \
    read_slang $files --top odp_tracker; \
    hierarchy -check -top odp_tracker; bwmuxmap; \
    write_verilog -noattr $out/odp_tracker_lowered.v" > /dev/null 2>&1; then
  tail -20 "$out/lower.log"
  fail "yosys could not read the RTL"
fi

# every control output of the top is watched by the testbench
python3 - "$out/odp_tracker_lowered.v" "$root/tests/fourstate/odp_tracker_fourstate_tb.sv" <<'PYTHON' || fail "watch list differs from the control outputs"
import fnmatch, re, sys
netlist = open(sys.argv[1]).read()
top = netlist[netlist.index("module odp_tracker("):]
top = top[:top.index("endmodule")]
outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", top, re.M))
patterns = ["*_valid", "*_ready", "*_tvalid", "*_tready", "*_tlast", "hreadyout", "hresp", "irq", "scan_out*"]
control = {name for name in outputs if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)}
bench = open(sys.argv[2]).read()
watched = set(re.findall(r'"(\w+)"', bench[bench.index("watched_name"):bench.index("watched_unknown")]))
if not outputs:
    print("no outputs found in the lowered top")
    sys.exit(1)
for name in sorted(control - watched):
    print(f"control output {name} is not watched")
for name in sorted(watched - control):
    print(f"watched {name} is not a control output of the top")
sys.exit(1 if control != watched else 0)
PYTHON

# build and run
if ! "$iverilog" -g2012 -o "$out/fourstate.vvp" -s odp_tracker_fourstate_tb \
    "$root/tests/fourstate/odp_tracker_fourstate_tb.sv" "$out/odp_tracker_lowered.v" "$ram_model" "$cell_model" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  fail "iverilog could not build the testbench"
fi

timeout 300 "$vvp" -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "^FOURSTATE watch " "$out/sim.log"
if [ "$status" -ne 0 ]; then
  grep -q "^FOURSTATE FAIL" "$out/sim.log" || echo "FOURSTATE FAIL: simulation exit status $status"
  exit 1
fi
grep -q "^FOURSTATE PASS" "$out/sim.log" || fail "no PASS line in $out/sim.log"
