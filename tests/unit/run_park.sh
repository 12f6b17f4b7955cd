#!/usr/bin/env bash
# Checks of odp_park: run_park.sh [lint|sim|synth|mutants|all], lint and sim by default
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/park
rtl=$root/rtl
steps=${1:-default}
failures=()
export TMPDIR=/tmp
mkdir -p "$build/logs"

wants() {
  case "$steps" in
    all) return 0 ;;
    default) [ "$1" = lint ] || [ "$1" = sim ] ;;
    *) [ "$steps" = "$1" ] ;;
  esac
}

need() {
  if ! command -v "$1" >/dev/null; then
    echo "FAIL: $1 not found"
    exit 1
  fi
}

park_sources=("$rtl/odp_pkg.sv" "$rtl/odp_icg.sv" "$rtl/odp_sram_256x128.sv" "$rtl/odp_park_store.sv"
  "$rtl/odp_park.sv")
bench_sources=("${park_sources[@]}" "$rtl/odp_park_intake.sv")

# lint, with a stand-in for the kit's clock gate, whose cell model Verilator cannot read
if wants lint; then
  need verilator
  cat > "$build/package.vlt" <<'CONFIG'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/odp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/odp_pkg.sv"
CONFIG
  cat > "$build/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL
  if verilator --lint-only -Wall --top-module odp_park "$build/package.vlt" "${park_sources[@]}" \
      "$rtl/models/fakeram_256x128.sv" "$build/ICGx1_ASAP7_75t_R.v" > "$build/logs/lint.log" 2>&1; then
    echo "lint odp_park: clean"
  else
    cat "$build/logs/lint.log"
    echo "lint odp_park: FAIL"
    failures+=(lint)
  fi
  if verilator --lint-only -Wall --top-module odp_park_intake "$rtl/odp_park_intake.sv" \
      > "$build/logs/lint_intake.log" 2>&1; then
    echo "lint odp_park_intake: clean"
  else
    cat "$build/logs/lint_intake.log"
    echo "lint odp_park_intake: FAIL"
    failures+=(lint)
  fi
fi

# testbench
if wants sim; then
  need verilator
  # The kit's ICG model is a UDP that Verilator cannot read, so a behavioural cell model is written.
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
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --top-module odp_park_tb -Mdir "$build/obj" -o odp_park_tb "${bench_sources[@]}" \
      "$rtl/models/fakeram_256x128.sv" "$build/icg_cell_model.sv" "$root/tests/unit/odp_park_tb.sv" \
      > "$build/logs/verilate.log" 2>&1; then
    tail -40 "$build/logs/verilate.log"
    echo "FAIL odp_park_tb: build"
    failures+=(build)
  else
    "$build/obj/odp_park_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/logs/sim.log" 2>&1
    grep -v "^- V\|^- Verilator\|^- S i m" "$build/logs/sim.log" | tail -60
    if ! grep -q "^PASS odp_park_tb" "$build/logs/sim.log"; then
      failures+=(sim)
    fi
  fi
fi

# Synthesis to ASAP7 RVT at the slow corner, with the SRAM macro as a black box from its Liberty
# view, and a timing estimate. The step fails on a tool error or a latch; it reports the slack.
if wants synth; then
  need yosys
  need openroad
  if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
    echo "FAIL: FLOW_HOME does not point at the flow with the asap7 platform"
    exit 1
  fi
  kit=$FLOW_HOME/platforms/asap7/lib/NLDM
  lib=$build/lib
  mkdir -p "$lib"
  for name in asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 \
      asap7sc7p5t_OA_RVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120; do
    gunzip -c "$kit/$name.lib.gz" > "$lib/$name.lib"
  done
  cp "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$kit/fakeram_256x128.lib" "$lib/"
  libs=("$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib" "$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib"
    "$lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib" "$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib"
    "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/fakeram_256x128.lib")
  cd "$build"

  cat > synth_generic.tcl <<SCRIPT
yosys -import
foreach l {${libs[*]}} { read_liberty -overwrite -setattr liberty_cell -lib \$l }
read_slang ${park_sources[*]} --top odp_park --keep-hierarchy
hierarchy -check -top odp_park
synth -top odp_park
tee -o generic_hier_stat.txt stat
select -assert-none {t:\$dlatch} {t:\$adlatch} {t:\$dlatchsr} {t:\$_DLATCH_*} {t:\$_DLATCHSR_*}
puts "latch check: none"
SCRIPT
  if yosys -q -c synth_generic.tcl > logs/synth_generic.log 2>&1; then
    grep "latch check" logs/synth_generic.log
  else
    tail -20 logs/synth_generic.log
    failures+=(generic)
  fi

  cat > synth_map.tcl <<SCRIPT
yosys -import
set libs {${libs[*]}}
set lib_args {}
foreach l \$libs { lappend lib_args -liberty \$l }
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
foreach l \$libs { read_liberty -overwrite -setattr liberty_cell -lib \$l }
read_slang ${park_sources[*]} --top odp_park
hierarchy -check -top odp_park
synth -top odp_park -flatten
opt -purge
yosys rename -wire -suffix _reg {t:\$_*DFF*}
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}\$dont_use
opt
abc -script \$::env(FLOW_HOME)/scripts/abc_speed.script {*}\$lib_args {*}\$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o mapped_stat.txt stat {*}\$lib_args
select -assert-none {t:\$dlatch} {t:\$adlatch} {t:\$dlatchsr} {t:\$_DLATCH_*} {t:\$_DLATCHSR_*}
write_verilog -noattr -noexpr -nohex -nodec odp_park_mapped.v
SCRIPT
  if yosys -q -c synth_map.tcl > logs/synth_map.log 2>&1; then
    echo "mapped: $(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' mapped_stat.txt | tail -1 | awk '{print $1}') cells," \
      "$(grep -E 'DFF' mapped_stat.txt | awk '{s += $1} END {print s}') flops," \
      "$(grep -E 'fakeram' mapped_stat.txt | awk '{s += $1} END {print s}') SRAMs"
  else
    tail -20 logs/synth_map.log
    failures+=(map)
  fi

  # Ports of odp_park: the west and east budgets of the specification, and odp_miss next door. Its
  # flops drive open, query and event, and it takes the answers and status through a few gates
  # into its own flops. mark_ready comes through its host-op choice.
  cat > park.sdc <<SCRIPT
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]
# rst and run are flops at the top; their trees inside the unit are part of this netlist
set_input_delay 50 -clock core_clk [get_ports {rst run}]
set_input_delay 200 -clock core_clk [get_ports test_en]
set_input_delay 450 -clock core_clk [get_ports {pk_*}]
set_input_delay 550 -clock core_clk [get_ports rp_tready]
set_output_delay 500 -clock core_clk [get_ports {rp_tvalid rp_tdata* rp_tkeep* rp_tlast rp_tid* rp_tuser*}]
set_input_delay 150 -clock core_clk [get_ports {open_* query_valid query_desc* event_valid event_inval event_key* event_mask*}]
set_input_delay 400 -clock core_clk [get_ports mark_ready]
set_output_delay 300 -clock core_clk [get_ports {tk_free tk_next* seg_free* busy* held* query_overlap event_covered* mark_* replayed}]
SCRIPT

  # A small floorplan of its own: the four SRAMs side by side and the cells placed beside them,
  # so that buffering and wire estimates come from a placement. The integration floorplan differs.
  cat > sta.tcl <<SCRIPT
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef
foreach l {${libs[*]}} { read_liberty \$l }
read_verilog odp_park_mapped.v
link_design odp_park
read_sdc park.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# typical-only SRAM view: 10% on top of its clock-to-output
set_timing_derate -late 1.10 -cell_delay [get_cells -hierarchical *u_ram]
source $FLOW_HOME/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
initialize_floorplan -die_area {0 0 200 100} -core_area {2 2 198 98} -site asap7sc7p5t
source $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl
set x 4
foreach ram [get_cells -hierarchical *u_ram] {
  place_macro -macro_name [get_full_name \$ram] -location [list \$x 6] -orientation R0
  set x [expr {\$x + 20}]
}
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.55 -skip_io
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
estimate_parasitics -placement
# sizing and rebuffering as the block flow does it; what stays negative is logic depth
repair_timing -setup -skip_pin_swap -repair_tns 0
estimate_parasitics -placement
write_db $build/park_repaired.odb
report_design_area
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
puts "=== worst endpoints"
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
puts "=== from the SRAM outputs"
report_checks -path_delay max -from [get_pins -hierarchical *u_ram/rd_out*] -digits 1
puts "=== to the SRAM inputs"
report_checks -path_delay max -to [get_pins -hierarchical {*u_ram/addr_in* *u_ram/ce_in *u_ram/we_in *u_ram/wd_in*}] -digits 1 -fields {fanout}
puts "=== from the ports"
report_checks -path_delay max -from [delete_from_list [all_inputs] [get_ports clk]] -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
puts "=== to the ports"
report_checks -path_delay max -to [all_outputs] -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
puts "=== clock gate enables"
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -group_path_count 4 -endpoint_path_count 1 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
SCRIPT
  if openroad -no_init -exit sta.tcl > logs/sta.log 2>&1 && grep -q "^wns" logs/sta.log; then
    grep "^wns\|^tns\|^Design area" logs/sta.log
  else
    tail -20 logs/sta.log
    failures+=(sta)
  fi
  cd "$root"
fi

# hand-written faults, each of which the bench must catch
if wants mutants; then
  need verilator
  need python3
  if [ ! -f "$build/icg_cell_model.sv" ]; then
    echo "FAIL: run the sim step first for the clock gate model"
    exit 1
  fi
  cat > "$build/mutants.txt" <<'LIST'
wait_for_ignored#odp_park.sv#                    & (wait_for_q[t] == '0);#                    ;
release_during_inval#odp_park.sv#  assign release_allowed = (mark_phase_q == MARK_IDLE) & !inval_q & !inval_q2;#  assign release_allowed = (mark_phase_q == MARK_IDLE);
release_after_inval#odp_park.sv#  assign release_allowed = (mark_phase_q == MARK_IDLE) & !inval_q & !inval_q2;#  assign release_allowed = (mark_phase_q == MARK_IDLE) & !inval_q;
youngest_first#odp_park.sv#      oldest[t] = eligible_q[t] & ((eligible_q & older_q[t]) == '0);#      oldest[t] = eligible_q[t] & ((eligible_q & ~older_q[t] & ~(TICKETS'(1) << t)) == '0);
no_wait_for_at_open#odp_park.sv#        wait_for_q[t] <= overlap & ~(TICKETS'(1) << t);#        wait_for_q[t] <= '0;
open_bypass_up#odp_park.sv#  assign query_opened_up = follows(open_fields.vpn[35:4], queried.vpn[35:4]);#  assign query_opened_up = 2'b00;
open_bypass_down#odp_park.sv#  assign query_opened_down = follows(queried.vpn[35:4], open_fields.vpn[35:4]);#  assign query_opened_down = 2'b00;
pending_neighbour#odp_park.sv#    assign step_now[t] = pending_select_q[t] ? pending_step_q : step_q[t];#    assign step_now[t] = step_q[t];
opened_event_bypass#odp_park.sv#      event_opened_q <= event_opened;#      event_opened_q <= '0;
covered_of_released#odp_park.sv#      event_cover_q <= {TICKETS{event_valid & event_inval}} & awaiting & ~releasing;#      event_cover_q <= {TICKETS{event_valid & event_inval}} & in_use;
held_pending_missing#odp_park.sv#    assign held[i] = (held_count_q[i] != '0) | held_add[i];#    assign held[i] = held_count_q[i] != '0;
start_in_finish#odp_park.sv#  assign start = (mark_phase_q == MARK_DONE) & replay_idle & !finished;#  assign start = (mark_phase_q == MARK_DONE) & replay_idle;
held_second_page#odp_park.sv#      pending_low1_q <= 8'd1 << opened_hash1[2:0];#      pending_low1_q <= 8'd1 << opened_hash0[2:0];
second_mark_dropped#odp_park.sv#            if (mark_crosses & !mark_second_q) begin#            if (1'b0) begin
step_off_by_one#odp_park.sv#      step_mask[i] = 6'(i) <= step;#      step_mask[i] = 6'(i) < step;
absent_bit_unmasked#odp_park.sv#        pending_absent_q <= open_absent & {opened.two, 1'b1};#        pending_absent_q <= open_absent;
busy_missing#odp_park.sv#  assign busy = busy_q;#  assign busy = '0;
unknown_tid_taken#odp_park_store.sv#      accepting <= awaiting[pk_half_tid] & !complete_q[pk_half_tid];#      accepting <= !complete_q[pk_half_tid];
tlast_ignored#odp_park_store.sv#  assign last_beat = beat_last_q | at_last_q;#  assign last_beat = at_last_q;
reservation_kept#odp_park_store.sv#  assign unused = complete_q2 ? reserved_q - used_q : 4'd0;#  assign unused = 4'd0;
capture_without_room#odp_park_store.sv#  assign capture = in_flight_q & (!out_valid_q | (!held_valid_q & transfer));#  assign capture = in_flight_q;
keep_off_by_one#odp_park_store.sv#(5'(b) < replay_desc_q.length[4:0]);#(5'(b) <= replay_desc_q.length[4:0]);
segment_link_lost#odp_park_store.sv#      link_valid_q <= allocate & (beat != 8'd0);#      link_valid_q <= 1'b0;
LIST
  survivors=()
  while IFS='#' read -r name file old new; do
    [ -z "$name" ] && continue
    dir=$build/mutants/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "${bench_sources[@]}" "$dir/"
    if ! python3 - "$dir/$file" "$old" "$new" <<'EDIT'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
EDIT
    then
      echo "mutant $name: FAIL (does not apply)"
      failures+=("mutant $name")
      continue
    fi
    sources=()
    for source in "${bench_sources[@]}"; do
      sources+=("$dir/$(basename "$source")")
    done
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --top-module odp_park_tb -Mdir "$dir/obj" -o odp_park_tb "${sources[@]}" \
        "$rtl/models/fakeram_256x128.sv" "$build/icg_cell_model.sv" "$root/tests/unit/odp_park_tb.sv" \
        > "$dir/verilate.log" 2>&1; then
      echo "mutant $name: FAIL (does not build)"
      failures+=("mutant $name")
      continue
    fi
    timeout 600 "$dir/obj/odp_park_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$dir/sim.log" 2>&1
    if grep -q "^PASS odp_park_tb" "$dir/sim.log"; then
      echo "mutant $name: survived"
      survivors+=("$name")
    else
      echo "mutant $name: caught ($(grep -m1 "ERROR\|FAIL" "$dir/sim.log" | cut -c1-90))"
    fi
  done < "$build/mutants.txt"
  if [ "${#survivors[@]}" -ne 0 ]; then
    failures+=("survivors: ${survivors[*]}")
  fi
fi

if [ "${#failures[@]}" -ne 0 ]; then
  echo "FAIL park checks: ${failures[*]}"
  exit 1
fi
echo "PASS park checks"
