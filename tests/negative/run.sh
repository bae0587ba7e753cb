#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=${NEGATIVE_WORK:-$root/build/negative}
results=${NEGATIVE_RESULTS:-$root/build/flow/results/ihp-sg13g2/dtp/base}
results_r1_2=${NEGATIVE_RESULTS_R1_2:-$root/build/r1_2/flow/results/ihp-sg13g2/dtp/base}
results_r1_3=${NEGATIVE_RESULTS_R1_3:-$root/build/r1_3/flow/results/ihp-sg13g2/dtp/base}
results_r1_4=${NEGATIVE_RESULTS_R1_4:-$root/build/r1_4/flow/results/ihp-sg13g2/dtp/base}
logs=${NEGATIVE_LOGS:-$root/build/flow/logs/ihp-sg13g2/dtp/base}
chains=${NEGATIVE_CHAINS:-$root/build/flow/reports/ihp-sg13g2/dtp/base/scan_chains.txt}
threads=${NEGATIVE_THREADS:-3}
cases=(scan_swap xcheck_reset xcheck_silent latency_one_stage latency_two_stages latency_trim_stage clock_skew
  clock_slew reset_max_delay reset_input_delay sram_clock floorplan_sram ci_sdc_object ci_input_delay def_changed
  def_changed_r1_2 def_changed_r1_3 def_changed_r1_4 servo_lap_unmended)
if [ $# -gt 0 ]; then
  cases=("$@")
fi
mkdir -p "$work"

# A case runs in a tree of its own that links the repository, so the make targets write their logs and work
# folders there. A case that changes the constraints gets a real constraints folder.
tree() {
  local dir=$work/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  for name in Makefile flow tests rtl model design.json constraints eco runs; do
    ln -s "$root/$name" "$dir/$name"
  done
  if [ "${2:-}" = constraints ]; then
    rm "$dir/constraints"
    mkdir "$dir/constraints"
    cp "$root"/constraints/*.sdc "$dir/constraints/"
  fi
}

# SDC copies, one line dropped or changed
drop_line() {
  local file=$1 pattern=$2
  grep -v -E "$pattern" "$root/$file" > "$work/$case/$file"
  test "$(wc -l < "$root/$file")" -eq $(($(wc -l < "$work/$case/$file") + 1))
}

edit_line() {
  local file=$1 script=$2
  sed -E "$script" "$root/$file" > "$work/$case/$file"
  test "$(diff "$root/$file" "$work/$case/$file" | grep -c '^>')" -eq 1
}

final_netlist() {
  local netlist=$work/dtp_final.v
  if [ ! -s "$netlist" ] || [ "$results/6_final.odb" -nt "$netlist" ]; then
    SCAN_ODB=$results/6_final.odb SCAN_NETLIST=$netlist openroad -threads "$threads" -exit -no_init -no_splash \
      tests/scan/write_netlist.tcl > "$work/dtp_final.log" 2>&1 || return 1
  fi
  echo "$netlist"
}

edit_layout() {
  env EDIT_INPUT="$1" EDIT_OUTPUT="$2" "${@:3}" openroad -threads "$threads" -exit -no_init -no_splash \
    tests/negative/edit_layout.tcl >> "$work/$case.log" 2>&1
}

chain_flop() {
  awk -v chain="$1" '$1 == chain' "$chains" | sed -n "$2p" | cut -d' ' -f2- | tr -d '\\'
}

run_make() {
  (cd "$work/$case" && make --no-print-directory "$@") >> "$work/$case.log" 2>&1
}

# The databases of a case are copies, so that a flow step can never write through to the layout, and -o names
# them as the Makefile does, relative to the tree, so that no step runs at all.
base=build/flow/results/ihp-sg13g2/dtp/base
case_logs=build/flow/logs/ihp-sg13g2/dtp/base

build_and_run() {
  local report="REPORT_SPEF=$results/6_final.spef NUM_CORES=$threads"
  case $case in
    scan_swap)
      tree "$case"
      netlist=$(final_netlist) || return 1
      python3 tests/negative/edit_netlist.py "$netlist" "$work/$case/dtp.v" \
        --swap "$(chain_flop 0 4)" "$(chain_flop 0 11)" SCD >> "$work/$case.log" || return 1
      expect='^scan-check: FAIL: chain 0: [0-9]+ flops in the netlist'
      run_make scan-check SCAN_NETLIST="$work/$case/dtp.v" SCAN_CHAINS="$chains" CHECK_THREADS="$threads"
      ;;
    xcheck_reset)
      tree "$case"
      netlist=$(final_netlist) || return 1
      python3 tests/negative/edit_netlist.py "$netlist" "$work/$case/dtp.v" \
        --tie 'u_regs/pready$_DFFE_PN0P_' RESET_B 1 >> "$work/$case.log" || return 1
      expect='^x-check: FAIL on .*: [0-9]+ unknown control outputs'
      run_make x-check XCHECK_NETLIST="$work/$case/dtp.v"
      ;;
    xcheck_silent)
      tree "$case"
      netlist=$(final_netlist) || return 1
      python3 tests/negative/edit_netlist.py "$netlist" "$work/$case/dtp.v" \
        --tie 'g_track[7].u_track/u_interp/out_valid$_DFF_PN0_' RESET_B 0 >> "$work/$case.log" || return 1
      expect='^x-check: FAIL on .*: after the second por_n, no det_valid on track 7$'
      run_make x-check XCHECK_NETLIST="$work/$case/dtp.v"
      ;;
    latency_one_stage | latency_two_stages | latency_trim_stage)
      tree "$case"
      case $case in
        latency_one_stage)
          stages=(--stages 1)
          expect='^latency-check: FAIL on .*: data side 6 cycles at 1\.0 where the design gives 5 '
          ;;
        latency_two_stages)
          stages=(--stages 2)
          expect='^latency-check: FAIL on .*: data side 7 cycles at 1\.0 where the design gives 5 '
          ;;
        latency_trim_stage)
          stages=(--stages 0 --trim)
          expect='^latency-check: FAIL on .*: trim loop 9 > 8 at 1\.5 '
          ;;
      esac
      python3 tests/negative/extra_stage.py "$work/$case/dtp.sv" "${stages[@]}" >> "$work/$case.log" || return 1
      run_make latency-check LATENCY_NETLIST="$work/$case/dtp.sv" CHECK_THREADS="$threads"
      ;;
    clock_skew)
      tree "$case"
      edit_layout "$results/6_final.odb" "$work/$case/dtp.odb" EDIT_STEP=delay \
        EDIT_INST='g_track[0].u_track/u_deskew/read_data_q[9]$_DFF_PN0_' EDIT_PIN=CLK \
        EDIT_CELL=sg13g2_dlygate4sd3_1 || return 1
      expect='^ck_\w+ +ck_data +insertion delay .*skew [0-9.]+ \(limit 0\.5\) FAIL'
      run_make clock-report REPORT_DB="$work/$case/dtp.odb" $report
      ;;
    clock_slew)
      tree "$case" constraints
      echo 'set_max_transition 0.05 -clock_path [get_clocks ck_data]' >> "$work/$case/constraints/dtp_func.sdc"
      expect='^ck_data: [0-9]+ clock tree pins, worst slew [0-9.]+, [1-9][0-9]* over the limit of 0\.050$'
      run_make clock-report REPORT_DB="$results/6_final.odb" $report
      ;;
    reset_max_delay)
      tree "$case" constraints
      drop_line constraints/dtp_func.sdc '^set_max_delay .* -from \$reset_ports$' || return 1
      expect='^reset: fail .*RESET_B: no set_max_delay from por_n'
      run_make reset-report REPORT_DB="$results/6_final.odb" $report
      ;;
    reset_input_delay)
      tree "$case" constraints
      drop_line constraints/dtp_func.sdc '^set_input_delay .* \$reset_ports$' || return 1
      expect='^reset: fail .*RESET_B: no set_input_delay on por_n'
      run_make reset-report REPORT_DB="$results/6_final.odb" $report
      ;;
    sram_clock)
      tree "$case"
      edit_layout "$results/6_final.odb" "$work/$case/dtp.odb" EDIT_STEP=delay \
        EDIT_INST='g_track[1].u_track/u_deskew/u_sram/u_macro' EDIT_PIN=A_CLK EDIT_CELL=sg13g2_dlygate4sd3_1 ||
        return 1
      expect='sram hold: negative slack'
      run_make sram-hold REPORT_DB="$work/$case/dtp.odb" $report
      ;;
    floorplan_sram)
      tree "$case"
      mkdir -p "$work/$case/$base"
      cp "$results/2_floorplan.odb" "$work/$case/$base/"
      edit_layout "$results/3_place.odb" "$work/$case/$base/3_place.odb" EDIT_STEP=move \
        EDIT_INST='g_track[3].u_track/u_deskew/u_sram/u_macro' EDIT_DX=20 || return 1
      expect='^miss: SRAM of track 3 is [0-9.]+ um from the west core edge, not 40'
      run_make -o "$base/3_place.odb" check-floorplan NUM_CORES="$threads"
      ;;
    ci_sdc_object | ci_input_delay)
      tree "$case" constraints
      if [ "$case" = ci_sdc_object ]; then
        edit_line constraints/dtp_func.sdc 's/^(set_case_analysis 0 \[get_ports test_mod)e\]$/\1]/' || return 1
        expect="ci_func\.log:.*STA-.*test_mod.*not found"
      else
        drop_line constraints/dtp_func.sdc '^set_input_delay .* \$reset_ports$' || return 1
        expect='ci: check_setup'
      fi
      mkdir -p "$work/$case/$base" "$work/$case/$case_logs"
      cp "$results/2_floorplan.odb" "$results/3_3_place_gp.odb" "$work/$case/$base/"
      cp "$logs/1_synth.log" "$work/$case/$case_logs/"
      run_make -o "$base/3_3_place_gp.odb" ci-place NUM_CORES="$threads"
      ;;
    def_changed)
      tree "$case"
      mkdir -p "$work/$case/$base"
      sed -E '0,/^( *- .* PLACED \( )([0-9]+)/s//\1\21/' "$results/7_eco.def" > "$work/$case/$base/7_eco.def"
      test "$(diff "$results/7_eco.def" "$work/$case/$base/7_eco.def" | grep -c '^>')" -eq 1 || return 1
      expect='7_eco.def: FAILED'
      run_make def-check DEF_CHECK=7_eco.def
      ;;
    def_changed_r1_2)
      tree "$case"
      mkdir -p "$work/$case/build/r1_2/flow/results/ihp-sg13g2/dtp/base"
      sed -E '0,/^( *- .* PLACED \( )([0-9]+)/s//\1\21/' "$results_r1_2/8_eco.def" \
        > "$work/$case/build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def"
      test "$(diff "$results_r1_2/8_eco.def" "$work/$case/build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def" \
        | grep -c '^>')" -eq 1 || return 1
      expect='8_eco.def: FAILED'
      run_make def-check DEF_CHECK=8_eco.def DEF_SUMS=runs/r24_def.sha256
      ;;
    def_changed_r1_3)
      tree "$case"
      mkdir -p "$work/$case/build/r1_3/flow/results/ihp-sg13g2/dtp/base"
      sed -E '0,/^( *- .* PLACED \( )([0-9]+)/s//\1\21/' "$results_r1_3/8_eco.def" \
        > "$work/$case/build/r1_3/flow/results/ihp-sg13g2/dtp/base/8_eco.def"
      test "$(diff "$results_r1_3/8_eco.def" "$work/$case/build/r1_3/flow/results/ihp-sg13g2/dtp/base/8_eco.def" \
        | grep -c '^>')" -eq 1 || return 1
      expect='8_eco.def: FAILED'
      run_make def-check DEF_CHECK=8_eco.def DEF_SUMS=runs/r20_def.sha256
      ;;
    def_changed_r1_4)
      tree "$case"
      mkdir -p "$work/$case/build/r1_4/flow/results/ihp-sg13g2/dtp/base"
      sed -E '0,/^( *- .* PLACED \( )([0-9]+)/s//\1\21/' "$results_r1_4/8_r1_4.def" \
        > "$work/$case/build/r1_4/flow/results/ihp-sg13g2/dtp/base/8_r1_4.def"
      test "$(diff "$results_r1_4/8_r1_4.def" "$work/$case/build/r1_4/flow/results/ihp-sg13g2/dtp/base/8_r1_4.def" \
        | grep -c '^>')" -eq 1 || return 1
      expect='8_r1_4.def: FAILED'
      run_make def-check DEF_CHECK=8_r1_4.def DEF_SUMS=runs/r22_def.sha256
      ;;
    servo_lap_unmended)
      # revision 1.4's bench on its copy with the RTL mend taken out again, run on the RTL as a netlist would be
      tree "$case"
      local copy=$work/$case/src
      cp -r "$root/build/r1_4/src" "$copy" || return 1
      patch -R -p1 -s -d "$copy" < "$root/eco/r1_4/rtl.patch" || return 1
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$copy/design.json" \
        | sed "s#^build/r1_4/src/##" | (cd "$copy" && xargs cat) > "$copy/dtp_rtl.sv" || return 1
      expect='FRAMING 0 after the second stripe, expected 1'
      python3 "$copy/tests/bench/bench_netlist.py" "$copy/dtp_rtl.sv" +test=servo+period_ns=6.25 \
        --work "$work/$case/bench" --threads "$threads" >> "$work/$case.log" 2>&1
      local status=$?
      cat "$work/$case/bench/testservo_period_ns6.25.log" >> "$work/$case.log"
      return $status
      ;;
    *)
      echo "negative: no case $case" >> "$work/$case.log"
      return 1
      ;;
  esac
}

# A case passes only on a non-zero exit with its expected line, so a check that cannot run is a miss.
missed=0
for case in "${cases[@]}"; do
  : > "$work/$case.log"
  expect=
  build_and_run
  status=$?
  line=$(grep -m 1 -E "$expect" "$work/$case.log")
  if [ -z "$expect" ]; then
    echo "negative: $case: bad input not built, see $work/$case.log"
    missed=1
  elif grep -q -E 'cannot run|^Error: report:' "$work/$case.log"; then
    echo "negative: $case: the check could not run, see $work/$case.log"
    missed=1
  elif [ $status -eq 0 ]; then
    echo "negative: $case: MISSED, the check passed on its bad input, see $work/$case.log"
    missed=1
  elif [ -z "$line" ]; then
    echo "negative: $case: failed (status $status) without the expected line, see $work/$case.log"
    missed=1
  else
    echo "negative: $case: failed as expected (status $status): $line"
  fi
done
exit $missed
