#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR="${TMPDIR:-/tmp}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$root/model/test_model.py" > "$work/test_model.log" || {
    cat "$work/test_model.log"
    echo "FAIL model self-test"
    exit 1
}

mkdir "$work/cases"
python3 "$root/model/gen_cases.py" "$work/cases" > "$work/gen_cases.log"

# tests/cases must be exactly what the generator writes
if ! diff -r "$root/tests/cases" "$work/cases" > "$work/diff.log"; then
    head -n 20 "$work/diff.log"
    echo "FAIL tests/cases differs from model/gen_cases.py output"
    exit 1
fi
echo "PASS model self-test and $(ls "$work/cases" | wc -l) case files"
