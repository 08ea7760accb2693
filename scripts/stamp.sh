#!/bin/sh
# Writes a hash of the named files, and of the words after --, into STAMP,
# touching it only when that changes, so that make rebuilds on content
stamp=$1
shift
files=""
words=""
in_words=0
for arg in "$@"; do
    if [ "$in_words" = 1 ]; then
        words="$words $arg"
    elif [ "$arg" = "--" ]; then
        in_words=1
    elif [ ! -f "$arg" ]; then
        echo "stamp: missing input $arg" >&2
        exit 1
    else
        files="$files $arg"
    fi
done
new=$(for file in $files; do printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"; done
      printf 'settings %s\n' "$(printf '%s' "$words" | sha256sum | cut -d' ' -f1)")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
printf '%s\n' "$new" > "$stamp"
