#!/usr/bin/env bash
# Copy of the committed inputs for the build: sync_inputs.sh COPY FOLDER...
set -euo pipefail
copy=$1
shift
mkdir -p "$copy"

# Two builds started together must not write the copy at once.
exec 9> "$copy.lock"
flock 9

# Files are compared by checksum and written without their dates, so a copy is
# dated anew only when its content changes. A new copy takes the checkout's
# dates instead, so that results built before it existed stay current where
# their dates already agreed.
times=
if [ -z "$(ls -A "$copy")" ]; then
  times=--times
fi
changes=$(rsync -rlcE $times --delete --itemize-changes "$@" "$copy/")

# A removed file changes what a folder's wildcard gives without changing any
# date, so every file left under its top folder is dated anew.
for folder in $(printf '%s\n' "$changes" | sed -n 's|^\*deleting *\([^/]*\)/.*|\1|p' | sort -u); do
  find "$copy/$folder" -type f -exec touch {} +
done

# Changed files
if [ -n "$times" ]; then
  echo "$copy: new copy of $(find "$copy" -type f | wc -l) files" >&2
else
  printf '%s\n' "$changes" | sed -n -e 's|^\*deleting *\(.*[^/]\)$|\1 removed|p' -e 's|^[>c][^ ]* *\(.*[^/]\)$|\1|p' |
    sed "s|^|$copy: |" >&2
fi
