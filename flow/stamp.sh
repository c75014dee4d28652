#!/bin/sh
# stamp.sh STAMP FILE...: rewrite STAMP only when the content of the files changed
set -e
stamp=$1
shift
new=$(for file in "$@"; do sha256sum "$file"; done)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$new" > "$stamp"
