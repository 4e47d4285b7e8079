#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh   content hash of one stage's inputs
# ------------------------------------------------------------------
# The stamp is rewritten only when the hash changes, so that make
# redoes a stage for new content and never for a new date alone.
set -e
stamp=$1
shift

hash=$(for file in "$@"; do
    printf '%s ' "$file"
    sha1sum < "$file"
done | sha1sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
