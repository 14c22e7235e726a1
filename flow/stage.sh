#!/usr/bin/env bash
# Flow stage by content
set -euo pipefail
shopt -s inherit_errexit

stamps=$1 config=$2 stage=$3 previous=$4 output=$5 section=$6
shift 6
files=()
while [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
shift
order=(synth floorplan gplace place cts shift-hold route eco final eco2-synth eco2-route eco2-fill eco2-final)

# Hash the previous stamp, the config sections, the input files and the command
mkdir -p "$stamps"
hash=$(
  {
    [ -z "$previous" ] || cat "$stamps/$previous.stamp"
    awk -v section="$section" '
      /^# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$/ { keep = ($0 == "# Design" || $0 == "# " section) }
      keep' "$config"
    for file in "${files[@]}"; do
      echo "$file"
      sha256sum < "$file"
    done
    echo "$@"
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose inputs are unchanged
if [ -f "$stamps/$stage.stamp" ] && [ "$(cat "$stamps/$stage.stamp")" = "$hash" ] && [ -f "$output" ]; then
  echo "stage $stage: up to date (${hash:0:12})"
  exit 0
fi

# Invalidate this stage and every later one
later=0
for name in "${order[@]}"; do
  [ "$name" = "$stage" ] && later=1
  [ $later = 1 ] && rm -f "$stamps/$name.stamp"
done

echo "stage $stage: running (${hash:0:12})"
start=$(date +%s)
rm -f "$output"
"$@"
if [ ! -f "$output" ]; then
  echo "stage $stage: failed, no $output" >&2
  exit 1
fi
echo "$hash" > "$stamps/$stage.stamp"
echo "stage $stage: done in $(( $(date +%s) - start )) s"
