#!/bin/sh
# four_state_sim.sh TOP LOG [lib=CELLS.v ...] SOURCES... [+PLUSARGS...]
# compiles and runs TOP in the four-state simulator; cell libraries are read as libraries, in place
# SIM_THREADS=N caps the threads of the build and of the run, which otherwise take every core
set -u
top=$1
log=$2
shift 2

for arg in "$@"; do
  shift
  case $arg in
    lib=*) set -- "$@" -v "${arg#lib=}" ;;
    *) set -- "$@" "$arg" ;;
  esac
done

if [ -n "${SIM_THREADS:-}" ]; then
  set -- --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" "$@"
fi

poppy sim -nospecify --top "$top" "$@" > "$log" 2>&1
