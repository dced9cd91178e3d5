#!/bin/bash
# Content stamp of a stage's inputs
# Usage: scripts/stamp.sh STAMP SETTINGS FILE...
#
# STAMP is rewritten only when a hash in it changes, so a stage that depends on it is redone
# for new content and never for the new dates of a fresh checkout.
set -euo pipefail

stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# Names are kept relative to the repository, so that a clone elsewhere gives the same stamp.
hash=$(printf '%s' "$settings" | sha256sum | cut -d ' ' -f 1)
echo "$hash  (settings)" > "$stamp.new"
for file in "$@"; do
  hash=$(sha256sum < "$file" | cut -d ' ' -f 1)
  echo "$hash  ${file#"$PWD"/}" >> "$stamp.new"
done

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  exit 0
fi

if [ -f "$stamp" ]; then
  changed=$(diff "$stamp" "$stamp.new" | awk '/^[<>]/ { print $3 }' | sort -u | tr '\n' ' ' || true)
  echo "$(basename "$stamp" .stamp) of $(basename "$(dirname "$stamp")"): new ${changed% }"
fi
mv "$stamp.new" "$stamp"
