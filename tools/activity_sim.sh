#!/bin/sh
# activity_sim.sh version
# activity_sim.sh build TOP DIR THREADS [timescale=UNIT/PRECISION] [incdir=DIR ...] SOURCES...
# builds TOP into the two-state binary DIR/TOP, which writes SAIF where the bench calls $dumpfile
set -u

case ${1:-} in
  version)
    poppy --version
    exit $?
    ;;
  build)
    ;;
  *)
    echo "activity_sim.sh: unknown command '${1:-}'" >&2
    exit 2
    ;;
esac
top=$2
dir=$3
threads=$4
shift 4

for arg in "$@"; do
  shift
  case $arg in
    timescale=*) set -- "$@" --timescale "${arg#timescale=}" ;;
    incdir=*) set -- "$@" "-I${arg#incdir=}" ;;
    *) set -- "$@" "$arg" ;;
  esac
done

# The build may print "the build stepped down to a slower program (form: world)". The binary then
# still runs and dumps, so that message is not an error.
poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -j "$threads" --Mdir "$dir" -o "$top" "$@"
