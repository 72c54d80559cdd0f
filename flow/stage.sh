#!/bin/sh
# content stamp of a flow stage: the previous stage's stamp, the named sections of the level's
# configuration and the stage's input files. a checkout gives every file a new date, so stages
# are redone when this changes, not when a date does.
set -eu
previous=$1
config=$2
sections=$3
shift 3

{
  if [ "$previous" != none ]; then cat "$previous"; fi
  for section in $sections; do
    awk -v heading="# $(echo "$section" | tr _ ' ')" 'index($0, heading) == 1 {p = 1} p && /^$/ {p = 0} p' "$config"
  done
  cat "$@"
} | sha256sum | cut -c1-64
