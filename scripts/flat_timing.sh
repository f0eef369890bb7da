#!/bin/bash
# ---------------------------------------------------------------------------
# flat_timing.sh: flat timing of scu_top with its lanes
# ---------------------------------------------------------------------------
# flat_timing.sh LANE_OUT TOP_OUT [REPORT_DIR], where each OUT is the
# sign-off output folder of its level.
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 LANE_OUT TOP_OUT [REPORT_DIR]" >&2
  exit 2
fi
lane_out=$1
top_out=$2
out=${3:-build/flat}

# A design without a tree is timed with FLAT_CLOCKS=ideal.
clocks=${FLAT_CLOCKS:-propagated}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-SS FF}
# FLAT_TIMER is the timer's command up to the script's name (tools/).
timer=${FLAT_TIMER:-}

# Sessions run one at a time unless told otherwise.
jobs=${FLAT_JOBS:-1}

# corner_libs CORNER: the corner's cells, then the typical-only SRAM views
corner_libs() {
  case $1 in
    SS) echo "${LIB_FILES:-} ${MACRO_LIB_FILES:-}" ;;
    FF) echo "${LIB_FILES_FF:-} ${MACRO_LIB_FILES:-}" ;;
  esac
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
missing=""
[ -n "$timer" ] || missing="$missing FLAT_TIMER"
for file in "$lane_out/layout/final.v" "$top_out/layout/final.v"; do
  [ -s "$file" ] || missing="$missing $file"
done
for corner in $corners; do
  for file in "$lane_out/parasitics/$corner.spef" "$top_out/parasitics/$corner.spef"; do
    [ -s "$file" ] || missing="$missing $file"
  done
  libs=$(corner_libs "$corner")
  [ -n "${libs// /}" ] || missing="$missing Liberty($corner)"
  for file in $libs; do
    [ -s "$file" ] || missing="$missing $file"
  done
done
# Another folder of constraints may be given, for the checks on bad inputs
sdc_dir=${FLAT_SDC_DIR:-constraints}
for mode in $modes; do
  [ -s "$sdc_dir/scu_top.$mode.sdc" ] || missing="$missing $sdc_dir/scu_top.$mode.sdc"
done
# With a built tree, the port budgets count from the reference pins that the
# top's sign-off run chose, which its effective constraints name.
if [ "$clocks" = propagated ]; then
  for mode in $modes; do
    for corner in $corners; do
      file=$top_out/timing/$mode/$corner/effective.sdc
      [ -s "$file" ] || missing="$missing $file"
    done
  done
fi
if [ -n "$missing" ]; then
  echo "FAIL  flat timing: missing$missing"
  exit 1
fi

# ---------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ---------------------------------------------------------------------------
# references FILE: clock and reference pin pairs of an effective SDC
references() {
  [ -f "$1" ] || return 0
  grep -o -- '-clock \[get_clocks {[A-Za-z0-9_]*}\] [^[]*-reference_pin \[get_pins {[^}]*}\]' "$1" \
    | sed 's/^-clock \[get_clocks {\([A-Za-z0-9_]*\)}\].*-reference_pin \[get_pins {\([^}]*\)}\]$/\1 \2/' \
    | sort -u | tr '\n' ' '
}

# session MODE CORNER: times one mode at one corner in its own folder
session() {
  local dir=$out/$1/$2
  local start
  local measure=env
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ -x /usr/bin/time ]; then
    measure="/usr/bin/time -f %M -o $dir/memory_kb env"
  fi
  start=$(date +%s)
  $measure FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_REFERENCES="$(references "$top_out/timing/$1/$2/effective.sdc")" FLAT_CLOCKS=$clocks FLAT_LIBS="$(corner_libs "$2")" \
    FLAT_SDC=$sdc_dir/scu_top.$1.sdc FLAT_RESULT=$dir/result.txt \
    TOP_NETLIST=$top_out/layout/final.v LANE_NETLIST=$lane_out/layout/final.v \
    TOP_SPEF=$top_out/parasitics/$2.spef LANE_SPEF=$out/spef/lane_$2_ports.spef \
    LANE_INNER_SPEF=$out/spef/lane_$2_inner.spef \
    $timer flow/common/flat_timing.tcl > "$dir/timer.log" 2>&1
  echo "$?" > "$dir/exit"
  echo $(( $(date +%s) - start )) > "$dir/seconds"
}

# ---------------------------------------------------------------------------
# Lane parasitics, split at the lane ports
# ---------------------------------------------------------------------------
# Nets inside a lane are read reduced, which saves about 1.3 GB. Nets on a
# lane port are read whole, so that the timer joins them to the top's nets.
mkdir -p "$out/spef"
for corner in $corners; do
  awk -v ports="$out/spef/lane_${corner}_ports.spef" -v inner="$out/spef/lane_${corner}_inner.spef" '
    !nets && /^\*D_NET/ { nets = 1 }
    !nets                { print > ports; print > inner; next }
    /^\*D_NET/           { block = ""; on_port = 0 }
    /^\*P /              { on_port = 1 }
                         { block = block $0 "\n" }
    /^\*END/             { printf "%s", block > (on_port ? ports : inner); block = "" }
  ' "$lane_out/parasitics/$corner.spef"
done

for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session "$mode" "$corner" &
  done
done
wait

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# value FILE KEY: the first field after KEY in a result file
value() {
  awk -v key="$2" '$1 == key { print $2; exit }' "$1"
}

report=$out/report.txt
reasons=""
worst_setup=""
worst_hold=""
{
  echo "Flat timing of scu_top and its lanes, clocks $clocks"
  echo "lane: $lane_out"
  echo "top:  $top_out"
  echo
  echo "Slack in ps and failing endpoints in each mode and corner:"
  echo
  printf '%-8s %-6s %10s %12s %6s %10s %12s %6s %8s %7s\n' Mode Corner "Setup WNS" "Setup TNS" Fail "Hold WNS" "Hold TNS" Fail "Run time" Memory
} > "$report"

for corner in $corners; do
  for mode in $modes; do
    dir=$out/$mode/$corner
    result=$dir/result.txt
    seconds=$(cat "$dir/seconds" 2>/dev/null || echo "?")
    memory=$(awk '{ printf "%.1f", $1 / 1048576 }' "$dir/memory_kb" 2>/dev/null)
    if [ ! -f "$result" ] || ! grep -q '^complete' "$result"; then
      reason=$(awk '$1 == "fail" { sub(/^fail  /, ""); print; exit }' "$result" 2>/dev/null)
      reasons="$reasons; ${reason:-$mode/$corner ended early, see $dir/timer.log}"
      printf '%-8s %-6s %s\n' "$mode" "$corner" "not timed: ${reason:-see $dir/timer.log}" >> "$report"
      continue
    fi
    unclocked=$(value "$result" unclocked)
    if [ "${unclocked:-0}" -gt 0 ]; then
      reasons="$reasons; $mode/$corner $unclocked core_clk clock pins without a rising edge, see $dir/unclocked.txt"
    fi
    for check in setup hold; do
      wns=$(value "$result" ${check}_wns_ps)
      count=$(value "$result" ${check}_violations)
      if [ "$wns" != none ] && awk -v s="$wns" 'BEGIN { exit !(s < 0) }'; then
        reasons="$reasons; $check $mode/$corner $wns ps, $count endpoints"
      fi
      if [ "$wns" != none ]; then
        if [ "$check" = setup ]; then
          worst_setup=$(printf '%s\n%s\n' "$worst_setup" "$wns" | awk 'NF' | sort -g | head -1)
        else
          worst_hold=$(printf '%s\n%s\n' "$worst_hold" "$wns" | awk 'NF' | sort -g | head -1)
        fi
      fi
    done
    printf '%-8s %-6s %10s %12s %6s %10s %12s %6s %6s s %4s GB\n' "$mode" "$corner" \
      "$(value "$result" setup_wns_ps)" "$(value "$result" setup_tns_ps)" "$(value "$result" setup_violations)" \
      "$(value "$result" hold_wns_ps)" "$(value "$result" hold_tns_ps)" "$(value "$result" hold_violations)" \
      "$seconds" "${memory:-?}" >> "$report"
  done
done

# core_clk arrival at every corner, from the first mode that was timed
{
  echo
  if [ "$clocks" = propagated ]; then
    echo "Late rising arrival of core_clk in ps:"
    echo
    printf '%-6s %-8s %-22s %7s %8s %8s %8s %8s\n' Corner Mode Pins Count Mean Min Max Spread
    for corner in $corners; do
      for mode in $modes; do
        result=$out/$mode/$corner/result.txt
        grep -q '^complete' "$result" 2>/dev/null && break
      done
      grep -q '^complete' "$result" 2>/dev/null || continue
      awk -v corner="$corner" -v mode="$mode" '
        $1 == "arrival" {
          if ($2 == "top") label = "top flops"
          if ($2 == "lanes") label = "lane flops, all"
          if ($2 == "sram") label = "SRAM clock pins"
          mean[$2] = $4
          if ($2 ~ /^u_lane/) {
            if (low == "" || $4 + 0 < low + 0) low = $4
            if (high == "" || $4 + 0 > high + 0) high = $4
            next
          }
          printf "%-6s %-8s %-22s %7s %8s %8s %8s %8s\n", corner, mode, label, $3, $4, $5, $6, $7
        }
        $1 == "reference" {
          reference = sprintf("%-6s %-8s budget reference      %7s %8s   (%s)", corner, mode, "", $3, $2)
        }
        END {
          if (low != "")
            printf "%-6s %-8s each lane, mean        %7s %8s to %s\n", corner, mode, "", low, high
          if ("lanes" in mean && "top" in mean)
            printf "%-6s %-8s lanes minus top        %7s %8.1f\n", corner, mode, "", mean["lanes"] - mean["top"]
          if (reference != "")
            print reference
        }' "$result"
    done
  else
    echo "Clocks are ideal, so no clock arrival is reported."
  fi
} >> "$report"

if [ -n "$reasons" ]; then
  reasons=$(printf '%s' "${reasons#; }" | awk 'BEGIN { RS = "; " } !seen[$0]++ { printf "%s%s", (n++ ? "; " : ""), $0 }')
  echo "FAIL  flat timing: $reasons (report $report)"
  exit 1
fi
echo "PASS  flat timing: $(echo $modes | wc -w) modes at $(echo $corners | sed 's/ / and /g'), setup WNS ${worst_setup:-none} ps, hold WNS ${worst_hold:-none} ps (report $report)"
