#!/usr/bin/env bash
# Stage runner with content stamps

# A stage (run_stage.sh NAME OUTPUT -- INPUT... -- COMMAND...) reruns when the sha256 of its inputs and of
# STAGE_SETTINGS differs from the stamp beside OUTPUT, or when OUTPUT is missing. File dates play no part.
set -euo pipefail

name=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "run_stage: missing -- after the output" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "run_stage: missing -- before the command" >&2; exit 2; }
shift

# hash every input by content, then the settings
for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "run_stage: $name: input $input is missing" >&2; exit 1; }
done
digest=$( { sha256sum "${inputs[@]}"; printf '%s\n' "${STAGE_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)
stamp=$output.sha256

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "run_stage: $name is up to date"
  exit 0
fi

echo "run_stage: $name starts"
mkdir -p "$(dirname "$output")"
rm -f "$stamp"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "run_stage: $name wrote no $output" >&2; exit 1; }
echo "$digest" > "$stamp"
echo "run_stage: $name done in $(( $(date +%s) - start )) s"
