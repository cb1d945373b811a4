#!/bin/sh
# Content stamp
# The stamp is rewritten only when the inputs' content changes, so that make
# judges a stage by content and not by the dates of a fresh checkout.

stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
