#!/bin/bash
# Runs the testbench with tb/rosebud_invariants.sv on copies of the RTL with one planted
# fault each; the named invariant must fire in the given run. The copies live under
# build/tb/invariant_faults/NAME and the RTL in rtl/ is never touched.
# Usage: tests/tb/invariant_faults.sh [NAME ...]

set -u
cd "$(dirname "$0")/../.."
out=build/tb/invariant_faults
threads=${SIM_THREADS:-2}
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# name ~ run ~ file:sed expression, several joined by ;; ~ text of the failure that must fire
faults=(
  "highest_slot_first~+test=workload~rtl/rosebud_load_slots.sv:s/for (int s = SLOTS - 1; s >= 0; s--)/for (int s = 0; s < SLOTS; s++)/~load slot 14 or 15 taken"
  "park_mark_dropped~+test=park~rtl/rosebud_issue_mux.sv:s/m_park_marked <= r_park_marked || .*/m_park_marked <= r_park_marked;/;s/i_park_marked <= m_park_marked || .*/i_park_marked <= m_park_marked;/~leaves the issue register unmarked"
  "late_failure_delayed~+test=replay~rtl/rosebud_load_slots.sv:/assign\|<=/s/\<late_failed\>/late_failed_4/g;s/^  mask_t marked_landing;/  mask_t marked_landing;\n  mask_t late_failed_1, late_failed_2, late_failed_3, late_failed_4;\n  always_ff @(posedge clk) begin late_failed_1 <= late_failed; late_failed_2 <= late_failed_1; late_failed_3 <= late_failed_2; late_failed_4 <= late_failed_3; end/~first marked in its late decision cycle"
  "held_not_reset~+test=resets~rtl/rosebud_load_slots.sv:s/held <= '0;/held <= held;/~load slot state left after a core-reset edge"
  "bus3_records_not_reset~+test=resets~rtl/rosebud_ready_table.sv:s/record_valid\[b\]\[a\] <= 1'b0;/if (b != 3) record_valid[b][a] <= 1'b0;/~ready-table record left after a core-reset edge"
  "single_edge_reset~+test=resets~rtl/rosebud.sv:s/assign core_reset = !reset_synced;/logic reset_seen; always_ff @(posedge clk) reset_seen <= !reset_synced; assign core_reset = !reset_synced \&\& !reset_seen;/~core reset held for a single clock edge"
)

names=("$@")
failed=0
for entry in "${faults[@]}"; do
  IFS='~' read -r name run edit expect <<< "$entry"
  if [ ${#names[@]} -gt 0 ] && [[ ! " ${names[*]} " =~ " $name " ]]; then
    continue
  fi
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  changed=1
  while read -r one; do
    file=${one%%:*}
    sed -i "${one#*:}" "$dir/$file"
    cmp -s "$dir/$file" "$file" && { echo "$name: edit of $file changed nothing"; changed=0; }
  done < <(echo "$edit" | sed 's/;;/\n/g')
  [ $changed -eq 1 ] || { failed=1; continue; }

  files=""
  for file in $design; do
    files="$files $dir/$file"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module rosebud_tb -Mdir "$dir/obj" $files $bench tb/rosebud_invariants.sv > "$dir/build.log" 2>&1 \
    || { echo "$name: build failed, see $dir/build.log"; failed=1; continue; }
  "$dir/obj/Vrosebud_tb" $run +period_ns=1.067 > "$dir/run.log" 2>&1
  verdict=$(grep -m1 -o 'BENCH FAIL invariant.*' "$dir/run.log")
  if [ -n "$verdict" ] && [[ "$verdict" == *"$expect"* ]]; then
    printf 'fired   %-22s %-14s %s\n' "$name" "$run" "$(echo "$verdict" | cut -c1-120)"
  else
    printf 'MISSED  %-22s %-14s %s\n' "$name" "$run" "$(grep -m1 -o 'BENCH FAIL.*' "$dir/run.log" | cut -c1-120)"
    failed=1
  fi
done
exit $failed
