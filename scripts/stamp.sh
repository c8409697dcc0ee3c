#!/bin/sh
# Content stamp

set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP FILE..." >&2
    exit 2
fi
stamp=$1
shift

# Check the inputs
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done

# Hash names and contents in the order given
hash=$(for file in "$@"; do
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
done | sha256sum | cut -d' ' -f1)

# Leave the stamp and its date alone while the hash holds, so that make
# redoes the stages behind it only on a change of content.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp: $stamp changed"
