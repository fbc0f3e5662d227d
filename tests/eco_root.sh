# PATCHED ROOTS
# A root with a patched copy's RTL and benches, on which the bench runners work as on the project's own.
# The caller sets ROOT to the project's root.
make_root() {
  rm -rf "$1"
  mkdir -p "$1/tests/bench" "$1/tests/xcheck" "$1/tests/unit"
  cp -r "$2/rtl" "$2/tb" "$2/model" "$2/design.json" "$1/"
  cp "$2/tests/bench/run.sh" "$1/tests/bench/"
  cp "$2/tests/xcheck/run.sh" "$2/tests/xcheck/xcheck_tb.sv" "$1/tests/xcheck/"
  cp -r "$2/tests/unit/cdc" "$1/tests/unit/"
  ln -s "$(realpath "$2/tests/cases")" "$1/tests/cases"
  ln -s "$ROOT/tools" "$1/tools"
}

# FOUR-STATE RUN
# An ECO's four-state bench on its patched RTL and on a netlist, as the sign-off target runs it for the
# ECO layout: four_state ECO OUT NETLIST
four_state() {
  [ -f "$3" ] || { echo "$1: no netlist '$3'"; exit 2; }
  netlist=$(realpath "$3")
  make "$1-source"
  make_root "$2/four_state" "build/$1/src"
  sh "$2/four_state/tests/xcheck/run.sh" || exit 1
  sh "$2/four_state/tests/xcheck/run.sh" "$netlist"
  exit $?
}
