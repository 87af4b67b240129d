#!/bin/sh
name=$1
pattern=$2
base=$3
log=$4
command=$5

(eval "$command") > "$log" 2>&1
status=$?
found=$(grep -E -m 1 -e "$pattern" "$log")

# The expected line must come from the planted fault, so the unchanged input ("-" for none) must
# not give it.
if [ "$base" != "-" ] && grep -E -q -e "$pattern" "$base"; then
    echo "FAIL $name: the unchanged input already gives '$pattern' ($base)"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed (exit 0, see $log)"
    exit 1
fi
if [ -z "$found" ]; then
    echo "FAIL $name: exit $status without a line matching '$pattern' (see $log)"
    exit 1
fi
echo "PASS $name: $found"
