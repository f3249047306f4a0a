#!/bin/sh
# stamp.sh STAMP SETTINGS FILE...
set -e
stamp=$1
settings=$2
shift 2

new=$(mktemp)
trap 'rm -f "$new"' EXIT
printf 'settings %s\n' "$settings" > "$new"
if [ $# -gt 0 ]; then
  sha256sum "$@" >> "$new"
fi

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
cp "$new" "$stamp"
echo "stamp: $stamp renewed"
