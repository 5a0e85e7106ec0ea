#!/bin/sh
# stamp.sh check|write STAMP OUTPUT INPUT...
# A stage is up to date when its output exists and STAMP holds the hash of its inputs' content.
# An input that is not a file (a setting) is hashed as text.
set -e
mode=$1
stamp=$2
output=$3
shift 3

digest=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    else
      printf '%s\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)

case $mode in
  check)
    [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
