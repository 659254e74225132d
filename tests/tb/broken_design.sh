#!/bin/bash
# Runs the testbench on broken copies of the design; every run must fail.
#
# Each copy under build/tb/broken/NAME renames the top to rosebud_inner and puts a
# wrapper named rosebud around it that breaks one promise of doc/interface.rst. A
# mutation may also edit its copy of the RTL or of the bench with sed (FILE:EXPRESSION,
# several joined by ';;'). A bench edit breaks the bench's own rename, which its checks
# must then catch. A mutation may name the text of the failure that must catch it,
# because some runs also fail on the unbroken design.
# The unbroken design runs first and must pass the same runs.
# Usage: tests/tb/broken_design.sh [NAME ...]; RTL_DIR=DIR takes the design from DIR.

set -u
cd "$(dirname "$0")/../.."
out=build/tb/broken
rtl_dir=${RTL_DIR:-rtl}
threads=${SIM_THREADS:-2}
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# name | run | wrapper body placed between the inner instance's port list and endmodule
# | edits | text of the BENCH FAIL line that must catch it (empty: any)
mutations=(
  "none|+test=cases +test=workload +test=replay +test=regs||"
  "no_flush|+test=cases|assign inner_flush_valid = 1'b0;||"
  "early_verdict_late|+test=replay|always_ff @(posedge clk) early_delayed <= chk_ld_early; assign inner_chk_ld_early = early_delayed;||"
  "payload_bit|+test=workload|assign iss_uop = inner_iss_uop ^ (368'(iss_valid[1]) << (92 + 40));||"
  "replay_flag|+test=replay|assign iss_replay = 4'b0000;||"
  "ready_always|+test=workload|assign disp_ready = 4'b1111;||"
  "rdata_bit|+test=regs|assign reg_rdata = inner_reg_rdata & ~32'h1;||"
  "no_write_back|+test=park||rtl/rosebud_replay_queue.sv:s/assign write_back = claimable .*/assign write_back = 1'b0;/|issued nothing for 150 cycles"
  "no_same_cycle_producer|+test=chains||rtl/rosebud_dispatch.sv:s/producer_in_d0 = producer_in_d0 . (claim_valid.*/producer_in_d0 = producer_in_d0;/|broadcast its tag"
  "lost_release|+test=park||rtl/rosebud_replay_queue.sv:s/assign killed = flush_kills(flush, THREAD, head.rob);/assign killed = !(!flush_kills(flush, THREAD, head.rob) \&\& head.rob != 8'h9a);/|issued nothing for 150 cycles"
  "rename_out_of_order|+test=random||tb/rosebud_tb_pkg.sv:/if (u.offer_at > cycle .. used\[u.port\]) begin/{n;s/break;/continue;/}|ahead of the older"
  "rename_over_limit|+test=park||tb/rosebud_tb_pkg.sv:s/port_count\[thread\]\[port\] >= PORT_LIMIT/port_count[thread][port] >= PORT_LIMIT + 6/;;tb/rosebud_tb.sv:s/\[PORT_LOAD\] < PORT_LIMIT)/[PORT_LOAD] < PORT_LIMIT + 6)/|uops of its thread on port 2 in the block"
  "queue_over_limit|+test=park||tb/rosebud_tb_pkg.sv:s/port_count\[thread\]\[port\] >= PORT_LIMIT/port_count[thread][port] >= PORT_LIMIT + 6/;;tb/rosebud_tb_pkg.sv:s/if (held_in_block\[u.thread\]\[u.port\] > PORT_LIMIT)/if (0)/;;tb/rosebud_tb.sv:s/\[PORT_LOAD\] < PORT_LIMIT)/[PORT_LOAD] < PORT_LIMIT + 6)/|more than its 64 words"
  "write_back_no_advance|+test=flush||rtl/rosebud.sv:s/ .. (.written_back\[PORTS\*t +: PORTS\]);/;/|fits no epoch advance"
  "park_next_flush|+test=cases||rtl/rosebud.sv:s#^  // Replay queues\$#  logic [QUEUES-1:0] park_decide_late; always_ff @(posedge clk) park_decide_late <= park_decide;#;;rtl/rosebud.sv:s/(.park_decide\[PORTS\*t +: PORTS\])/(park_decide_late[PORTS*t +: PORTS] != '0)/|flush_cycle_park_hold"
  "write_back_next_flush|+test=flush||rtl/rosebud.sv:s#^  // Replay queues\$#  logic [QUEUES-1:0] written_back_late; always_ff @(posedge clk) written_back_late <= written_back;#;;rtl/rosebud.sv:s/(.written_back\[PORTS\*t +: PORTS\])/(written_back_late[PORTS*t +: PORTS] != '0)/|fits no epoch advance"
  "same_cycle_skips_flushed|+test=cases||rtl/rosebud.sv:s/parked_now\[t\] = load_parking\[LOAD_PORT\] \&\& load_parked_thread\[LOAD_PORT\] == 1'(t);/parked_now[t] = load_parking[LOAD_PORT] \&\& load_parked_thread[LOAD_PORT] == 1'(t) \&\& !(flush_valid \&\& flush_thread == 1'(t) \&\& younger(load_parked_rob[LOAD_PORT], flush_rob));/|flush_cycle_same_cycle_park"
  "early_decision_mark_replays|+test=cases||rtl/rosebud_shadow.sv:s/stage_open\[k\] = 1'b1;/stage_open[k] = !((k == EARLY_STAGE) \&\& early_wants);/;;rtl/rosebud_shadow.sv:s/early_park = park_early_uop .. stage_parked_hit\[EARLY_STAGE\] .. early_kept;/early_park = park_early_uop ? 1'b1 : early_kept ? 1'b1 : stage_park_marked[EARLY_STAGE] ? 1'b1 : ((stage_info[EARLY_STAGE].mask \& kept_slots) != '0) ? 1'b1 : ((stage_info[EARLY_STAGE].mask \& parked_slots \& stage_marked_by[EARLY_STAGE]) != '0);/|early_decision_park_mark"
  "l2park_decided_replays|+test=cases||rtl/rosebud_shadow.sv:s/.. stage_now_park\[LATE_STAGE\];/;/|l2park_early_slot_lost l2park_late_mark"
  "marks_three_late|+test=replay||rtl/rosebud_load_slots.sv:/<=/s/\<early_marked\>/early_marked_3/g;/<=/s/\<late_marked\>/late_marked_3/g;s/^  mask_t marked_landing;/  mask_t marked_landing;\n  mask_t early_marked_1, early_marked_2, early_marked_3, late_marked_1, late_marked_2, late_marked_3;\n  always_ff @(posedge clk) begin early_marked_1 <= early_marked; early_marked_2 <= early_marked_1; early_marked_3 <= early_marked_2; late_marked_1 <= late_marked; late_marked_2 <= late_marked_1; late_marked_3 <= late_marked_2; end/|issued again"
)

names=("$@")
failed=0
for entry in "${mutations[@]}"; do
  IFS='|' read -r name run body edits expect <<< "$entry"
  if [ ${#names[@]} -gt 0 ] && [[ ! " ${names[*]} " =~ " $name " ]]; then
    continue
  fi
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  mkdir -p "$dir/tb"
  cp tb/rosebud_tb*.sv "$dir/tb/"
  sed -i 's/^module rosebud$/module rosebud_inner/' "$dir/rtl/rosebud.sv"
  grep -q '^module rosebud_inner' "$dir/rtl/rosebud.sv" || { echo "$name: top module not found"; exit 1; }

  # Edits of the copies; each must change its file.
  if [ -n "$edits" ]; then
    while read -r edit; do
      file=${edit%%:*}
      cp "$dir/$file" "$dir/$file.before"
      sed -i "${edit#*:}" "$dir/$file"
      cmp -s "$dir/$file" "$dir/$file.before" && { echo "$name: edit of $file changed nothing"; exit 1; }
    done < <(echo "$edits" | sed 's/;;/\n/g')
  fi

  # Wrapper: every port goes through an inner_ net that the mutation may override.
  python3 - "$dir/rtl/rosebud_wrapper.sv" "$body" <<'PY'
import re, sys
path, body = sys.argv[1], sys.argv[2]
text = open(path.replace('rosebud_wrapper.sv', 'rosebud.sv')).read().replace('module rosebud_inner', 'module rosebud')
header = text[text.index('module rosebud\n'):]
ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)', header[:header.index(');')], re.M)
lines = ['// Broken copy of the design for a testbench check; generated by tests/tb/broken_design.sh', '',
         'module rosebud (']
lines.append(',\n'.join('  %s logic %s %s' % (d, w or '', n) for d, w, n in ports))
lines.append(');')
for d, w, n in ports:
    lines.append('  logic %s inner_%s;' % (w or '', n))
lines.append('  logic early_delayed;')
overridden = set(re.findall(r'assign\s+(\w+)', body))
for d, w, n in ports:
    if d == 'input' and 'inner_' + n not in overridden:
        lines.append('  assign inner_%s = %s;' % (n, n))
    if d == 'output' and n not in overridden:
        lines.append('  assign %s = inner_%s;' % (n, n))
lines.append('  ' + body)
lines.append('  rosebud_inner u_inner (')
lines.append(',\n'.join('    .%s(inner_%s)' % (n, n) for d, w, n in ports))
lines.append('  );')
lines.append('endmodule')
open(path, 'w').write('\n'.join(lines) + '\n')
PY

  files=""
  for file in $design; do
    files="$files $dir/$file"
  done
  bench_files=""
  for file in $bench; do
    if [[ $file == tb/* && $file != tb/*/* ]]; then
      bench_files="$bench_files $dir/$file"
    else
      bench_files="$bench_files $file"
    fi
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module rosebud_tb -Mdir "$dir/obj" $files "$dir/rtl/rosebud_wrapper.sv" $bench_files > "$dir/build.log" 2>&1 \
    || { echo "$name: build failed, see $dir/build.log"; failed=1; continue; }
  if [ "$name" = "none" ]; then
    for args in $run; do
      "$dir/obj/Vrosebud_tb" $args +period_ns=1.067 > "$dir/run.log" 2>&1
      if [ "$(grep -v '^- ' "$dir/run.log" | tail -n 1)" = "BENCH PASS" ]; then
        printf 'passes  %-20s %-16s\n' "unbroken design" "$args"
      else
        printf 'FAILS   %-20s %-16s %s\n' "unbroken design" "$args" "$(grep -m1 -o 'BENCH FAIL.*' "$dir/run.log" | cut -c1-110)"
        failed=1
      fi
    done
    continue
  fi
  "$dir/obj/Vrosebud_tb" $run +period_ns=1.067 > "$dir/run.log" 2>&1
  verdict=$(grep -m1 -o 'BENCH FAIL.*' "$dir/run.log")
  if [ -n "$verdict" ] && [[ "$verdict" != *"$expect"* ]]; then
    printf 'OTHER   %-20s %-16s %s\n' "$name" "$run" "$(echo "$verdict" | cut -c1-160)"
    failed=1
  elif [ -n "$verdict" ]; then
    printf 'caught  %-20s %-16s %s\n' "$name" "$run" "$(echo "$verdict" | cut -c1-160)"
  else
    printf 'MISSED  %-20s %-16s %s\n' "$name" "$run" "$(grep -v '^- ' "$dir/run.log" | tail -n 1)"
    failed=1
  fi
done
exit $failed
