#!/usr/bin/env bash
# Runs one of the project's own checks and holds its failures to the pending
# list. The check prints "PASS name detail" or "FAIL name detail" for each
# item and ends with "NAME: N failed". A failing item passes here only if
# signoff/pending lists PREFIX_name; a listed item that passes is reported so
# that its row is removed. A check that ends in any other way fails.
#
#   scripts/own_check.sh PREFIX command args...
set -uo pipefail
prefix=$1
shift
log=$(mktemp)
"$@" >"$log" 2>&1
status=$?
cat "$log"

listed() {
    grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

problems=0
failed=0
while read -r verdict name _; do
    key="${prefix}_${name}"
    if [ "$verdict" = FAIL ]; then
        failed=$((failed + 1))
        if listed "$key"; then
            echo "own_check: $key fails and is listed in signoff/pending"
        else
            echo "own_check: $key fails and is not listed"
            problems=$((problems + 1))
        fi
    elif listed "$key"; then
        echo "own_check: $key passes but is still listed in signoff/pending; remove the row"
        problems=$((problems + 1))
    fi
done < <(grep -E '^(PASS|FAIL) ' "$log")

summary=$(grep -E '^[A-Za-z_]+: [0-9]+ failed$' "$log" | tail -n 1)
rm -f "$log"
if [ -z "$summary" ]; then
    echo "own_check: the check ended without its summary line (exit $status)"
    exit 1
fi
if [ "${summary##*: }" != "$failed failed" ]; then
    echo "own_check: the summary says '$summary' but $failed items printed FAIL"
    exit 1
fi
if [ "$failed" -eq 0 ] && [ "$status" -ne 0 ]; then
    echo "own_check: no item failed but the check exited $status"
    exit 1
fi
[ "$problems" -eq 0 ]
