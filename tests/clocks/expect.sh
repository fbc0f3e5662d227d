#!/bin/sh
# usage: expect.sh pass|fail LINE... -- COMMAND...
# Runs one check and requires its exit status, and a line of its output that starts with each LINE.
want=$1
shift
count=0
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    count=$((count + 1))
    eval "line_$count=\$1"
    shift
done
shift
output=$("$@" 2>&1)
status=$?

if { [ "$want" = pass ] && [ "$status" -ne 0 ]; } || { [ "$want" = fail ] && [ "$status" -eq 0 ]; }; then
    printf '%s\n' "$output" | tail -20
    echo "selftest: exit status $status where the check should $want"
    exit 1
fi

index=1
while [ "$index" -le "$count" ]; do
    eval "line=\$line_$index"
    found=""
    while IFS= read -r text; do
        case "$text" in
            "$line"*) found=$text; break ;;
        esac
    done <<END
$output
END
    if [ -z "$found" ]; then
        printf '%s\n' "$output" | tail -20
        echo "selftest: no line starts with '$line'"
        exit 1
    fi
    echo "selftest $want: $found"
    index=$((index + 1))
done
