#!/usr/bin/env bash
# The functional ECO on release 1.1's final routed top, as one stage. Every database it writes stays in
# FOLDER. The layout tool's command comes in RUN_ON_LAYOUT, the rest in variables that eco.mk sets.
set -euo pipefail
: "${START:?}" "${PATCH:?}" "${REFERENCE:?}" "${CHAINS:?}" "${FOLDER:?}" "${RESULT:?}" "${RUN_ON_LAYOUT:?}"
: "${THREADS:?}" "${TOP_LEFS:?}" "${PART_ABSTRACT:?}" "${PART_NETLIST:?}" "${FILL_CELLS:?}"
REPAIR_PASSES=${REPAIR_PASSES:-3}
ECO_ROUNDS=${ECO_ROUNDS:-8}
SWEEPS=${SWEEPS:-2}
started=$SECONDS
layout() {
  # shellcheck disable=SC2086
  $RUN_ON_LAYOUT "$@"
}

# OpenRCX as sign-off runs it; the layout tool's own extraction reads the top's trees some 45 ps later
extract() {
  LEFS="$TOP_LEFS" DEF=$1.def CORNERS="${2:-slow fast}" PREFIX=$1 openroad -exit -no_splash -threads "$THREADS" \
    flow/scripts/extract.tcl > "$1.extract.log" 2>&1
}

clock_report() {
  MODE=func CORNER=slow SDC=constraints/rwv_top.func.sdc TOP_NETLIST=$1.v TOP_SPEF=$1_slow.spef \
    PART_NETLIST="$PART_NETLIST" PART_SPEF="$PART_ABSTRACT/extracted_slow.spef" REPORT=$1.clocks.txt \
    layout flow/checks/clock_report.tcl > "$1.clocks.log" 2>&1 || test -s "$1.clocks.txt"
  tail -1 "$1.clocks.txt"
}

rm -rf "$FOLDER"
mkdir -p "$FOLDER"

# The patch, the sweep, the new clock leaves and scan links, placement and routing
cp "${START%.odb}.def" "$FOLDER/start.def"
extract "$FOLDER/start" slow
DATABASE=$START SPEF=$FOLDER/start_slow.spef CONSTRAINTS=constraints/rwv_top.func.sdc \
  PART_LIBERTY_SLOW=$PART_ABSTRACT/rwv_part_slow.lib PATCH=$PATCH REFERENCE=$REFERENCE CHAINS=$CHAINS CHAINS_OUT=$FOLDER/scan_chains.txt \
  OUTPUT=$FOLDER/f0.odb LISTS=$FOLDER DRC_REPORT=$FOLDER/f0.drc.rpt FILL_CELLS="$FILL_CELLS" \
  layout -threads "$THREADS" flow/eco/function_eco.tcl > "$FOLDER/f0.log" 2>&1
grep "^function ECO" "$FOLDER/f0.log"
previous=$FOLDER/f0

sweep=1
while :; do
  # Setup, hold and the limits on sign-off's extraction, new cells and changed nets only
  pass=1
  while :; do
    clean=1
    for mode in func shift; do
      extract "$previous"
      repair=$FOLDER/repair$sweep.${pass}_$mode
      DATABASE=$previous.odb MODE=$mode CONSTRAINTS=constraints/rwv_top.$mode.sdc SPEF_SLOW=${previous}_slow.spef \
        SPEF_FAST=${previous}_fast.spef PART_ABSTRACT=$PART_ABSTRACT OUTPUT=$repair.odb REPORT=$repair.txt \
        DRC_REPORT=$repair.drc.rpt FILL_CELLS="$FILL_CELLS" ESTIMATES_TCL="$ESTIMATES_TCL" \
        layout -threads "$THREADS" flow/eco/eco_repair.tcl > "$repair.log" 2>&1
      cat "$repair.txt"
      grep -q "^$mode clean$" "$repair.txt" || clean=0
      previous=$repair
    done
    if [ $clean = 1 ] || [ $pass -ge "$REPAIR_PASSES" ]; then break; fi
    pass=$((pass + 1))
  done

  # The clock report on the repaired layout. Where a region has left the window, the base's clock rounds
  # run on it, and the repair after them.
  extract "$previous" slow
  verdict=$(clock_report "$previous")
  echo "sweep $sweep: clock report $verdict"
  if [ "$verdict" = PASS ] || [ $sweep -ge "$SWEEPS" ]; then break; fi
  n=0
  round=$FOLDER/clock$sweep.r0
  for kind in odb def v clocks.txt; do cp "$previous.$kind" "$round.$kind"; done
  cp "${previous}_slow.spef" "${round}_slow.spef"
  while :; do
    round=$FOLDER/clock$sweep.r$n
    if [ $n != 0 ]; then
      extract "$round" slow
      clock_report "$round" > /dev/null
    fi
    DATABASE=$round.odb SPEF=${round}_slow.spef CONSTRAINTS=constraints/rwv_top.func.sdc \
      PART_LIBERTY_SLOW=$PART_ABSTRACT/rwv_part_slow.lib OUTPUT=$round.tsv WHATIF=$round.whatif.tsv \
      layout flow/rwv_top/clock_dump.tcl > "$round.dump.log" 2>&1
    PREVIOUS=$FOLDER/clock$sweep.r$((n - 1)).decisions.tsv PREVIOUS_INSERTED=$round.inserted WHATIF=$round.whatif.tsv \
      python3 flow/rwv_top/clock_decide.py "$round.tsv" "$PART_ABSTRACT/rwv_part_slow.lib" "$round.decisions.tsv" \
      "$round.summary.txt" "$round.clocks.txt" > /dev/null
    if [ "$(tail -1 "$round.clocks.txt")" = PASS ]; then : > "$round.decisions.tsv"; fi
    echo "clock round $n: $(grep -c . "$round.decisions.tsv" || true) changes; clock report $(tail -1 "$round.clocks.txt")"
    if [ $n -ge "$ECO_ROUNDS" ] || [ ! -s "$round.decisions.tsv" ]; then break; fi
    DATABASE=$round.odb DECISIONS=$round.decisions.tsv OUTPUT=$FOLDER/clock$sweep.r$((n + 1)).odb \
      DRC_REPORT=$round.drc.rpt PART_LIBERTY_SLOW=$PART_ABSTRACT/rwv_part_slow.lib FILL_CELLS="$FILL_CELLS" \
      layout -threads "$THREADS" flow/rwv_top/clock_apply.tcl > "$round.apply.log" 2>&1
    n=$((n + 1))
  done
  previous=$round
  sweep=$((sweep + 1))
done

cp "$previous.odb" "$RESULT"
echo "ECO stage: $(basename "$previous") taken, $(( (SECONDS - started) / 60 )) min"
