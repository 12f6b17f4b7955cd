#!/usr/bin/env bash
# Unit checks of the registers, crossings, dirty log and wrappers: run_regs.sh [lint|sim|synth|mutants|all]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/regs
rtl=$root/rtl
unit=$root/tests/unit
steps=${1:-default}
failures=()

for tool in verilator yosys python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "FAIL: FLOW_HOME does not point at the flow with the asap7 platform"
  exit 1
fi
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$build/logs"

wants() {
  case "$steps" in
    all) return 0 ;;
    default) [ "$1" = lint ] || [ "$1" = sim ] ;;
    *) [ "$steps" = "$1" ] ;;
  esac
}

regs_sources=("$rtl/odp_sync.sv" "$rtl/odp_reset_sync.sv" "$rtl/odp_icg.sv" "$rtl/odp_regs.sv" "$rtl/odp_cdc.sv")
dirty_sources=("$rtl/odp_pkg.sv" "$rtl/odp_reset_sync.sv" "$rtl/odp_slice.sv" "$rtl/odp_dirty_log.sv")

# lint
if wants lint; then
  # The package is linted with the top, where its constants and helpers are used.
  cat > "$build/package.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/odp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/odp_pkg.sv"
EOF
  # lint-only stand-in for the kit's clock gate, which the kit model cannot pass -Wall
  cat > "$build/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
EOF
  lint() {
    local name=$1
    shift
    if verilator --lint-only -Wall "$@" >"$build/logs/lint_$name.log" 2>&1; then
      echo "lint $name: clean"
    else
      echo "lint $name: FAIL (see build/regs/logs/lint_$name.log)"
      failures+=("lint $name")
    fi
  }
  lint odp_regs --top-module odp_regs "$rtl/odp_regs.sv"
  lint odp_regs_4 --top-module odp_regs -GNUM_BANKS=4 "$rtl/odp_regs.sv"
  lint odp_cdc --top-module odp_cdc "$rtl/odp_cdc.sv" "$rtl/odp_sync.sv"
  lint odp_dirty_log --top-module odp_dirty_log "$build/package.vlt" "$rtl/odp_pkg.sv" "$rtl/odp_slice.sv" "$rtl/odp_dirty_log.sv"
  lint odp_sync --top-module odp_sync "$rtl/odp_sync.sv"
  lint odp_reset_sync --top-module odp_reset_sync "$rtl/odp_reset_sync.sv"
  lint odp_icg --top-module odp_icg "$rtl/odp_icg.sv" "$build/ICGx1_ASAP7_75t_R.v"
fi

# benches
build_bench() {
  local dir=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 2 --Mdir "$dir" --top-module "$top" \
    --x-assign unique --x-initial unique --no-sched-zero-delay -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN "$@" >"$dir.build.log" 2>&1
}

run_bench() {
  local name=$1
  local binary=$2
  shift 2
  if timeout 600 "$binary" +verilator+rand+reset+2 "$@" >"$build/logs/$name.log" 2>&1 \
      && grep -q '^PASS' "$build/logs/$name.log"; then
    echo "$name: PASS ($(grep -m1 -E 'reads|records in' "$build/logs/$name.log" | sed 's/^[a-z_]*: //'))"
  else
    echo "$name: FAIL (see build/regs/logs/$name.log)"
    grep -m5 -E '^ERROR|^FAIL' "$build/logs/$name.log"
    failures+=("$name")
  fi
}

if wants sim; then
  mkdir -p "$build/sim"
  build_bench "$build/sim/regs8" odp_regs_cdc_tb "${regs_sources[@]}" "$unit/odp_regs_cdc_tb.sv" "$kit_model" \
    || failures+=("build odp_regs_cdc_tb")
  build_bench "$build/sim/regs4" odp_regs_cdc_tb -GNUM_BANKS=4 "${regs_sources[@]}" "$unit/odp_regs_cdc_tb.sv" "$kit_model" \
    || failures+=("build odp_regs_cdc_tb NUM_BANKS 4")
  build_bench "$build/sim/dirty" odp_dirty_log_tb "${dirty_sources[@]}" "$unit/odp_dirty_log_tb.sv" \
    || failures+=("build odp_dirty_log_tb")

  # ahb_clk 250 MHz and core_clk 1 GHz at random phases, then with slowly drifting phase
  for seed in 1 2 3 4 5 6; do
    run_bench "regs_cdc_seed$seed" "$build/sim/regs8/Vodp_regs_cdc_tb" +verilator+seed+$seed +hclk_ps=4000 +clk_ps=1000 +rounds=12
  done
  run_bench regs_cdc_drift_a "$build/sim/regs8/Vodp_regs_cdc_tb" +verilator+seed+7 +hclk_ps=4001 +clk_ps=999 +rounds=20
  run_bench regs_cdc_drift_b "$build/sim/regs8/Vodp_regs_cdc_tb" +verilator+seed+8 +hclk_ps=3999 +clk_ps=1001 +rounds=20
  run_bench regs_cdc_banks4 "$build/sim/regs4/Vodp_regs_cdc_tb" +verilator+seed+9 +hclk_ps=4000 +clk_ps=1000 +rounds=8
  for seed in 1 2 3; do
    run_bench "dirty_log_seed$seed" "$build/sim/dirty/Vodp_dirty_log_tb" +verilator+seed+$seed +clk_ps=1000
  done
fi

# synthesis: no latches, and cell counts mapped to the kit's RVT cells at the slow corner
if wants synth; then
  synth=$build/synth
  mkdir -p "$synth"
  for group in AO OA SIMPLE INVBUF; do
    [ -s "$synth/$group.lib" ] || zcat "$kit_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz >"$synth/$group.lib"
  done
  cp "$kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$synth/SEQ.lib"
  libs="-liberty $synth/SEQ.lib -liberty $synth/SIMPLE.lib -liberty $synth/AO.lib -liberty $synth/OA.lib -liberty $synth/INVBUF.lib"
  for top in odp_regs odp_cdc odp_dirty_log odp_sync odp_reset_sync odp_icg; do
    cat >"$synth/$top.ys" <<EOF
read_liberty -lib $synth/SEQ.lib
read_slang $rtl/odp_pkg.sv $rtl/odp_sync.sv $rtl/odp_reset_sync.sv $rtl/odp_icg.sv $rtl/odp_regs.sv $rtl/odp_cdc.sv $rtl/odp_slice.sv $rtl/odp_dirty_log.sv --top $top
hierarchy -check -top $top
synth -top $top -flatten
select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCHSR_*
tee -o $synth/$top.generic.txt stat
dfflibmap -liberty $synth/SEQ.lib
abc -D 1000 $libs
opt_clean
select -assert-none t:DLL* t:DHL*
tee -o $synth/$top.mapped.txt stat $libs
EOF
    if yosys -q -l "$synth/$top.log" "$synth/$top.ys" >/dev/null 2>&1; then
      cells=$(awk '/ cells$/ {print $1; exit}' "$synth/$top.mapped.txt")
      flops=$(awk '/DFF/ {sum += $1} END {print sum + 0}' "$synth/$top.mapped.txt")
      area=$(awk '/Chip area/ {print $NF}' "$synth/$top.mapped.txt")
      echo "synth $top: no latch, $cells cells, $flops flip-flops, $area um2"
      [ -n "$cells" ] || failures+=("synth $top report")
    else
      echo "synth $top: FAIL (see build/regs/synth/$top.log)"
      failures+=("synth $top")
    fi
  done
fi

# mutants: each must make a bench fail
if wants mutants; then
  mutants=$build/mutants
  rm -rf "$mutants"
  mkdir -p "$mutants"
  python3 - "$rtl" "$mutants" <<'EOF'
import pathlib, sys
rtl, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
mutants = [
    ("prio_reset", "odp_regs.sv", "PRIO_RESET = 10'h255", "PRIO_RESET = 10'h256"),
    ("capture_reset", "odp_regs.sv", "    if (hready) begin\n      phase_valid", "    if (hrst) begin\n      phase_valid <= 1'b0;\n    end else if (hready) begin\n      phase_valid"),
    ("no_reset_wait", "odp_regs.sv", "assign hreadyout = ~(phase_valid & hrst);", "assign hreadyout = 1'b1;"),
    ("perform_in_reset", "odp_regs.sv", "assign perform = phase_valid & ~hrst;", "assign perform = phase_valid;"),
    ("clear_any_write", "odp_regs.sv", "end else if (status_write & hwdata[0]) begin", "end else if (status_write) begin"),
    ("irq_ignores_enable", "odp_regs.sv", "      irq <= irq_status & irq_enable;", "      irq <= irq_status;"),
    ("nak_differs", "odp_regs.sv", "(nak_growth != '0) & ~nak_growth[31]", "(nak_growth != '0)"),
    ("no_reference_flag", "odp_regs.sv", "counters_valid & nak_reference_valid &", "counters_valid &"),
    ("unmapped_reads_id", "odp_regs.sv", "      default: read_value = '0;", "      default: read_value = BLOCK_ID;"),
    ("read_data_ungated", "odp_regs.sv", "assign hrdata = read_enable ? read_value : '0;", "assign hrdata = read_value;"),
    ("absent_bank_stored", "odp_regs.sv", "    if (bank < NUM_BANKS) begin : g_present", "    if (bank < 8) begin : g_present"),
    ("take_without_ack", "odp_cdc.sv", "assign config_take = config_request_core & ~config_ack;", "assign config_take = config_request_core;"),
    ("word_cleared_at_once", "odp_cdc.sv", "      if (!config_request) begin\n        config_word_index <= '1;", "      if (1'b1) begin\n        config_word_index <= '0;"),
    ("loaded_on_ctrl", "odp_cdc.sv", "      cfg_loaded <= &config_seen;", "      cfg_loaded <= config_seen[8];"),
    ("level_reset", "odp_cdc.sv", "        levels[bank] <= PRIO_RESET;", "        levels[bank] <= '0;"),
    ("sweep_skips_ctrl", "odp_cdc.sv", "config_index <= (config_index == CTRL_INDEX) ? '0 : config_index + 4'd1;", "config_index <= (config_index == 4'd7) ? '0 : config_index + 4'd1;"),
    ("placement_bit0", "odp_cdc.sv", "assign placement_count = 3'(placement_q[0]) + 3'(placement_q[1])", "assign placement_count = 3'(placement_q[0]) + 3'(placement_q[0])"),
    ("snapshot_not_held", "odp_cdc.sv", "    end else if (status_request && status_ack_core) begin\n      status_request <= 1'b0;\n    end", "    end else if (status_request && status_ack_core) begin\n      status_request <= 1'b0;\n    end else begin\n      status_snapshot <= counter;\n    end"),
    ("counters_kept_in_reset", "odp_cdc.sv", "      for (int index = 0; index < 5; index++) begin\n        counter[index] <= '0;\n      end\n    end else begin", "    end else begin"),
    ("dl_open_in_reset", "odp_dirty_log.sv", "    .rst_next  (rst_next),", "    .rst_next  (1'b0),"),
    ("dl_without_run", "odp_dirty_log.sv", "    .enable    (enable),", "    .enable    (1'b1),"),
    ("full_at_seven", "odp_dirty_log.sv", "assign dirty_ready = ~full;", "assign dirty_ready = ~full & (write_pointer[2:0] + 3'd1 != read_pointer[2:0]);"),
    ("dl_kind", "odp_dirty_log.sv", "{DL_DIRTY, 4'd0, head.key, head.mask}", "{4'd2, 4'd0, head.key, head.mask}"),
    ("reset_one_flop", "odp_reset_sync.sv", "    sync_q <= meta_q;", "    sync_q <= rst_n;"),
    ("scan_mux_swapped", "odp_reset_sync.sv", "assign rst = scan_mode ? ~rst_n : rst_q;", "assign rst = rst_q;"),
    ("sync_one_flop", "odp_sync.sv", "    sync_q <= meta_q;", "    sync_q <= d;"),
]
# A mutant whose text is gone fails the set-up, and the others are still built and run.
missing = 0
for name, file, old, new in mutants:
    if (rtl / file).read_text().count(old) != 1:
        print(f"mutant {name}: the text to replace is not found exactly once in {file}")
        missing += 1
        continue
    folder = out / name
    folder.mkdir()
    for source in rtl.glob("*.sv"):
        text = source.read_text()
        if source.name == file:
            text = text.replace(old, new)
        (folder / source.name).write_text(text)
    (folder / "bench").write_text("dirty" if file == "odp_dirty_log.sv" else "regs")
sys.exit(1 if missing else 0)
EOF
  if [ $? -ne 0 ]; then
    failures+=("mutant set-up")
  fi
  for folder in "$mutants"/*/; do
    name=$(basename "$folder")
    bench=$(cat "$folder/bench")
    if [ "$bench" = dirty ]; then
      binary=$folder/obj/Vodp_dirty_log_tb
      build_bench "$folder/obj" odp_dirty_log_tb "$folder/odp_pkg.sv" "$folder/odp_reset_sync.sv" "$folder/odp_slice.sv" \
        "$folder/odp_dirty_log.sv" "$unit/odp_dirty_log_tb.sv"
      runs=("$binary +verilator+seed+1" "$binary +verilator+seed+2")
    else
      binary=$folder/obj/Vodp_regs_cdc_tb
      parameters=()
      [ "$name" = absent_bank_stored ] && parameters=(-GNUM_BANKS=4)
      build_bench "$folder/obj" odp_regs_cdc_tb "${parameters[@]}" "$folder/odp_sync.sv" "$folder/odp_reset_sync.sv" "$rtl/odp_icg.sv" \
        "$folder/odp_regs.sv" "$folder/odp_cdc.sv" "$unit/odp_regs_cdc_tb.sv" "$kit_model"
      runs=("$binary +verilator+seed+1 +rounds=12" "$binary +verilator+seed+2 +rounds=12"
            "$binary +verilator+seed+3 +hclk_ps=4001 +clk_ps=999 +rounds=20")
    fi
    if [ ! -x "$binary" ]; then
      echo "mutant $name: FAIL (does not build, see ${folder}obj.build.log)"
      failures+=("mutant $name build")
      continue
    fi
    killed=""
    for command in "${runs[@]}"; do
      if ! (timeout 600 $command +verilator+rand+reset+2 >"$folder/run.log" 2>&1 && grep -q '^PASS' "$folder/run.log"); then
        killed=$(grep -m1 -E '^ERROR|^FAIL' "$folder/run.log" | sed 's/^ERROR [0-9]* ps: //')
        break
      fi
    done
    if [ -n "$killed" ]; then
      echo "mutant $name: killed ($killed)"
    else
      echo "mutant $name: SURVIVED"
      failures+=("mutant $name survived")
    fi
  done
fi

if [ ${#failures[@]} -eq 0 ]; then
  echo "PASS run_regs.sh $steps"
  exit 0
fi
echo "FAIL run_regs.sh $steps: ${failures[*]}"
exit 1
