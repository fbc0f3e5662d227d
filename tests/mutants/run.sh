#!/bin/sh
cd "$(dirname "$0")/../.."
proofs=$(python3 -c 'import tomllib; print(" ".join(tomllib.load(open("tests/mutants/proofs.toml", "rb"))))') || exit 2
[ -n "$proofs" ] || { echo "no proofs in tests/mutants/proofs.toml"; exit 2; }

# MUTANT, THEN REAL FAULT
passed=0
failed=0
for proof in $proofs; do
  result=$(python3 tests/mutants/prove.py "$proof")
  status=$?
  echo "$result"
  case "$status $result" in
    "0 $proof mutant: EQUAL"*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac

  # A crash also exits 1, so the verdict line must show the difference.
  result=$(python3 tests/mutants/prove.py "$proof" --fault)
  status=$?
  echo "$result"
  case "$status $result" in
    "1 $proof fault: DIFFERENT"*) passed=$((passed + 1)) ;;
    *) echo "$proof: the real fault was not found"; failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
