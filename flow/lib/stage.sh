#!/usr/bin/env bash
# Content-hashed stage runner
set -euo pipefail

usage="usage: stage.sh NAME --in FILE.. [--out FILE..] [--log FILE] [--key TEXT] -- COMMAND.."

name=""
inputs=()
outputs=()
log=""
extra=""
while [ $# -gt 0 ]; do
  case $1 in
    --in) shift; while [ $# -gt 0 ] && [ "${1:0:2}" != "--" ]; do inputs+=("$1"); shift; done ;;
    --out) shift; while [ $# -gt 0 ] && [ "${1:0:2}" != "--" ]; do outputs+=("$1"); shift; done ;;
    --log) log=$2; shift 2 ;;
    --key) extra=$2; shift 2 ;;
    --) shift; break ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) [ -z "$name" ] || { echo "$usage" >&2; exit 2; }; name=$1; shift ;;
  esac
done
if [ -z "$name" ] || [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi

# Hash every input file in a fixed order. A folder counts with every file below it.
hash_inputs() {
  local path
  for path in "${inputs[@]}"; do
    if [ -d "$path" ]; then
      find "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    elif [ -f "$path" ]; then
      sha256sum "$path"
    else
      echo "stage $name: missing input $path" >&2
      return 1
    fi
  done
}

stamp=build/stamps/$name
mkdir -p build/stamps
if ! sums=$(hash_inputs); then
  exit 1
fi
key=$( { printf '%s\n' "$sums"; printf 'out %s\n' "${outputs[@]}"; printf 'cmd %q\n' "$@"; printf 'key %s\n' "$extra"; } | sha256sum | cut -d' ' -f1)

# Skip the stage when the stamp matches and every output is there
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  present=1
  for path in "${outputs[@]}"; do
    [ -e "$path" ] || present=0
  done
  if [ $present = 1 ]; then
    echo "stage $name: up to date"
    exit 0
  fi
fi

rm -f "$stamp"
echo "stage $name: running"
start=$(date +%s)
if [ -n "$log" ]; then
  mkdir -p "$(dirname "$log")"
  set +e
  "$@" > "$log" 2>&1
  status=$?
  set -e
else
  set +e
  "$@"
  status=$?
  set -e
fi
seconds=$(( $(date +%s) - start ))

if [ $status -ne 0 ]; then
  echo "stage $name: failed with exit code $status after ${seconds} s${log:+, see $log}" >&2
  if [ -n "$log" ]; then
    tail -n 20 "$log" >&2
  fi
  exit $status
fi
for path in "${outputs[@]}"; do
  if [ ! -e "$path" ]; then
    echo "stage $name: the command did not write $path" >&2
    exit 1
  fi
done

# Stamp the key taken before the run, so an input edited meanwhile reruns the stage
echo "$key" > "$stamp"
echo "stage $name: done in ${seconds} s"
