#!/bin/sh
set -e
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
hash=$( { printf '%s\n' "$text"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)

# The stamp is rewritten only when the hash changes, so that make reruns a stage on changed
# content, never on the new dates of a fresh checkout.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
