#!/bin/sh
# ---------------------------------------------------------------------------
# stamp.sh: content hash of a stage's inputs
# ---------------------------------------------------------------------------
# stamp.sh STAMP FILE... [-- WORD...]
# The stamp is rewritten only when the hash changes, so make redoes a stage
# when its inputs' contents change and never for a new date alone.
set -eu

stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ $# -gt 0 ] && shift

mkdir -p "$(dirname "$stamp")"
new="$stamp.new"
{
  for file in $files; do
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf 'words  %s\n' "$*"
} > "$new"

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
