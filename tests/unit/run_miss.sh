#!/usr/bin/env bash
# Unit checks of odp_miss: run_miss.sh [lint|sim|mutants|synth|sta|all], default lint and sim
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/miss
rtl=$root/rtl
steps=${1:-default}
failures=()
export TMPDIR=/tmp

for tool in verilator yosys sta; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$build/logs"

wants() {
  case "$steps" in
    all) return 0 ;;
    default) [ "$1" = lint ] || [ "$1" = sim ] ;;
    *) [ "$steps" = "$1" ] ;;
  esac
}

sources=("$rtl/odp_pkg.sv" "$rtl/odp_icg.sv" "$rtl/odp_miss_intake.sv" "$rtl/odp_miss_table.sv" "$rtl/odp_miss_decide.sv"
         "$rtl/odp_miss_pages.sv" "$rtl/odp_miss_inval.sv" "$rtl/odp_miss.sv")

# The kit's clock gate model is a UDP that Verilator cannot read, so a behavioural one is written here.
cat > "$build/icg_cell_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
MODEL
cat > "$build/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL

# lint at both bank counts
if wants lint; then
  for banks in 8 4; do
    bits=$([ "$banks" = 8 ] && echo 3 || echo 2)
    if verilator --lint-only -Wall --top-module odp_miss -GNUM_BANKS=$banks -GBANK_BITS=$bits \
        "$build/ICGx1_ASAP7_75t_R.v" "${sources[@]}" > "$build/logs/lint$banks.log" 2>&1; then
      echo "lint odp_miss ($banks banks): clean"
    else
      echo "lint odp_miss ($banks banks): FAIL (see build/miss/logs/lint$banks.log)"
      failures+=("lint $banks")
    fi
  done
fi

# testbench at both bank counts
if wants sim; then
  for banks in 8 4; do
    bits=$([ "$banks" = 8 ] && echo 3 || echo 2)
    obj=$build/obj$banks
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --top-module odp_miss_tb -GNUM_BANKS=$banks -GBANK_BITS=$bits -Mdir "$obj" -o odp_miss_tb \
        "$build/icg_cell_model.sv" "${sources[@]}" "$root/tests/unit/odp_miss_tb.sv" > "$build/logs/verilate$banks.log" 2>&1; then
      tail -20 "$build/logs/verilate$banks.log"
      echo "FAIL odp_miss_tb ($banks banks): build"
      failures+=("build $banks")
      continue
    fi
    timeout 600 "$obj/odp_miss_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/logs/sim$banks.log" 2>&1
    grep -E "^(ERROR|PASS|FAIL|- )" "$build/logs/sim$banks.log" | head -30
    grep -q "^PASS odp_miss_tb" "$build/logs/sim$banks.log" || failures+=("sim $banks")
  done
fi

# mutants: each must make the bench fail
if wants mutants; then
  mutants=$build/mutants
  rm -rf "$mutants"
  mkdir -p "$mutants"
  if ! python3 - "$rtl" "$mutants" <<'PY'
import pathlib, sys
rtl, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
mutants = [
    ("merge_into_marking", "odp_miss_table.sv",
     "note_match[entry] = is_open[entry] & note_same[entry];",
     "note_match[entry] = (is_open[entry] | is_marking[entry]) & note_same[entry];"),
    ("notice_compare_ignores_load", "odp_miss_table.sv",
     "note_same[entry] <= ~note_load | note_next_equal_new;",
     "note_same[entry] <= 1'b1;"),
    ("host_compare_ignores_new_line", "odp_miss_table.sv",
     "host_same[entry] <= host_same_new;",
     "host_same[entry] <= host_load ? host_next_key == line[entry].key : host_same[entry];"),
    ("fill_ignores_invmark", "odp_miss.sv",
     ": fill_sent ? (hostop_q.mask & ~picked_fill_inval) | picked_fill_ready : hostop_q.mask;",
     ": fill_sent ? hostop_q.mask | picked_fill_ready : hostop_q.mask;"),
    ("fill_ignores_readymark", "odp_miss.sv",
     ": fill_sent ? (hostop_q.mask & ~picked_fill_inval) | picked_fill_ready : hostop_q.mask;",
     ": fill_sent ? hostop_q.mask & ~picked_fill_inval : hostop_q.mask;"),
    ("fill_any_entry", "odp_miss_table.sv",
     "assign fill_vector = host_match & is_requested;",
     "assign fill_vector = host_match;"),
    ("second_absent_ignores_two", "odp_miss_table.sv",
     "assign picked_second = (picked_first << 1) & {16{picked.two}};",
     "assign picked_second = picked_first << 1;"),
    ("waiter_not_cleared", "odp_miss_table.sv",
     "          waiter[slot].valid <= 1'b0;",
     "          waiter[slot].valid <= 1'b1;"),
    ("mark_of_all_pages", "odp_miss_table.sv",
     "walk_mark <= walk_mark | ((picked_first | picked_second) & walk_present);",
     "walk_mark <= walk_mark | (picked_first | picked_second);"),
    ("mark_ignores_credit", "odp_miss_table.sv",
     "mark_ready[entry] = is_marking[entry] & bank_open[line[entry].bank];",
     "mark_ready[entry] = is_marking[entry];"),
    ("inval_keeps_readymark", "odp_miss_table.sv",
     "readymark_q <= readymark_q & ~host_mask;",
     "readymark_q <= readymark_q;"),
    ("host_credit_five", "odp_miss.sv",
     "host_credit[bank] <= 3'(HOST_SLOT_DEPTH);",
     "host_credit[bank] <= 3'(HOST_SLOT_DEPTH + 1);"),
    ("three_miss_credits", "odp_miss.sv",
     "eligible[bank] = credits_out[bank] != 2'(MISS_CREDITS_PER_BANK);",
     "eligible[bank] = credits_out[bank] != 2'(MISS_CREDITS_PER_BANK + 1);"),
    ("one_credit_too_many", "odp_miss.sv",
     "pool <= 5'(MISS_ENTRIES);",
     "pool <= 5'(MISS_ENTRIES + 1);"),
    ("merge_keeps_credit", "odp_miss.sv",
     "pool <= pool + 5'(table_merged) + 5'(entries_freed) - 5'(give_any);",
     "pool <= pool + 5'(entries_freed) - 5'(give_any);"),
    ("hp_ready_without_run", "odp_miss.sv",
     "assign hp_ready = run & host_room;",
     "assign hp_ready = host_room;"),
    ("pr_valid_without_run", "odp_miss.sv",
     "assign pr_valid = run & (request_count != '0);",
     "assign pr_valid = request_count != '0;"),
    ("covered_unmasked", "odp_miss.sv",
     "assign covered_pages = event_covered & event_mask_q;",
     "assign covered_pages = event_covered;"),
    ("inval_without_slot", "odp_miss.sv",
     "assign inval_ok = slot_free & ~deciding & ~covered_expected & ~covered_valid;",
     "assign inval_ok = ~deciding & ~covered_expected & ~covered_valid;"),
    ("no_inval_event", "odp_miss.sv",
     "event_valid_q <= host_go & (is_ready | is_inval);",
     "event_valid_q <= host_go & is_ready;"),
    ("piece_before_decision", "odp_miss.sv",
     "answer_q <= decision_valid ? decision : piece;",
     "answer_q <= piece_valid ? piece : decision;"),
    ("park_ignores_segments", "odp_miss_decide.sv",
     "assign park_allowed = tk_free & (seg_free >= {2'b00, segments});",
     "assign park_allowed = tk_free;"),
    ("park_ignores_ticket", "odp_miss_decide.sv",
     "assign park_allowed = tk_free & (seg_free >= {2'b00, segments});",
     "assign park_allowed = seg_free >= {2'b00, segments};"),
    ("segments_floor", "odp_miss_decide.sv",
     "current.desc.length[12:8] + 5'(current.desc.length[7:0] != '0);",
     "current.desc.length[12:8];"),
    ("overlap_ignored", "odp_miss_decide.sv",
     "assign held_back = (absent != '0) | query_overlap;",
     "assign held_back = absent != '0;"),
    ("slot_match_ignored", "odp_miss_decide.sv",
     "assign absent[0] = current.absent[0] | (inval_first != '0);",
     "assign absent[0] = current.absent[0];"),
    ("second_slot_without_two", "odp_miss_decide.sv",
     "assign absent[1] = current.absent[1] | (two & (inval_second != '0));",
     "assign absent[1] = current.absent[1] | (inval_second != '0);"),
    ("answer_with_open", "odp_miss_decide.sv",
     "assign decision_valid = state == DECIDE_ANSWER;",
     "assign decision_valid = state == DECIDE_OPEN;"),
    ("split_in_one_line", "odp_miss_decide.sv",
     "assign request_mask[0] = bit_first | (bit_second & {16{~split}});",
     "assign request_mask[0] = bit_first | bit_second;"),
    ("second_line_not_incremented", "odp_miss_decide.sv",
     "assign second_in[15:0] = pages.split ? pages.low_next : pages.line_first[15:0];",
     "assign second_in[15:0] = pages.line_first[15:0];"),
    ("no_merge", "odp_miss_pages.sv",
     "assign fresh = candidate.mask & ~outstanding;",
     "assign fresh = candidate.mask;"),
    ("ready_not_cleared", "odp_miss_pages.sv",
     "          mask[entry] <= mask[entry] & ~clear_mask;",
     "          mask[entry] <= mask[entry];"),
    ("full_table_not_sent", "odp_miss_pages.sv",
     "assign send = advance & (fresh != '0);",
     "assign send = advance & (fresh != '0) & (hit_any | (free_pick != '0));"),
    ("marks_ignored", "odp_miss_inval.sv",
     "(busy_snapshot[slot] == '0) & (marks_snapshot[slot] == '0)",
     "(busy_snapshot[slot] == '0)"),
    ("park_mark_ignored", "odp_miss_inval.sv",
     "              park_snapshot[slot] <= park_waiting & ~park_issued;",
     "              park_snapshot[slot] <= 1'b0;"),
    ("fence_not_awaited", "odp_miss_inval.sv",
     "            if (fence_done[slot]) begin",
     "            if (1'b1) begin"),
    ("fence_to_bank_zero", "odp_miss_inval.sv",
     "  assign request_in.bank = take_bank;",
     "  assign request_in.bank = '0;"),
    ("empty_park_mark_sent", "odp_miss.sv",
     "      park_valid <= mark_mask != '0;",
     "      park_valid <= 1'b1;"),
    ("passed_not_latched", "odp_miss_inval.sv",
     "            if (caught_up(head[pipe], tail_snapshot[slot][pipe])) begin\n              passed[slot][pipe] <= 1'b1;\n            end",
     "            passed[slot][pipe] <= caught_up(head[pipe], tail_snapshot[slot][pipe]);"),
    ("tails_ignored", "odp_miss_inval.sv",
     "      drained[slot] = (&passed[slot]) & ",
     "      drained[slot] = "),
    ("busy_ignored", "odp_miss_inval.sv",
     "(busy_snapshot[slot] == '0) & (marks_snapshot[slot] == '0)",
     "(marks_snapshot[slot] == '0)"),
    ("intake_always_ready", "odp_miss_intake.sv",
     "assign ready = ~skid_valid;",
     "assign ready = 1'b1;"),
]
for name, file, old, new in mutants:
    folder = out / name
    folder.mkdir()
    for source in rtl.glob("odp_*.sv"):
        text = source.read_text()
        if source.name == file:
            if text.count(old) != 1:
                sys.exit(f"mutant {name}: the text to replace is not found exactly once in {file}")
            text = text.replace(old, new)
        (folder / source.name).write_text(text)
PY
  then
    failures+=("mutant set-up")
  fi
  for folder in "$mutants"/*/; do
    name=$(basename "$folder")
    mutant_sources=()
    for source in "${sources[@]}"; do
      mutant_sources+=("$folder$(basename "$source")")
    done
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module odp_miss_tb -Mdir "$folder/obj" -o odp_miss_tb \
        "$build/icg_cell_model.sv" "${mutant_sources[@]}" "$root/tests/unit/odp_miss_tb.sv" > "$folder/build.log" 2>&1; then
      echo "mutant $name: FAIL (does not build, see $folder/build.log)"
      failures+=("mutant $name build")
      continue
    fi
    if timeout 600 "$folder/obj/odp_miss_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$folder/run.log" 2>&1 \
        && grep -q "^PASS odp_miss_tb" "$folder/run.log"; then
      echo "mutant $name: SURVIVED"
      failures+=("mutant $name survived")
    else
      echo "mutant $name: killed ($(grep -m1 -E '^ERROR|^FAIL' "$folder/run.log" | cut -c1-110))"
    fi
  done
fi

# synthesis to the kit's RVT cells at the slow corner: no latch, cell count
lib=$build/lib
if wants synth || wants sta; then
  kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  mkdir -p "$lib"
  for group in AO OA SIMPLE INVBUF; do
    [ -s "$lib/$group.lib" ] || zcat "$kit_lib"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$lib/$group.lib"
  done
  [ -s "$lib/SEQ.lib" ] || cp "$kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/SEQ.lib"
fi

if wants synth; then
  dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"
  libs="-liberty $lib/SEQ.lib -liberty $lib/SIMPLE.lib -liberty $lib/AO.lib -liberty $lib/OA.lib -liberty $lib/INVBUF.lib"
  # abc buffers and sizes against this drive and load, and aims at the period less the clock
  # uncertainty, flop setup and late derate that the timing step applies
  printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$build/abc.constr"
  cat > "$build/synth.ys" <<YS
read_liberty -lib $lib/SEQ.lib
read_liberty -lib $lib/INVBUF.lib
read_slang ${sources[*]} --top odp_miss
hierarchy -check -top odp_miss
synth -top odp_miss -flatten -noabc
rename -wire -suffix _reg t:\$_*DFF*
select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCHSR_*
tee -o $build/generic_stat.txt stat
dfflibmap -liberty $lib/SEQ.lib $dont_use
abc -D 880 -constr $build/abc.constr -script $FLOW_HOME/scripts/abc_speed.script $libs $dont_use
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
select -assert-none t:DLL* t:DHL*
tee -o $build/mapped_stat.txt stat $libs
write_verilog -noattr $build/odp_miss_mapped.v
YS
  rm -f "$build/odp_miss_mapped.v" "$build/mapped_stat.txt"
  if yosys -q -l "$build/logs/synth.log" "$build/synth.ys" > /dev/null 2>&1; then
    cells=$(awk '/ cells$/ {print $1; exit}' "$build/mapped_stat.txt")
    flops=$(awk '/DFF/ {sum += $1} END {print sum + 0}' "$build/mapped_stat.txt")
    gates=$(awk '/ICG/ {sum += $1} END {print sum + 0}' "$build/mapped_stat.txt")
    area=$(awk '/Chip area/ {print $NF}' "$build/mapped_stat.txt")
    echo "synth odp_miss: no latch, $cells cells, $flops flip-flops, $gates clock gates, $area um2"
    [ -n "$cells" ] || failures+=("synth report")
  else
    echo "synth odp_miss: FAIL (see build/miss/logs/synth.log)"
    failures+=("synth")
  fi
fi

# static timing of the mapped netlist, 1000 ps clock
if wants sta; then
  if [ ! -s "$build/odp_miss_mapped.v" ]; then
    echo "sta odp_miss: FAIL (no mapped netlist, run the synth step first)"
    failures+=("sta input")
  else
    cat > "$build/sta.tcl" <<TCL
foreach name {SEQ SIMPLE AO OA INVBUF} {
  read_liberty $lib/\$name.lib
}
read_verilog $build/odp_miss_mapped.v
link_design odp_miss

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \$inputs
set_load 2.0 [all_outputs]

# local flops of the top level
set_input_delay 100 -clock core_clk [get_ports {rst run test_en}]
# east pins
set_input_delay 550 -clock core_clk [get_ports {hp_valid hp_data* pr_ready}]
set_output_delay 500 -clock core_clk [get_ports {hp_ready pr_valid pr_data*}]
# crossbar registers and the last notice hop, one crossing away
set_input_delay 350 -clock core_clk [get_ports {host_free* fault* tail* head* note* dirty_made* dirty_sent}]
set_output_delay 350 -clock core_clk [get_ports {hostop* miss_credit* answer* held* note_ready}]
# park, adjacent
set_input_delay 250 -clock core_clk [get_ports {tk_* seg_free* busy* park_held* query_overlap event_covered* mark_*}]
set_output_delay 250 -clock core_clk [get_ports {open_* query_* event_* mark_ready miss_allocated fault_decided nak_sent}]

report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout}
puts "=== worst endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
puts "=== register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
TCL
    if sta -no_init -exit "$build/sta.tcl" > "$build/logs/sta.log" 2>&1 && grep -q "^worst slack" "$build/logs/sta.log"; then
      slack=$(awk '/^worst slack/ {print $NF}' "$build/logs/sta.log")
      echo "sta odp_miss: worst setup slack $slack ps (report in build/miss/logs/sta.log)"
      awk -v w="$slack" 'BEGIN {exit !(w < 0)}' && failures+=("sta slack $slack")
    else
      echo "sta odp_miss: FAIL (see build/miss/logs/sta.log)"
      failures+=("sta")
    fi
  fi
fi

if [ ${#failures[@]} -ne 0 ]; then
  echo "FAIL odp_miss unit checks: ${failures[*]}"
  exit 1
fi
echo "PASS odp_miss unit checks ($steps)"
