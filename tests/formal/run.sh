#!/bin/sh
# Proofs that surviving mutants change nothing that the block's ports can show. For each one the
# mutant's proof must pass, a control that does change the checked signals must fail, and a
# cover of the checked situation must be reached, so that the assumptions leave it reachable.
set -u
only="$*"
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/formal}
here=$root/tests/formal
status=0
ran=""
mkdir -p "$out"

mask_filter_files="rtl/txf_pkg.sv rtl/txf_slot_gen.sv rtl/txf_mask_filter.sv rtl/txf_mf_lane.sv rtl/txf_cmul.sv
  rtl/txf_mf_gain.sv rtl/txf_coef_store.sv rtl/txf_sram_256x128.sv rtl/txf_clock_gate.sv
  models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv"

# prove NAME TOP DEPTH "FILES" CONTROL_DEFINE [gated|multiclock]: the harness tests/formal/TOP.sv
# against build/formal/NAME/mutant.sv, and for the control against control.sv, with
# CONTROL_DEFINE, or both. DEPTH may be PROOF:OTHER, where the control and the cover need a
# longer trace than the induction. With gated, the clock gates become register enables
# (gate_enable.py) first. With multiclock, the clock is an input that the solver moves, and
# the gates' latches are kept. Names given to the script select proofs; by default all run.
prove() {
  name=$1; top=$2; files=$4; control_define=$5; style=${6:-}
  proof_depth=${3%%:*}
  other_depth=${3#*:}
  gated=""
  clocks=""
  case $style in
    gated) gated=1 ;;
    multiclock) clocks="multiclock on" ;;
  esac
  case " ${only:-$name} " in *" $name "*) ;; *) return ;; esac
  ran="$ran $name"
  dir=$out/$name
  list=""
  for f in $files; do list="$list $root/$f"; done
  base_names=""
  for f in $files; do base_names="$base_names $(basename "$f")"; done
  for task in proof control reach; do
    mutant=mutant.sv
    defines=""
    mode=prove
    depth=$other_depth
    case $task in
      control)
        if [ -n "$control_define" ]; then defines="-D $control_define"; fi
        if [ -z "$control_define" ] || [ -f "$dir/control.sv" ]; then mutant=control.sv; fi ;;
      reach)
        defines="-D COVER"; mode=cover ;;
      proof)
        depth=$proof_depth ;;
    esac
    if [ -n "$gated" ]; then
      # Registers behind a clock gate take the main clock and the gate's enable, so that one
      # step is one core cycle and no clock is derived
      if ! yosys -q -l "$dir/$task.flat.log" -p "read_slang --blackboxed-module txf_clock_gate $defines $list \
          $dir/$mutant $here/$top.sv; prep -flatten -top $top; opt_clean; write_json $dir/$task.flat.json" \
          > /dev/null 2>&1 \
        || ! python3 "$here/gate_enable.py" "$dir/$task.flat.json" "$dir/$task.json" > "$dir/$task.gates.log" 2>&1; then
        echo "FAIL $name $task: no netlist with gate enables (see $dir/$task.flat.log, $dir/$task.gates.log)"
        status=1
        continue
      fi
      script="read_json $task.json
prep -top $top
memory_map
opt_clean"
      sources="$dir/$task.json"
    else
      script="read_slang $defines $base_names $mutant $top.sv
prep -flatten -top $top
opt_clean"
      sources="$(for f in $list; do echo "$f"; done)
$dir/$mutant
$here/$top.sv"
    fi
    cat > "$dir/$task.sby" <<SBY
[options]
mode $mode
depth $depth
$clocks

[engines]
smtbmc z3

[script]
$script

[files]
$sources
SBY
    rm -rf "$dir/$task"
    timeout 3600 sby -f "$dir/$task.sby" > "$dir/$task.log" 2>&1
    verdict=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$dir/$task.log" | tail -n 1)
    case $task:$verdict in
      "proof:DONE (PASS, rc=0)") echo "PASS $name: the mutant changes none of the checked signals" ;;
      "control:DONE (FAIL, rc=2)") echo "PASS $name: the control fails, as it must" ;;
      "reach:DONE (PASS, rc=0)") echo "PASS $name: the checked situation is reached" ;;
      *) echo "FAIL $name $task: ${verdict:-no verdict} (see $dir/$task.log)"; status=1 ;;
    esac
  done
}

# Mask filter: mf_zone loaded in every cycle but a first one
mkdir -p "$out/zone"
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/zone/mutant.sv" txf_mask_filter mutant_mask_filter \
  "      if (out_first) begin" "      if (!out_first) begin" || status=1
prove zone zone_miter 32 "$mask_filter_files" EVERY_CYCLE

# Coefficient store: group 1 takes its slot base at every strobe; the control never takes it
mkdir -p "$out/base"
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/base/mutant.sv" txf_coef_store mutant_coef_store \
  "        if (grp_pre[m] && grp_pre_first[m]) begin" \
  "        if (grp_pre[m] && (grp_pre_first[m] || m == 1)) begin" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/base/control.sv" txf_coef_store mutant_coef_store \
  "        if (grp_pre[m] && grp_pre_first[m]) begin" \
  "        if (grp_pre[m] && grp_pre_first[m] && m != 1) begin" || status=1
prove base base_miter 72 "$mask_filter_files" ""

# Mask filter: group 0's first-slot flag to the coefficient store stuck high; the control
# never raises it
mkdir -p "$out/reload"
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/reload/mutant.sv" txf_mask_filter mutant_mask_filter \
  "    assign grp_pre_first[m] = ctl_first[m*G];" \
  "    assign grp_pre_first[m] = ctl_first[m*G] || m == 0;" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/reload/control.sv" txf_mask_filter mutant_mask_filter \
  "    assign grp_pre_first[m] = ctl_first[m*G];" \
  "    assign grp_pre_first[m] = ctl_first[m*G] && m != 0;" || status=1
prove reload reload_miter 40 "$mask_filter_files" ""

# Coefficient store: group 0 takes its slot base at every strobe, while its read pointer still
# follows the first-slot flag; the same harness, with the mask filter's copy using the store's.
# The control never takes the base.
mkdir -p "$out/rebase"
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/rebase/filter.sv" txf_mask_filter mutant_mask_filter \
  "  ) u_store (" "  ) u_store (" txf_coef_store mutant_coef_store || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/rebase/store.sv" txf_coef_store mutant_coef_store \
  "        if (grp_pre[m] && grp_pre_first[m]) begin" \
  "        if (grp_pre[m] && (grp_pre_first[m] || m == 0)) begin" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/rebase/store_control.sv" txf_coef_store mutant_coef_store \
  "        if (grp_pre[m] && grp_pre_first[m]) begin" \
  "        if (grp_pre[m] && grp_pre_first[m] && m != 0) begin" || status=1
cat "$out/rebase/filter.sv" "$out/rebase/store.sv" > "$out/rebase/mutant.sv"
cat "$out/rebase/filter.sv" "$out/rebase/store_control.sv" > "$out/rebase/control.sv"
prove rebase reload_miter 40 "$mask_filter_files" ""

# Mask filter: bit 6 of group 0's gate count inverted at every step down; the control inverts
# bit 0, which stops the clock after 32 cycles
mkdir -p "$out/count"
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/count/mutant.sv" txf_mask_filter mutant_mask_filter \
  "        busy <= busy - 8'd1;" \
  "        busy <= (busy - 8'd1) ^ ((m == 0) ? 8'h40 : 8'h00);" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_mask_filter.sv" "$out/count/control.sv" txf_mask_filter mutant_mask_filter \
  "        busy <= busy - 8'd1;" \
  "        busy <= (busy - 8'd1) ^ ((m == 0) ? 8'h01 : 8'h00);" || status=1
prove count count_miter 70 "$mask_filter_files" CONTROL

# Mask filter: lane 4's handoff register loads in every cycle, not only at a shift; the control
# loads the west symbol at a shift in place of the last tap
mkdir -p "$out/handoff"
python3 "$here/mutate.py" "$root/rtl/txf_mf_lane.sv" "$out/handoff/mutant.sv" txf_mf_lane mutant_mf_lane \
  "    end else if (shift) begin" \
  "    end else if (!shift) begin sym_out_i <= tap_i[T-1]; sym_out_q <= tap_q[T-1]; end else begin" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_mf_lane.sv" "$out/handoff/control.sv" txf_mf_lane mutant_mf_lane \
  "      sym_out_i <= tap_i[T-1];" \
  "      sym_out_i <= sym_in_i;" || status=1
prove handoff handoff_miter 30 "$mask_filter_files" "" gated

# Coefficient store: group 1's macro enable leaves reset high; the control enables the macro in
# every cycle. Macro words become registers, which the solver handles far faster than arrays.
mkdir -p "$out/ramce"
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/ramce/mutant.sv" txf_coef_store mutant_coef_store \
  "        ram_ce <= 1'b0;" "        ram_ce <= (m == 1);" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/ramce/control.sv" txf_coef_store mutant_coef_store \
  "        ram_ce <= read_now || wr_issue[m];" "        ram_ce <= read_now || wr_issue[m] || m == 1;" || status=1
prove ramce ramce_miter 2:10 "$mask_filter_files" CONTROL gated

# Capture macro wrapper: the macro's ce_in tied high. The control lets the gate's test input
# rise, which opens the gate with ce low.
mkdir -p "$out/ce"
python3 "$here/mutate.py" "$root/rtl/txf_sram_256x64.sv" "$out/ce/mutant.sv" txf_sram_256x64 mutant_sram_256x64 \
  "    .ce_in   (ce)," "    .ce_in   (1'b1)," || status=1
prove ce ce_miter 3:12 "rtl/txf_clock_gate.sv models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x64.sv rtl/txf_sram_256x64.sv" \
  CONTROL multiclock

# Farrow stage: bit 3 of out_q inverted in every cycle without an output; the control inverts
# it in the output cycles
mkdir -p "$out/farrow"
python3 "$here/mutate.py" "$root/rtl/txf_farrow.sv" "$out/farrow/mutant.sv" txf_farrow mutant_farrow \
  "      if (emit_line[EMIT_DELAY-1]) begin" \
  "      if (!emit_line[EMIT_DELAY-1]) out_q <= out_q ^ 16'h0008; else begin" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_farrow.sv" "$out/farrow/control.sv" txf_farrow mutant_farrow \
  "        out_q <= s6_out;" "        out_q <= s6_out ^ 16'h0008;" || status=1
prove farrow farrow_miter 3:24 "rtl/txf_pkg.sv rtl/txf_farrow.sv rtl/txf_halfband.sv" CONTROL

# APB slave: bit 0 of the state held in DONE cleared; the control clears bit 1
mkdir -p "$out/apb"
python3 "$here/mutate.py" "$root/rtl/txf_apb_slave.sv" "$out/apb/mutant.sv" txf_apb_slave mutant_apb_slave \
  "          if (done) begin" "          if (!done) begin state <= state_t'(state & 2'b10); end else begin" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_apb_slave.sv" "$out/apb/control.sv" txf_apb_slave mutant_apb_slave \
  "          if (done) begin" "          if (!done) begin state <= state_t'(state & 2'b01); end else begin" || status=1
prove apb apb_miter 8 "rtl/txf_apb_slave.sv" ""

# Coefficient store decode: bit 8 of the captured address read as zero, and the commit
# register decoded without the page; the controls read bit 9 as zero and decode the commit
# from three bits of the index
store_files="rtl/txf_pkg.sv rtl/txf_regbus.sv rtl/txf_coef_store.sv rtl/txf_sram_256x128.sv rtl/txf_clock_gate.sv
  models/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv"
mkdir -p "$out/page" "$out/commit"
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/page/mutant.sv" txf_coef_store mutant_coef_store \
  "  assign in_unit = req_addr[11:8] == 4'h2;" "  assign in_unit = {req_addr[11:9], 1'b0} == 4'h2;" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/page/control.sv" txf_coef_store mutant_coef_store \
  "  assign in_unit = req_addr[11:8] == 4'h2;" "  assign in_unit = {req_addr[11:10], 1'b0, req_addr[8]} == 4'h2;" \
  || status=1
prove page decode_miter 8 "$store_files" CONTROL
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/commit/mutant.sv" txf_coef_store mutant_coef_store \
  "  assign sel_commit = in_unit && reg_index == 6'd5;" "  assign sel_commit = reg_index == 6'd5;" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_coef_store.sv" "$out/commit/control.sv" txf_coef_store mutant_coef_store \
  "  assign sel_commit = in_unit && reg_index == 6'd5;" "  assign sel_commit = in_unit && reg_index[2:0] == 3'd5;" \
  || status=1
prove commit decode_miter 8 "$store_files" CONTROL

# LMS adaptation: f_valid leaves reset high; the control also sets the reset step of one
# offset to all ones
mkdir -p "$out/adapt"
python3 "$here/mutate.py" "$root/rtl/txf_lms_adapt.sv" "$out/adapt/mutant.sv" txf_lms_adapt mutant_lms_adapt \
  "      f_valid <= 1'b0;" "      f_valid <= 1'b1;" || status=1
python3 "$here/mutate.py" "$root/rtl/txf_lms_adapt.sv" "$out/adapt/control.sv" txf_lms_adapt mutant_lms_adapt \
  "      f_valid <= 1'b0;" "      f_valid <= 1'b1; db[0] <= '1;" || status=1
prove adapt adapt_miter 3 "rtl/txf_lms_adapt.sv" CONTROL

for name in $only; do
  case " $ran " in *" $name "*) ;; *) echo "FAIL $name: no such proof"; status=1 ;; esac
done

exit $status
