#!/usr/bin/env bash
# =============================================================================
# run_faults.sh  Project checks shown to fail on planted faults
# =============================================================================

set -u -o pipefail

out=${FAULTS_OUT:-build/checks/faults}
placed=${PLACED_ODB:-build/mxu/place/mxu.odb}
floorplan=${FLOORPLAN_ODB:-build/mxu/floorplan/mxu.odb}
flow=${FLOW_DIR:-flow}
openroad="timeout 1200 openroad -no_splash -threads 2"

# Checks to show, by name. The clock tree check needs a database after CTS,
# which the landing flow does not build, so it runs only when named.
groups=("$@")
if [[ ${#groups[@]} -eq 0 ]]; then
  groups=(latency reset-x floorplan scan vt)
elif [[ ${groups[*]} == all ]]; then
  groups=(latency reset-x floorplan scan vt clock)
fi
selected() {
  [[ " ${groups[*]} " == *" $1 "* ]]
}

if [[ -z ${CTS_ODB:-} ]]; then
  for stage in final route cts; do
    if [[ -f build/mxu/$stage/mxu.odb ]]; then
      CTS_ODB=build/mxu/$stage/mxu.odb
      break
    fi
  done
fi

# =============================================================================
# Faults
# =============================================================================

# name | check | what it changes | verdict text or report item that must
# fail | text that the failing item must give
faults=(
  "latency_bank_stages|latency|rtl|FAIL latency: idle OPA"
  "reset_x_fill_spare|reset-x|rtl|FAIL reset-x: .* unknown samples, first"
  "bank_rotated|floorplan|placed|macro places"
  "bank_off_edge|floorplan|placed|macro places"
  "pin_wrong_edge|floorplan|placed|pins"
  "keepout_intruder|floorplan|placed|macro keep-outs"
  "chain_open|floorplan|placed|scan chains|is open"
  "chain_ends_first_stage|floorplan|placed|scan chains|synchronizer first stage"
  "region_crowded|floorplan|placed|register file region"
  "die_stretched|floorplan|placed|aspect ratio"
  "core_shrunk|floorplan|floorplan|utilization"
  "routing_above_m7|floorplan|flow|routing layers"
  "chain_flop_moved|scan|placed|FAIL scan-flush|scan_chains.txt lists"
  "scan_enable_open|scan|placed|FAIL scan-flush|unknown bits"
  "slvt_over_limit|vt|placed|FAIL vt|SLVT 26"
  "register_clock_open|clock|cts|FAIL clock-tree|without a propagated arrival"
  "clock_tree_absent|clock|unbuilt|FAIL clock-tree|has no clock tree"
)

rm -rf "$out"
mkdir -p "$out/clean"
caught=0
missed=()

miss() {
  missed+=("$1")
  echo "MISSED $1"
}

floorplan_check() {
  $openroad -python -exit scripts/check_floorplan.py "$1" --floorplan "$2" --flow "$3" --report "$4" \
    > "$4.log" 2>&1
}

item_state() {
  grep -E "^(PASS|FAIL)  $2 " "$1" | head -1 | cut -c1-4
}

# Scan flush, Vt share and clock tree checks on one database; the log's
# last line is the verdict
own_check() {
  local check=$1 database=$2 work=$3
  mkdir -p "$work"
  case $check in
    scan)  python3 scripts/check_scan_flush.py "$database" --out "$work" ;;
    vt)    $openroad -python -exit scripts/check_vt_share.py "$database" --report "$work/vt.rpt" ;;
    clock) $openroad -python -exit scripts/check_clock_tree.py "$database" --out "$work" ;;
  esac > "$work.log" 2>&1
}

# =============================================================================
# Clean runs
# =============================================================================

clean_latency=1
clean_reset_x=1
if selected latency; then
  python3 scripts/check_latency.py --out "$out/clean/latency" > "$out/clean/latency.log" 2>&1
  clean_latency=$?
  echo "clean: $(tail -n 1 "$out/clean/latency.log")"
fi
if selected reset-x; then
  python3 scripts/check_reset_x.py --out "$out/clean/reset_x" > "$out/clean/reset_x.log" 2>&1
  clean_reset_x=$?
  echo "clean: $(tail -n 1 "$out/clean/reset_x.log")"
fi

# Every database fault starts from one copy, so a flow run meanwhile can't
# mix two databases
mkdir -p "$out/clean/place" "$out/clean/floorplan"
cp "$placed" "$out/clean/place/mxu.odb"
if [[ -f $(dirname "$placed")/scan_chains.txt ]]; then
  cp "$(dirname "$placed")/scan_chains.txt" "$out/clean/place/"
fi
cp "$floorplan" "$out/clean/floorplan/mxu.odb"
placed=$out/clean/place/mxu.odb
floorplan=$out/clean/floorplan/mxu.odb

if selected floorplan; then
  floorplan_check "$placed" "$floorplan" "$flow" "$out/clean/floorplan.rpt"
  touch "$out/clean/floorplan.rpt"
  echo "clean: $(tail -n 1 "$out/clean/floorplan.rpt.log")"
fi

declare -A clean_own
for check in scan vt clock; do
  selected $check || continue
  database=$placed
  if [[ $check == clock ]]; then
    if [[ -z ${CTS_ODB:-} || ! -f ${CTS_ODB:-} ]]; then
      clean_own[$check]=1
      echo "clean: FAIL clock-tree: no database after CTS (set CTS_ODB)"
      continue
    fi
    mkdir -p "$out/clean/cts"
    cp "$CTS_ODB" "$out/clean/cts/mxu.odb"
    database=$out/clean/cts/mxu.odb
  fi
  own_check $check "$database" "$out/clean/$check"
  clean_own[$check]=$?
  echo "clean: $(tail -n 1 "$out/clean/$check.log")"
done

# =============================================================================
# Planted faults
# =============================================================================

planted=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name check kind expect reason <<< "$entry"
  selected "$check" || continue
  planted=$((planted + 1))
  work="$out/$name"
  mkdir -p "$work"

  case $check in
    scan|vt|clock)
      if [[ ${clean_own[$check]} -ne 0 ]]; then
        miss "$name: the clean $check check fails, so the fault shows nothing"
        continue
      fi
      case $kind in
        placed)
          mkdir -p "$work/place"
          cp "$placed" "$work/place/"
          if [[ -f $out/clean/place/scan_chains.txt ]]; then
            cp "$out/clean/place/scan_chains.txt" "$work/place/"
          fi
          database=$work/place/mxu.odb ;;
        cts)
          mkdir -p "$work/cts"
          cp "$out/clean/cts/mxu.odb" "$work/cts/"
          database=$work/cts/mxu.odb ;;
        unbuilt)
          # The placed database is the fault: it has no clock tree yet
          database=$placed ;;
      esac
      if [[ -f tests/faults/$name.tcl ]] && ! FAULT_DB="$database" \
          $openroad -no_init -exit "tests/faults/$name.tcl" > "$work/plant.log" 2>&1; then
        miss "$name: the fault script failed (see $work/plant.log)"
        continue
      fi
      own_check $check "$database" "$work/$check"
      status=$?
      verdict=$(tail -n 1 "$work/$check.log")
      if [[ $status -ne 0 && $verdict == "$expect"* ]] && grep -qF -- "$reason" "$work/$check.log"; then
        caught=$((caught + 1))
        echo "caught $name: $verdict"
      else
        miss "$name: $verdict"
      fi
      continue
      ;;
  esac

  case $kind in
    rtl)
      if [[ $check == latency && $clean_latency -ne 0 || $check == reset-x && $clean_reset_x -ne 0 ]]; then
        miss "$name: the clean $check check fails, so the fault shows nothing"
        continue
      fi
      mkdir -p "$work/root"
      cp -r design.json rtl macros tests "$work/root/"
      if ! patch -s -p1 -d "$work/root" < "tests/faults/$name.patch" > "$work/patch.log" 2>&1; then
        miss "$name: the patch does not apply to the current RTL"
        continue
      fi
      script=scripts/check_${check//-/_}.py
      python3 "$script" --root "$work/root" --out "$work/run" > "$work/check.log" 2>&1
      status=$?
      verdict=$(tail -n 1 "$work/check.log")
      if [[ $status -ne 0 ]] && grep -q "^$expect" <<< "$verdict"; then
        caught=$((caught + 1))
        echo "caught $name: $verdict"
      else
        miss "$name: $verdict"
      fi
      ;;

    placed|floorplan|flow)
      clean_state=$(item_state "$out/clean/floorplan.rpt" "$expect")
      if [[ $clean_state != PASS ]]; then
        miss "$name: '$expect' does not pass on the clean design, so the fault shows nothing"
        continue
      fi
      mkdir -p "$work/place" "$work/floorplan"
      cp "$placed" "$work/place/mxu.odb"
      if [[ -f $(dirname "$placed")/scan_chains.txt ]]; then
        cp "$(dirname "$placed")/scan_chains.txt" "$work/place/"
      fi
      cp "$floorplan" "$work/floorplan/mxu.odb"
      cp -r "$flow" "$work/flow"
      if [[ $kind == flow ]]; then
        cat "tests/faults/$name.mk" >> "$work/flow/config.mk"
      elif ! FAULT_DB="$work/$([[ $kind == placed ]] && echo place || echo floorplan)/mxu.odb" \
          $openroad -no_init -exit "tests/faults/$name.tcl" > "$work/plant.log" 2>&1; then
        miss "$name: the fault script failed (see $work/plant.log)"
        continue
      fi
      floorplan_check "$work/place/mxu.odb" "$work/floorplan/mxu.odb" "$work/flow" "$work/floorplan.rpt"
      status=$?
      state=$(item_state "$work/floorplan.rpt" "$expect")
      detail=$(grep -E "^(PASS|FAIL)  $expect " "$work/floorplan.rpt" | head -1 | sed 's/  */ /g')
      if [[ $status -ne 0 && $state == FAIL && $detail == *"$reason"* ]]; then
        caught=$((caught + 1))
        echo "caught $name: $detail"
      else
        miss "$name: ${detail:-no '$expect' line in the report}"
      fi
      ;;
  esac
done

# =============================================================================
# Verdict
# =============================================================================

if [[ ${#missed[@]} -eq 0 && $planted -gt 0 ]]; then
  echo "PASS faults: $caught of $planted planted faults caught (${groups[*]})"
  exit 0
fi
echo "FAIL faults: $caught of $planted planted faults caught, ${#missed[@]} not shown (${groups[*]})"
exit 1
