# Verdict lines and their count, for scripts that run several checks
passed=0
failed=0

verdict() {
  if [[ $2 -eq 0 ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1 (log: $3)"
    failed=$((failed + 1))
  fi
}
