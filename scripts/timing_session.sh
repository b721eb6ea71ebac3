#!/bin/sh
# MODE_CORNER times the flat design, LEVEL_MODE_CORNER one level alone
session=$1
flat=$2
views=$3
corner=${session##*_}
rest=${session%_*}
mode=${rest##*_}
level=${rest%_*}

mkdir -p "$flat/$session"
export FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$flat/$session" FLAT_INPUTS="${FLAT_INPUTS:-$flat/inputs.tcl}"
if [ "$level" = "$rest" ]; then
  script=scripts/flat_timing.tcl
else
  export LEVEL="$level" PART_VIEWS="$views"
  script=scripts/level_timing.tcl
fi

log="$flat/$session/session.log"
if ! sta -no_splash -threads 1 -exit "$script" > "$log" 2>&1; then
  echo "$session failed:"
  grep -v ^Warning "$log" | tail -5
  exit 1
fi
