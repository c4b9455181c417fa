#!/bin/bash
# Fails where a layout log shows a constraint that matched nothing or did nothing
set -u
log="$1"
if grep -nE '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[WARNING STA-0471\]|\[ERROR ' "$log"; then
  echo "$log: constraints that match nothing, or errors, above"
  exit 1
fi
