# sourced by the bad cases
# refuses CASE PATTERN LOG COMMAND...: COMMAND must fail and write a line
# matching PATTERN into LOG; the FAIL lines are shown either way
refuses() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name passed"
    return 1
  fi
  if ! grep -Eq "$pattern" "$log"; then
    echo "FAIL $name failed without the expected line"
    grep -E '^FAIL ' "$log" | sed 's/^/  /'
    tail -n 3 "$log" | sed 's/^/  /'
    return 1
  fi
  echo "pass $name fails"
  grep -E '^FAIL ' "$log" | cut -c 1-300 | sed 's/^/  /'
}
