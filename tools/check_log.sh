#!/bin/sh
# Fails when a synthesis or layout log shows a constraint that names nothing or was dropped.
status=0
for log in "$@"; do
    if grep -E '\[SDC-00[0-9]\] [^ ]*\.sdc:|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
        echo "$log: a constraint names nothing"
        status=1
    fi
done
exit $status
